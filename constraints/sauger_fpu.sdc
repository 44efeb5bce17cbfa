# sauger_fpu functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# In func every flop captures its D input and every clock gate follows its own enable. The flow
# reads this file without a mode and leaves both controls free, so that the shift paths get hold
# repair.
set flow_mode [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$flow_mode} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The load-data buffer macros have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Test controls in the flow
# They change with the registers' mean clock arrival, like the other inputs. Their setup is not
# timed, because both are constant in every sign-off mode.
if {$flow_mode} {
  set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Register-file operands
set_input_delay {*}$core_outside -max 610 [get_ports rf_*]
set_input_delay {*}$core_outside -min 0 [get_ports rf_*]

# Issue and load-buffer read requests
set_input_delay {*}$core_outside -max 555 [get_ports iss_*]
set_input_delay {*}$core_outside -min 0 [get_ports iss_*]

# Load data
set ld_inputs [get_ports {ld_valid ld_entry* ld_lanes* ld_data*}]
set_input_delay {*}$core_outside -max 445 $ld_inputs
set_input_delay {*}$core_outside -min 0 $ld_inputs
set_output_delay {*}$core_outside -max 500 [get_ports ld_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ld_ready]

# Result buses
set_output_delay {*}$core_outside -max 500 [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# Scan ports
# The chains are idle in this mode. A nominal 100 ps keeps the ports constrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# AHB-Lite and its reset
set_input_delay {*}$fabric_outside -max 1000 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0 [get_ports ahb_* -filter "direction == output"]

# Core reset
# core_rst_n may change at any time and feeds only the first stage of the reset synchronizer.
# Bound its wire to one core period and skip hold, which has no meaning for it.
# The zero input delay only gives the bound a start point, so that the path is timed.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock-domain crossings
# Each crossing between core_clk and hclk lands on a two-stage synchronizer or on snapshot data
# held stable by the request and acknowledge handshake. Bound the crossing to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Same bound for the other direction (policy bits and handshake requests).
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so there is no hold relation across a crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Same for the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
