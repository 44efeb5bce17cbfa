# Floorplan: outline, tracks, pins and taps
source flow/open.tcl

read_verilog $build/1_synth.v
link_design $design_name
read_constraints
check_constraints

# Outline and macros
source flow/$::env(LEVEL)/floorplan.tcl

# Tracks, unless the level's floorplan made its own
if {![llength [[ord::get_db_block] getTrackGrids]]} {
  source $platform_dir/openRoad/make_tracks.tcl
}

# Pins
hook pins

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
hook floorplan_post

report_design_area
write_db $build/2_floorplan.odb
