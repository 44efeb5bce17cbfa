# Fill, the level's netlist, DEF and GDS, and timing on extracted parasitics
source flow/open.tcl
set source 6_route
if {[info exists ::env(FINISH_SOURCE)]} {
  set source $::env(FINISH_SOURCE)
}
read_db $build/$source.odb
set ::clock_tree_built 1

# Routed parasitics, then the constraints
# The port budgets' reference register (at_mean_arrival) is picked when the SDC is read, so the
# routes' parasitics come first, as in sign-off (see flow/eco.tcl).
set spef $build/$source.spef
if {![file exists $spef]} {
  utl::error FLW 73 "finish: no parasitics $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints
# The SDC's set_load counts only once the parasitics are read again.
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Threshold swap
# A level may swap the cells of its slowest paths to their SLVT twins here, before fill, on the
# routing's extracted parasitics (flow/vt_swap.tcl); the wires stay as routed.
hook finish_vt

# Fill
# Only plain fillers go in. Decap cells carry M1 shapes that could land next to the router's M1
# pin stubs. A gap between cells of one threshold flavour takes a filler of that flavour, so all
# three are offered.
set fillers {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $build/reports/7_finish_grid
hook finish_pre

# Checkpoint and views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/7_finish.odb
write_def $build/7_finish.def
write_verilog $build/7_finish.v

# GDS
# KLayout reads the DEF with the technology and cell LEFs named by full path, and the kit's cell
# layouts are merged in as instances. A level with hardened blocks names their layouts in
# macro_gds.
if {![info exists macro_gds]} {
  set macro_gds {}
}
if {![info exists black_boxes]} {
  set black_boxes {}
}
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec klayout -zz -rd design_name=$design_name -rd in_def=$build/7_finish.def -rd out_file=$build/7_finish.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] \
  -rd gds_files=[join [concat $gds_files $macro_gds] ,] -rd empty_cells=[join $black_boxes ,] -r flow/stream.py >@ stdout 2>@ stderr

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_finish.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_finish.spef
}

# Reports
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $build/reports/7_finish_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/reports/7_finish_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
report_cell_usage -file $build/reports/7_finish_cells.rpt
hook finish_post
