# Abstract and timing views of a hardened level, one corner per session
# A session with several corners would give every view the slow corner's clock-to-output.
source flow/open.tcl
set corner [lindex $corners 0]
read_db $build/$::env(VIEW_SOURCE).odb
read_constraints

# The clock port's driving cell would be counted into every arc of the model, so the clock ports
# get an ideal drive for the views alone.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_drive 0 [get_ports [get_full_name $source]]
  }
}

if {[file exists $build/$::env(VIEW_SOURCE).spef]} {
  read_spef $build/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $build/${design_name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design_name.lef
}
