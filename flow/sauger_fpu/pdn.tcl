# sauger_fpu power grid: M7 onto the tiles, M8 and M9 mesh under the bumps, M5 and M6 in the spine

source flow/sauger_fpu/straps.tcl
set patterns [strap_patterns]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and the mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spacing is rounded down to the 1 nm grid, so that a pair never exceeds its pitch.
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $patterns $layer] width pitch first
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $first \
    -spacing [expr {floor(($pitch / 2 - $width) * 1000) / 1000.0}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles' M6 straps are their supply pins, and the top's M7 straps land on them. The halo
# keeps the spine's M5 and M6 straps out of the channels and the tile edges.
define_pdn_grid -name tiles -macro -cells sauger_tile -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Load-data buffer macros
# M5 straps cross the macros' M4 supply rails and reach the spine's M6 straps above them. Two M7
# straps per rail over each macro take the current from M6 up to the M8 mesh. The spine's own M7
# straps repeat every 10.6 um, so a macro may hold none of one rail's, and that rail's current
# then runs along the thin M6 straps to one outside the macro (R09: VSS at all four macros).
define_pdn_grid -name memories -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 1.08 -spacing 0.42 -offset 0.5
add_pdn_stripe -grid memories -layer M7 -width 0.544 -pitch 4.32 -spacing 1.616 -offset 0.8
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
