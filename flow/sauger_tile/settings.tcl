# Lane tile settings by stage

set design_name sauger_tile
set rtl_list flow/sauger_tile/rtl.f
set sdc_file constraints/sauger_tile.sdc
set macro_lefs {}
set macro_liberty [dict create slow {} fast {}]

# Synthesis
set abc_flavours {L}
set flop_cell DFFHQNx1_ASAP7_75t_R
set scan_flop_cell SDFHx1_ASAP7_75t_R
set scan_enable_port scan_en

# Floorplan
set core_utilization 0.62
set aspect_ratio 2.0
set core_margin 0.54
set pin_layer M5
set tap_distance 25

# Power grid
set strap_pitch 5.4

# Placement
set place_density 0.70

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
