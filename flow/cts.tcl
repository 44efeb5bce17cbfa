# Clock tree, then timing repair against propagated clocks at the slow and the fast corner
source flow/open.tcl
read_db $build/4_place.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
# Clock nets are estimated on M5 (19 ohm/um) rather than the kit's blended 51 ohm/um, because the
# tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
set setup_repair_tns 100
# Tree builder options; a level's cts_pre hook may add clustering limits.
set cts_options {-sink_clustering_enable}
hook cts_pre
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$cts_options
set_propagated_clock [all_clocks]
hook cts_tree

# Port budgets
# The SDC is read again once the tree exists and its wires are estimated, so that port delays
# count from the registers' mean clock arrival. Reading it also sets the kit's wire resistance
# again (setRC.tcl), so the clock's M5 estimate follows it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_nets

# Repair
# Hold is repaired at both corners with a margin for the few picoseconds that flat timing at the
# top reads worse than the tile alone.
repair_design
repair_timing -setup -repair_tns $setup_repair_tns
repair_timing -hold -hold_margin 8
hook cts_repair

# Legalization
detailed_placement
check_placement -verbose
global_connect
check_supplies $build/reports/5_cts_grid

# Insertion delay
# The registers' clock arrival at each corner, the figure that the top balances its tree to.
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::latencies] [get_name [lindex [all_clocks] 0]]]
foreach corner $corners {
  set times [lsort -real [lmap {pin times} $arrivals {expr {[dict get $times $corner] * 1e12}}]]
  puts [format "insertion %s: %d registers, min %.1f mean %.1f max %.1f ps, spread %.1f ps" $corner [llength $times] \
    [lindex $times 0] [mean_clock_arrival [lindex [all_clocks] 0] $corner] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Reports
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $build/reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/reports/5_cts_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_flavours

write_db $build/5_cts.odb
