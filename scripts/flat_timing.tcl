# Flat timing of one level at one corner, run by scripts/flat_timing.sh

# The platform file lists each corner's cell libraries, which make unpacks into LIB_DIR. It is
# read first because it uses the name corner for a loop of its own.
source flow/platform.tcl

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sdc_file $::env(FLAT_SDC)

# Figures and failures
# Each figure is one line of the corner's figures file: corner, name, value, verdict and a note.
set figures [open $out/$corner.figures w]
set start [clock seconds]

proc figure {name value verdict {note ""}} {
  global figures corner
  puts $figures [string trimright [format "%-6s %-26s %12s  %-4s  %s" $corner $name $value $verdict $note]]
  flush $figures
}

proc step {name} {
  puts "flat_timing step $name at [expr {[clock seconds] - $::start}] s"
}

# The tile instance that holds a pin, or top for the top's own cells and ports
proc side {pin} {
  set name [get_full_name $pin]
  if {$::level eq "sauger_tile"} {
    return [expr {[llength [get_ports -quiet $name]] ? "top" : "tile"}]
  }
  set first [lindex [split $name /] 0]
  return [expr {$first in $::tiles ? $first : "top"}]
}

proc fail {name message} {
  puts "flat_timing FAIL: $message"
  figure $name "-" fail $message
}

# Run a reading step, show what it printed and fail it on any error or warning.
# Black boxes are allowed only for fill and tap cells, which have no timing view.
proc checked {name script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set problems {}
  foreach line [split $text \n] {
    if {[regexp {module (FILLER|TAPCELL)\S* not found} $line]} continue
    if {[regexp {^(Warning|Error)} $line]} {
      lappend problems $line
    }
  }
  if {$code} {
    fail $name $result
  } elseif {[llength $problems]} {
    fail $name "[llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
  return [expr {$code == 0 && ![llength $problems]}]
}

# Kit Liberty of this corner
# OpenSTA reads the compressed kit files as well, so those stand in for copies not made yet.
# Message 1212 is the kit's timing group on an output pin, which the flow suppresses too.
suppress_msg 1212
set libraries {}
foreach file [dict get $liberty $corner] {
  if {![file exists $file]} {
    set file $kit_lib_dir/[file tail $file].gz
  }
  lappend libraries $file
}
if {$level eq "sauger_fpu"} {
  lappend libraries $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}
step liberty
checked liberty {
  foreach file $libraries {
    read_liberty $file
  }
}

# Netlists
# The top's netlist instantiates the tile as a cell, which the tile's own netlist defines.
set netlists [list $tile_netlist]
if {$level eq "sauger_fpu"} {
  lappend netlists $::env(TOP_NETLIST)
}
step netlists
set linked [checked link {
  foreach file $netlists {
    read_verilog $file
  }
  link_design $level
}]
if {!$linked} {
  figure complete no fail
  close $figures
  exit 1
}

set tiles {}
if {$level eq "sauger_fpu"} {
  foreach instance [get_cells * -filter "ref_name == sauger_tile"] {
    lappend tiles [get_full_name $instance]
  }
  set tiles [lsort -dictionary $tiles]
  if {[llength $tiles] != 8} {
    fail tile_count "[llength $tiles] sauger_tile instances, 8 expected"
  }
}

# Parasitics
# The top's file goes first. A tile's file then adds each port net's inner wiring to the network
# that the top's file made for the net outside, whereas the top's file would replace what a tile's
# file had added.
set spef_files {}
if {$level eq "sauger_fpu"} {
  lappend spef_files {} $::env(TOP_SPEF)
  foreach tile $tiles {
    lappend spef_files $tile $tile_spef
  }
} else {
  lappend spef_files {} $tile_spef
}
step parasitics
foreach {path file} $spef_files {
  if {![file exists $file]} {
    fail parasitics "no parasitics $file"
    continue
  }
  if {$path eq ""} {
    checked parasitics [list read_spef $file]
  } else {
    checked parasitics [list read_spef -path $path $file]
  }
}

# Constraints
# The SDC counts port budgets from the mean clock arrival, which it measures on the annotated
# layout once the tree is marked as built.
step constraints
set ::clock_tree_built 1
if {![file exists $sdc_file]} {
  fail constraints "no constraints $sdc_file"
} else {
  checked constraints [list read_sdc $sdc_file]
}
set_propagated_clock [all_clocks]

# Annotation
# OpenSTA lists a driver without loads as unannotated, although there is no wire to annotate.
# Such drivers (clock tree dummy loads, unused input ports) are counted apart.
step annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set floating 0
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated} $name -> count partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    if {$partly ne ""} {
      set partial $count
    }
    continue
  }
  if {$name eq "" || $section ne "unannotated"} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL" || ![llength $net]
      || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr floating
    continue
  }
  incr unannotated
  if {$unannotated <= 10} {
    puts "unannotated driver $name"
  }
}
foreach line [lrange [split [lindex [regexp -inline {partially unannotated drivers.*} $annotation] 0] \n] 1 10] {
  puts "partially annotated driver $line"
}
if {$section eq ""} {
  fail unannotated_drivers "no parasitic annotation report"
}
figure unannotated_drivers $unannotated [expr {$unannotated == 0 ? "pass" : "fail"}]
figure partially_annotated $partial [expr {$partial == 0 ? "pass" : "fail"}]
figure floating_outputs $floating info

# Path groups
# A path lies inside a tile when it starts and ends there, inside the top when it neither starts
# nor ends in a tile, and crosses the boundary otherwise. OpenSTA reports a path in every group
# that matches it, so the groups are made disjoint rather than left to priority. The tile alone
# has its ports as its boundary.
step groups
set physical_only "ref_name !~ FILLER* && ref_name !~ TAPCELL*"
if {$level eq "sauger_fpu"} {
  set tile_cells {}
  foreach tile $tiles {
    dict set cells $tile [get_cells $tile/* -filter $physical_only]
    lappend tile_cells {*}[dict get $cells $tile]
  }
  set top_cells [get_cells * -filter "$physical_only && ref_name != sauger_tile"]
  set top_starts [concat $top_cells [all_inputs]]
  set top_ends [concat $top_cells [all_outputs]]
  group_path -name top -from $top_starts -to $top_ends
  group_path -name crossing -from $top_starts -to $tile_cells
  group_path -name crossing -from $tile_cells -to $top_ends
  foreach tile $tiles {
    set others {}
    dict for {other other_cells} $cells {
      if {$other ne $tile} {
        lappend others {*}$other_cells
      }
    }
    group_path -name tile -from [dict get $cells $tile] -to [dict get $cells $tile]
    group_path -name crossing -from [dict get $cells $tile] -to $others
  }
} else {
  set cells [get_cells * -filter $physical_only]
  group_path -name tile -from $cells -to $cells
  group_path -name crossing -from [all_inputs]
  group_path -name crossing -from $cells -to [all_outputs]
}

# Constraint check
# Run after the groups are made, so that it shares their search with the reports below.
step setup
sta::redirect_string_begin
set clean [check_setup -verbose]
set setup_text [sta::redirect_string_end]
puts -nonewline $setup_text
figure check_setup [expr {$clean ? "clean" : "issues"}] [expr {$clean ? "pass" : "fail"}]

# Worst slack by group
# The slow corner is judged for setup and the fast corner for hold. Paths of any other group
# would have escaped the classification and are shown and judged too.
step search
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set report $out/$corner.paths.rpt
file delete $report
set groups [list tile crossing]
if {$level eq "sauger_fpu"} {
  lappend groups top
}
foreach group [sta::path_group_names] {
  if {$group ni $groups} {
    lappend groups $group
  }
}
foreach group $groups {
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  set name ${check}_slack_[string map {" " _} $group]_ps
  if {![llength $ends]} {
    if {$group in {tile crossing top}} {
      fail $name "no $check paths in group $group"
    }
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  figure $name [format %.1f $slack] [expr {$slack >= 0 ? "pass" : "fail"}]
  set from [side [get_property $end startpoint]]
  set to [side [get_property $end endpoint]]
  set classified [dict create \
    tile [expr {$from eq $to && $from ne "top"}] \
    top [expr {$from eq "top" && $to eq "top"}] \
    crossing [expr {$from ne $to}]]
  if {[dict exists $classified $group] && ![dict get $classified $group]} {
    fail ${group}_group "worst $check path of group $group runs from $from to $to"
  }
  report_checks -path_group [list $group] -path_delay $delay -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# Clock arrival at the registers
# The arrival is midway between the early and late arrival of the rising edge at a flop's clock
# pin, so the OCV derates cancel. Only core_clk flops count, and the macros are shown apart.
step clocks
set arrivals [dict create tile {} top {} macro {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  if {[string match fakeregfile* $cell]} {
    dict lappend arrivals macro $time
  } elseif {![regexp {^(DFFH|SDFH)} $cell]} {
    fail clock_arrival "$name of $cell is no rising-edge flop"
  } elseif {[side $pin] eq "top"} {
    dict lappend arrivals top $time
  } else {
    dict lappend arrivals tile $time
  }
}
set means {}
dict for {class times} $arrivals {
  if {![llength $times]} {
    if {$class eq "tile" || ($class eq "top" && $level eq "sauger_fpu")} {
      fail clock_${class}_mean_ps "no $class flops on core_clk"
    }
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $class $mean
  figure clock_${class}_flops [llength $times] info
  figure clock_${class}_mean_ps [format %.1f $mean] info
  figure clock_${class}_min_ps [format %.1f [tcl::mathfunc::min {*}$times]] info
  figure clock_${class}_max_ps [format %.1f [tcl::mathfunc::max {*}$times]] info
}

# Tile against spine registers
# The clock plan holds the two means within 30 ps at the slow corner.
if {[dict exists $means tile] && [dict exists $means top]} {
  set difference [expr {[dict get $means tile] - [dict get $means top]}]
  set verdict info
  if {$corner eq "slow"} {
    set verdict [expr {abs($difference) <= 30 ? "pass" : "fail"}]
  }
  figure clock_tile_minus_top_ps [format %.1f $difference] $verdict
}

step done
figure complete yes info
close $figures
