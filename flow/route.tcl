# Global routing with repair, antennas and detailed routing
source flow/open.tcl
read_db $build/5_cts.odb

# Placement parasitics, then the constraints
# The port budgets count from the register nearest the clock's mean arrival, picked when the SDC
# is read (at_mean_arrival). Read with no parasitics it was 17 ps off the routed mean (R09), and
# the hold repair below aimed at it.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set setup_repair_tns 100
# Setup repair on the global routes aims this far above zero (ps), and repair_design takes these
# options; a level whose extracted timing reads worse than its global routes sets them.
set setup_repair_margin 0
set repair_design_options {}
set global_route_options {}
set incremental_route_options {}
set incremental_repair 1
# Detailed routing: iterations at most, and whether violations left at the end stop the stage. A
# level that lets them pass still writes its checkpoint, with the count in a report, so that the
# run reaches fill, GDS and sign-off, whose DRC then shows them.
set route_end_iter 64
set route_violations_fatal 1
hook route_pre

# Global routing
global_route -congestion_report_file $build/reports/6_route_congestion.rpt {*}$global_route_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
# Wire estimates from the routes are longer than from placement, so setup and hold are repaired
# again and the moved cells legalized before the routes are patched.
if {$incremental_repair} {
  global_route -start_incremental
}
repair_design {*}$repair_design_options
repair_timing -setup -repair_tns $setup_repair_tns -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin 8
detailed_placement
if {$incremental_repair} {
  global_route -end_incremental -congestion_report_file $build/reports/6_route_congestion_repair.rpt {*}$incremental_route_options
} else {
  global_route -congestion_report_file $build/reports/6_route_congestion_repair.rpt {*}$global_route_options
}
check_placement -verbose

# Drivers on the final routes
# A level without incremental repair routes the repaired netlist afresh, and the new routes can
# take other paths than those that repair_design saw: R09 ended with seven slews over the limit.
# So repair_design looks once more at the new routes, and any change is legalized and routed again.
if {!$incremental_repair} {
  estimate_parasitics -global_routing
  set block [ord::get_db_block]
  set masters [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]
  repair_design {*}$repair_design_options
  if {[lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}] ne $masters} {
    puts "route: repair_design changed drivers on the final routes, routing again"
    detailed_placement
    global_route -congestion_report_file $build/reports/6_route_congestion_final.rpt {*}$global_route_options
    check_placement -verbose
  }
}
global_connect

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing. Diodes
# are inserted only if it does.
estimate_parasitics -global_routing
if {[check_antennas -report_file $build/reports/6_route_antenna_global.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# Checkpoint of the global routes, from which detailed routing can be tried again
write_db $build/6_groute.odb
write_guides $build/6_groute.guide

# Detailed routing
# Each iteration writes its violations, so that a run stopped early still shows where they lie.
detailed_route -output_drc $build/reports/6_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iter -verbose 1
set violations [detailed_route_num_drvs]
set summary [open $build/reports/6_route_violations.txt w]
puts $summary "detailed routing violations: $violations after at most $route_end_iter iterations"
close $summary
if {$violations > 0} {
  write_db $build/6_route_unclean.odb
  if {$route_violations_fatal} {
    utl::error FLW 20 "detailed routing left $violations violations, see $build/reports/6_route_drc.rpt"
  }
  utl::warn FLW 23 "detailed routing left $violations violations, see $build/reports/6_route_drc.rpt; the stage goes on as this level's settings allow"
}
set antennas [check_antennas -report_file $build/reports/6_route_antenna.rpt]
if {$antennas > 0} {
  utl::error FLW 21 "$antennas nets break the antenna rules after detailed routing"
}
hook route_post
write_db $build/6_route.odb

# Reports on extracted parasitics
# Extraction comes after the checkpoint because it drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $build/reports/6_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/reports/6_route_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
