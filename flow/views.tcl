# Abstract and timing views of a hardened level, one corner per session
# A session with several corners would give every view the slow corner's clock-to-output.
source flow/open.tcl
set corner [lindex $corners 0]
set source $::env(VIEW_SOURCE)
read_db $build/$source.odb

# Constraints without the input drivers
# write_timing_model would count the driving cell into every arc of the model, and the level above
# brings its own drivers, so the views are written from a copy of the SDC without
# set_driving_cell. From the clock tree on, port delays count from the mean clock arrival.
set views_sdc $build/views_$corner.sdc
set input [open $sdc_file]
set output [open $views_sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $input
close $output
set sdc_file $views_sdc
if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {[scan $source %d] >= 5} {
  set ::clock_tree_built 1
}
read_constraints
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $build/${design_name}_$corner.lib

# Clock insertion
# The level above balances its tree to the registers' mean clock arrival at each corner. Before
# the clock tree it is 0.
set insertion [open $build/${design_name}_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival [lindex [all_clocks] 0]]]
close $insertion

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design_name.lef
}
