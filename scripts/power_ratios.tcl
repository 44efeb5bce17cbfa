# Standard-cell power at idle and scalar load against full load, from the bench's activity
# Run: POWER_TOP_NETLIST=F POWER_TILE_NETLIST=F POWER_TILE_SPEF=F [POWER_TOP_SPEF=F]
#      POWER_IDLE=F POWER_SCALAR=F POWER_FULL=F sta -no_init -no_splash -exit scripts/power_ratios.tcl
# Exit 0 when both ratios pass, 1 when one fails, 2 when an input can't be read.

proc give_up {message} {
  puts "power_ratios FAIL: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required_file {name} {
  set file [setting $name]
  if {$file eq ""} {
    give_up "$name is not set"
  }
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "$name: missing or empty file $file"
  }
  return $file
}

# Libraries
# Power is taken at the slow corner, the one that the specification signs off at, unless
# POWER_CORNER names another.
foreach name {PLATFORM_DIR LIB_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
source flow/platform.tcl
set corner [setting POWER_CORNER slow]
if {![dict exists $liberty $corner]} {
  give_up "unknown corner $corner"
}
puts "CORNER $corner ([dict get $corner_tag $corner]) [llength [dict get $liberty $corner]] kit libraries"
set macro_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
foreach file [concat [dict get $liberty $corner] [list $macro_liberty]] {
  if {![file exists $file]} {
    give_up "missing Liberty $file"
  }
  read_liberty $file
}

# Netlists
set tile_netlist [required_file POWER_TILE_NETLIST]
set top_netlist [required_file POWER_TOP_NETLIST]
set tile_spef [required_file POWER_TILE_SPEF]
set top_spef [setting POWER_TOP_SPEF]
if {$top_spef ne "" && (![file isfile $top_spef] || [file size $top_spef] == 0)} {
  give_up "POWER_TOP_SPEF: missing or empty file $top_spef"
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design sauger_fpu} message]} {
  give_up "link failed: $message"
}
read_sdc constraints/sauger_fpu.sdc

# Parasitics
# The tile's own SPEF is read once per tile instance. Without a SPEF of the top, its nets carry
# pin capacitance alone, so the result is only an estimate from the placed netlist.
set tiles [get_cells -filter "ref_name == sauger_tile" *]
if {[llength $tiles] == 0} {
  give_up "no sauger_tile instance in $top_netlist"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $tile_spef} message]} {
    give_up "can't read $tile_spef for [get_full_name $tile]: $message"
  }
}
puts "PARASITICS tile $tile_spef on [llength $tiles] instances"
set estimates {}
if {$top_spef ne ""} {
  if {[catch {read_spef $top_spef} message]} {
    give_up "can't read $top_spef: $message"
  }
  puts "PARASITICS top $top_spef"
} else {
  puts "PARASITICS top none, placement estimate with pin capacitance only"
  lappend estimates "top nets without SPEF"
}
lappend estimates "fakeregfile_64x64 has a typical view only"

# A net that a SPEF should have covered but didn't would be costed at pin capacitance alone, so
# a SPEF that doesn't match its netlist stops the run. Inside a tile, only the nets of its pins
# and the open outputs of the clock tree's dummy loads are expected to stay without parasitics.
# The report indents a driver by one space and its unannotated loads by two.
with_output_to_variable parasitics {report_parasitic_annotation -report_unannotated}
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $parasitics -> unannotated_drivers]} {
  give_up "unparsed parasitic annotation report"
}
puts "PARASITICS $unannotated_drivers drivers without parasitics in the whole design"
set maximum_share [setting POWER_MAX_TILE_UNANNOTATED 0.05]
foreach tile $tiles {
  set name [get_full_name $tile]
  set drivers [llength [get_pins -filter "direction == output" $name/*/*]]
  set unannotated [regexp -all -line "^ [string map {[ \\[ ] \\]} $name]/" $parasitics]
  set share [expr {double($unannotated) / max(1, $drivers)}]
  puts [format "PARASITICS %s %d of %d drivers without parasitics" $name $unannotated $drivers]
  if {$share > $maximum_share} {
    give_up [format "%.1f%% of the drivers in %s have no parasitics, so %s doesn't match the tile netlist" \
      [expr {100 * $share}] $name $tile_spef]
  }
}

# Power of each run
# Every run must annotate nearly all pins, because unannotated logic would take the default
# activity and hide the difference between the runs.
set minimum_annotated [setting POWER_MIN_ANNOTATED 0.95]
set scope [setting POWER_SCOPE sauger_fpu_tb/dut]
set power [dict create]
foreach {run variable} {idle POWER_IDLE scalar POWER_SCALAR full POWER_FULL} {
  set file [required_file $variable]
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
  if {$cells <= 0.0} {
    give_up "no standard-cell power for the $run run"
  }
  dict set power $run $cells
  puts [format "POWER %s %.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f), macros %.3f mW" \
    $run [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * ([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22])}] \
    [expr {1e3 * [lindex $groups 19]}]]
}
puts "ESTIMATE [join $estimates {; }]"

# Ratios
set full [dict get $power full]
set failed 0
foreach {run limit} {idle 0.15 scalar 0.30} {
  set ratio [expr {[dict get $power $run] / $full}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "TARGET %s_power_ratio %.4f <=%.2f %s (estimate)" $run $ratio $limit $verdict]
}
exit $failed
