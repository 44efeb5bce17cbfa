# Lane tile constraints for the func and shift modes (ps, fF)
source /opt/signoff/sdc.tcl

# The flow reads this file without a mode. It then times the func mode's paths with scan_en and
# test_mode left free, so that their fanout trees are built and timed like any other input's.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set period [dict get {flow 1111 func 1111 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test control
# The func mode holds scan_en and test_mode low, so every flop captures its D input and every
# clock gate follows its own enable. The shift mode holds both high, which opens every gate.
if {$mode ne "flow"} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Spine interface
# Operands and controls come from spine registers and results go back to the spine's operand
# muxes and south pins, so both budgets count from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival core_clk]
set inputs [get_ports {opr_* ctl_* core_rst_n}]
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$period - 350}] [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Scan ports
# Outside shift the scan ports take the spine budgets of the other tile ports. In the flow, where
# nothing holds them, scan_en and test_mode arrive with the clock edge. Both are static in func,
# and a tree that meets the functional period so also meets the shift budget of 4 ns in 10 ns.
set scan_input_delay [dict get {flow 200 func 200 shift 4000} $mode]
set test_input_delay [dict get {flow 0 func 200 shift 4000} $mode]
set scan_output_delay [dict get [dict create flow [expr {$period - 350}] func [expr {$period - 350}] shift 4000] $mode]
set_input_delay {*}$outside -max $scan_input_delay [get_ports scan_in]
set_input_delay {*}$outside -max $test_input_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
