# Repair effort, as at the clock tree stage
set setup_repair_tns 30

# Margins for extraction
# In run R08 the extracted routes read the worst setup 57 ps below the global routes' estimate
# (-26.4 -> -83.1 ps at the flow's report, -58.2 ps at sign-off), mostly in the issue selects'
# wires over the spine's crowded M2 and M3, and left 18 slews over the 320 ps limit (worst 356 ps)
# that repair on the global routes had not seen. Setup repair here aims 25 ps above zero and
# repair_design keeps slews and loads 20% inside their limits.
set setup_repair_margin 25
set repair_design_options {-slew_margin 20 -cap_margin 20}

# Global routing
# The router asks the timer for every net's slack in each maze pass when it weights critical nets,
# and at the top's size its first pass had not ended after 20 minutes, so timing is repaired on the
# global routes instead. Without weighting it left an overflow of one track in ten cells: eight on
# the west edge of u_tile_1, where operand wires from the pins over the channel jog onto the tile,
# and two in the north margin. The detailed router is left to clear them.
set global_route_options {-critical_nets_percentage 0 -allow_congestion}
set incremental_route_options {-allow_congestion}

# Resistance-aware layer assignment
# R17's worst issue-port paths ran their select nets on M2 (net4784: 79 um of M2, 71.8 ps of wire
# after routing), and the wire ECO that moved such nets onto M4-M7 after detailed routing also
# moved their neighbours (R19, R20). With -resistance_aware the global router asks the timer once
# per layer assignment for the slack of every net, and gives the nets with negative slack a layer
# cost by resistance, so long critical nets take the upper layers before any wire is drawn; in
# incremental routing every net that it routes again is treated so. A probe of this stage on the
# tile's clock-tree database of R22 read -76.7 ps on the first global routes without it and
# -67.0 ps with it, with the global routing and repair 54 s longer (139 s against 85 s).
lappend global_route_options -resistance_aware
lappend incremental_route_options -resistance_aware

# Layer adjustment
# Each macro column leaves the spine's horizontal wires the 6 um above and below the macro on M2
# and M4, and M6 over it. With a quarter of every layer held back, that was about 860 tracks for
# about 900 wires, and the router sent the rest round through the die's margins, up to 300 um out
# of their way (run R07). M4 to M7 keep a tenth back instead, and M2 and M3, which the cells' pins
# crowd, a quarter.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Repair with incremental routing
# The incremental router once stopped in the first setup repair on the global routes with a
# negative edge usage (GRT-0228, usage 65535 against 3300), so the repaired netlist was routed
# afresh instead. Repair then timed the nets that it changed on placement estimates, and the fresh
# routes took other paths: on R14's clock-tree database the repair read -6.4 ps and the fresh
# global routes -45.4 ps, where the extraction after detailed routing read -64.5 ps. A probe of
# this stage with incremental routing on the same database ran without GRT-0228 and read -13.7 ps
# at the end of the repair and -16.0 ps on the final global routes (TNS -686 ps against -3,391).
set incremental_repair 1

# Detailed routing
# In run R07 the first iteration alone took 57 minutes on 8 threads and left 23,872 violations.
# The first full pass takes the top to GDS and sign-off however dirty the routing is, so the
# stage stops after 20 iterations and goes on with what is left; the count stands in
# reports/6_route_violations.txt and sign-off's DRC shows each one.
set route_end_iter 20
set route_violations_fatal 0

# Track keepouts beside the M7 straps
# The 0.544 um M7 straps lie off the 0.064 um track grid, and the technology LEF's M7 spacing to a
# shape wider than 0.032 um is 0.072 um, so up to two tracks beside each strap take no wire that
# runs along it, while the global router counts them free. R23's routing, DRC and LVS faults at the
# top all lay on such tracks: 11 port nets whose M7 wires ran beside straps over the tiles. Each
# such track gets a blockage from here on, so that the global router counts it taken and the
# detailed router uses other tracks. The blockages stay in the database through the timing ECO
# (which may route the top again) and the finish removes them before its checkpoint and views
# (flow/sauger_fpu/finish_pre.tcl). The pins keep 0.1 um from any strap (pins.tcl), so none lies
# under a blockage.
source flow/keepouts.tcl
set route_keepouts [strap_track_keepouts [ord::get_db_block] {M7 0.072}]
puts "route: [llength $route_keepouts] M7 track blockages beside the supply straps"
