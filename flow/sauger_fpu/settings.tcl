# Top-level settings by stage

set design_name sauger_fpu
set rtl_list flow/sauger_fpu/rtl.f
set sdc_file constraints/sauger_fpu.sdc

# Hard macros
# The tiles come in as the tile flow's timing views and as the top's copy of its abstract, which
# tile_abstract.tcl writes into this level's build folder. TILE_VIEWS points the top at another
# set of views, such as a provisional one made before the tile is placed.
set tile_views build/sauger_tile
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set memory_lef $platform_dir/lef/fakeregfile_64x64.lef
set memory_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
set level_build build/sauger_fpu
if {[info exists ::env(BUILD)]} {
  set level_build $::env(BUILD)
}
set macro_lefs [list $memory_lef $level_build/sauger_tile.lef]
set macro_liberty [dict create \
  slow [list $memory_liberty $tile_views/sauger_tile_slow.lib] \
  fast [list $memory_liberty $tile_views/sauger_tile_fast.lib]]

# Synthesis
set clock_period 1111
set abc_flavours {L}
set flop_cell DFFHQNx1_ASAP7_75t_R
set scan_flop_cell SDFHx1_ASAP7_75t_R
set scan_enable_port scan_en

# Floorplan
# The outline follows from the tiles (floorplan.tcl), and the pins from the data flow (pins.tcl).
set tap_distance 25

# Placement
set place_density 0.45

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
