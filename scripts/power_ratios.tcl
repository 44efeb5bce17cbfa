# Standard-cell power at idle and scalar load against full load, from the bench's activity
# Run: POWER_IDLE=F POWER_SCALAR=F POWER_FULL=F sta -no_init -no_splash -exit scripts/power_ratios.tcl
# Exit 0 when both ratios pass, 1 when one fails, 2 when an input can't be read.

proc give_up {message} {
  puts "power_ratios FAIL: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Libraries and netlists
foreach name {PLATFORM_DIR LIB_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
source flow/platform.tcl
foreach file [concat [dict get $liberty slow] [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib]] {
  if {![file exists $file]} {
    give_up "missing Liberty $file"
  }
  read_liberty $file
}

set netlists [setting POWER_NETLISTS "build/sauger_tile/1_synth.v build/sauger_fpu/1_synth.v"]
foreach file $netlists {
  if {![file exists $file]} {
    give_up "missing netlist $file"
  }
  read_verilog $file
}
if {[catch {link_design sauger_fpu} message]} {
  give_up "link failed: $message"
}
read_sdc constraints/sauger_fpu.sdc

# Power of each run
# Every run must annotate nearly all pins, because unannotated logic would take the default
# activity and hide the difference between the runs.
set minimum_annotated [setting POWER_MIN_ANNOTATED 0.95]
set scope [setting POWER_SCOPE sauger_fpu_tb/dut]
set power [dict create]
foreach {run variable} {idle POWER_IDLE scalar POWER_SCALAR full POWER_FULL} {
  set file [setting $variable ""]
  if {$file eq "" || ![file exists $file]} {
    give_up "activity for the $run run ($variable) is missing"
  }
  if {[string match *.saif $file]} {
    set status [catch {read_saif -scope $scope $file} message]
  } else {
    set status [catch {read_vcd -scope $scope $file} message]
  }
  if {$status} {
    give_up "can't read $file: $message"
  }

  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    give_up "unparsed activity annotation report"
  }
  set annotated 0
  foreach {-> count} [regexp -all -inline -line {^(?:saif|vcd)\s+(\d+)} $annotation] {
    incr annotated $count
  }
  set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  puts [format "ACTIVITY %s %s %.4f of pins annotated" $run $file $share]
  if {$share < $minimum_annotated} {
    give_up "only [format %.1f [expr {100 * $share}]]% of pins annotated for the $run run"
  }

  # Groups in order: total, sequential, combinational, clock, macro, pad (four figures each)
  set groups [sta::design_power [sta::cmd_scene]]
  set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
  dict set power $run $cells
  puts [format "POWER %s %.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f)" \
    $run [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * ([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22])}]]
}

# Ratios
set full [dict get $power full]
if {$full <= 0.0} {
  give_up "full-load power is not positive"
}
set failed 0
foreach {run limit} {idle 0.15 scalar 0.30} {
  set ratio [expr {[dict get $power $run] / $full}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "TARGET %s_power_ratio %.4f <=%.2f %s" $run $ratio $limit $verdict]
}
exit $failed
