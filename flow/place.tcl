# Placement: timing-driven global placement, repair and detailed placement
source flow/open.tcl
read_db $build/3_pdn.odb
read_constraints
check_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density
hook place_global

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
hook place_repair

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $build/reports/4_place_grid

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin} \
  -format full_clock_expanded > $build/reports/4_place_setup.rpt
report_checks -path_delay max -unconstrained -group_path_count 1 > $build/reports/4_place_unconstrained.rpt
report_wns
report_tns
report_design_area
report_flavours
report_cell_usage -file $build/reports/4_place_cells.rpt

write_db $build/4_place.odb
