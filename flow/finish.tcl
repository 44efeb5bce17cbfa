# Fill, extraction and the level's netlist, DEF and parasitics
source flow/open.tcl
read_db $build/6_route.odb
read_constraints

# Fill
# A gap between cells of one threshold flavour takes a filler of that flavour, so all three are
# offered.
set fillers {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $build/reports/7_finish_grid
hook finish_pre

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_finish.spef
read_spef $build/7_finish.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/7_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/7_finish_hold.rpt
report_wns
report_tns
report_worst_slack -min

# Views
write_verilog $build/7_finish.v
write_def $build/7_finish.def
hook finish_post
write_db $build/7_finish.odb
