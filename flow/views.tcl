# Abstract and timing views of a hardened level, one corner per session
# A session with several corners would give every view the slow corner's clock-to-output.
source flow/open.tcl
set corner [lindex $corners 0]
set source $::env(VIEW_SOURCE)
read_db $build/$source.odb

# Constraints without the input drivers
# write_timing_model would count the driving cell into every arc of the model, and the level above
# brings its own drivers, so the views are written from a copy of the SDC without
# set_driving_cell. The input delays are left out too, because the model sets them aside and the
# input checks below are timed from a plain zero delay. From the clock tree on, port delays count
# from the mean clock arrival.
set views_sdc $build/views_$corner.sdc
set input [open $sdc_file]
set output [open $views_sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay)\M} $line]} {
    puts $output $line
  }
}
close $input
close $output
set sdc_file $views_sdc

if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {[scan $source %d] >= 5} {
  set ::clock_tree_built 1
}
read_constraints

# The SDC's set_load comes after the SPEF, and OpenSTA times a load set after the parasitics
# wrongly until they are read again (the tile's clock-to-output arcs read 27 ps slow).
if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
}

# Clock edge at the pin
# The level above delivers its clock taps with this transition, which the model's clock latency
# and the insertion figure must see.
set clock_transition [dict get {slow 23.5 fast 15 typical 18} $corner]
set clock [lindex [all_clocks] 0]
set_input_transition $clock_transition [get_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]]

set model $build/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model

# Clock insertion
# The level above balances its tree to the registers' mean clock arrival at each corner. Before
# the clock tree it is 0.
set insertion [open $build/${design_name}_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival $clock]]
close $insertion

# Input checks
# write_timing_model sets the derates aside and gives each input one setup and one hold value, for
# an ideal edge at the pin. The level above applies no derate to check arcs and drives the pins
# through long wires, so each input is timed again here with the derates on, at several input
# transitions, and its checks become tables of the pin's transition. Each check is timed against
# the clock it names in the model, and an input with checks on two clocks is timed once for each.
# Paths to the outputs are the level above's to time and are left out.
set input [open $model]
set lines [split [read $input] \n]
close $input
set source_clocks [dict create]
foreach defined_clock [all_clocks] {
  foreach pin [get_property $defined_clock sources] {
    dict set source_clocks [get_full_name $pin] [get_name $defined_clock]
  }
}
set input_ports [dict create]
foreach port [all_inputs] {
  dict set input_ports [get_full_name $port] $port
}
set checked [dict create]
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    dict set checked $pin [dict get $source_clocks $related] 1
  }
}

set transitions {0 60 120 180 240 320}
set_clock_uncertainty 0 [all_clocks]
set_false_path -to [all_outputs]
set passes 0
dict for {name clocks} $checked {
  set passes [expr {max($passes, [dict size $clocks])}]
}
set margins [dict create]
for {set pass 0} {$pass < $passes} {incr pass} {
  set ports {}
  dict for {name clocks} $checked {
    set input_clock [lindex [dict keys $clocks] $pass]
    if {$input_clock ne ""} {
      set port [dict get $input_ports $name]
      set_input_delay 0 -clock [get_clocks $input_clock] $port
      lappend ports [list $name $port $input_clock [get_property [get_clocks $input_clock] period]]
    }
  }
  puts "views: pass [expr {$pass + 1}] times [llength $ports] inputs"

  # Worst slacks at each pin edge, one timing update per transition
  foreach transition $transitions {
    set_input_transition $transition [lmap entry $ports {lindex $entry 1}]
    foreach entry $ports {
      lassign $entry name port input_clock period
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {$setup ne "INF"} {
          dict lappend margins $name,$input_clock,setup,$edge [expr {$period - $setup}]
        }
        if {$hold ne "INF"} {
          dict lappend margins $name,$input_clock,hold,$edge [expr {-$hold}]
        }
      }
    }
  }
  foreach entry $ports {
    unset_input_delay -clock [get_clocks [lindex $entry 2]] [lindex $entry 1]
  }
}

# Rewrite the scalar checks as tables
set output [open $model w]
set pin ""
set check ""
unset -nocomplain untimed
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [lindex [regexp -inline {^(setup|hold)_rising$} $type] 1]
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    if {$check eq ""} {
      puts $output $line
      continue
    }
    set key $pin,[dict get $source_clocks $related],$check,$edge
    if {![dict exists $margins $key] || [llength [dict get $margins $key]] != [llength $transitions]} {
      lappend untimed $key
    } else {
      puts $output "${indent}${edge}_constraint(input_transition) \{"
      puts $output "${indent}  index_1(\"[join $transitions {, }]\");"
      puts $output "${indent}  values(\"[join [lmap value [dict get $margins $key] {format %.3f $value}] {, }]\");"
      set skip 1
      continue
    }
  }
  if {[info exists skip] && $skip} {
    unset skip
    continue
  }
  puts $output $line
  if {[regexp {^\s*library_features} $line]} {
    puts $output "\n  lu_table_template(input_transition) \{"
    puts $output "    variable_1 : constrained_pin_transition;"
    puts $output "    index_1(\"[join $transitions {, }]\");"
    puts $output "  \}"
  }
}
close $output
if {[info exists untimed]} {
  utl::error FLW 74 "views: no derated check for [llength $untimed] model arcs, first [lindex $untimed 0]"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design_name.lef
}
