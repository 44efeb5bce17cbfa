# Synthesis of one level to scan-mapped ASAP7 cells
yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD)
set slow_liberty [concat [dict get $liberty slow] [dict get $macro_liberty slow]]

# Cells and macros as black boxes
foreach file $slow_liberty {
  read_liberty -lib $file
}

# Elaboration
# Top-level parameter overrides, such as BYPASS_DEPTH=2 for a trial of the other depth
set parameters {}
foreach assignment [split [expr {[info exists ::env(RTL_PARAMETERS)] ? $::env(RTL_PARAMETERS) : ""}]] {
  if {$assignment ne ""} {
    lappend parameters -G $assignment
  }
}
read_slang --top $design_name --threads $::env(THREADS) {*}$parameters -f $rtl_list
hierarchy -check -top $design_name

# Generic synthesis
synth -flatten -top $design_name -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register names
# Each flop is named after the register bit that it drives, so that the equivalence check can
# pair it with the RTL.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
regexp {_75t_([A-Z]+)$} $flop_cell -> flop_flavour
set seq_liberty [lsearch -inline -glob [dict get $liberty slow] *_SEQ_${flop_flavour}VT_*]
set flop_args {}
foreach pattern {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*} {
  lappend flop_args -dont_use $pattern
}
dfflibmap -liberty $seq_liberty {*}$flop_args
opt

# Logic
set abc_args {}
foreach file [dict get $liberty slow] {
  foreach vt $abc_flavours {
    if {[string match *_${vt}VT_* $file] && ![string match *SEQ* $file]} {
      lappend abc_args -liberty $file
    }
  }
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
setundef -zero
abc -constr $build/abc.constr {*}$abc_args \
  -script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge

# Scan flops
# Each flop becomes a scan flop with its enable on the scan enable port and its scan input tied
# low. The chains are stitched by location after placement.
yosys cd $design_name
set flops [tee -q -s result.string select -list t:$flop_cell]
chtype -set $scan_flop_cell t:$flop_cell
foreach flop $flops {
  set flop [string range $flop [string length $design_name/] end]
  connect -port $flop SE $scan_enable_port
  connect -port $flop SI 1'b0
}
yosys cd ..
select -assert-none $design_name/t:DFF* $design_name/t:DHL* $design_name/t:DLL*

# Tie cells and netlist
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# Counts
tee -o $build/reports/synth_stat.txt stat {*}[concat {*}[lmap file $slow_liberty {list -liberty $file}]]
set flop_count [llength $flops]
set gate_count [llength [tee -q -s result.string select -list $design_name/t:ICG*]]
set cell_count [llength [tee -q -s result.string select -list $design_name/c:*]]
set report [open $build/reports/synth_counts.txt w]
puts $report "cells $cell_count"
puts $report "flops $flop_count"
puts $report "clock_gates $gate_count"
puts $report "logic [expr {$cell_count - $flop_count - $gate_count}]"
close $report
