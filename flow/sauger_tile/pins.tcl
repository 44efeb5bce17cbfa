# Tile pins on the north edge
# The even lane's pins fill the west half and the odd lane's the east half, bus by bus in the
# order of the spine's slices and bit 0 first. Controls, clock and scan sit in the middle with
# core_clk on the centre line.
set buses {opr_fma_a opr_fma_b opr_fma_c opr_add_a opr_add_b res_fma_data res_fma_flags res_add_data res_add_flags}
set controls {
  ctl_fma_gate_en ctl_fma_iso_en ctl_fma_valid ctl_fma_op ctl_fma_rm ctl_fma_long ctl_fma_late
  core_rst_n core_clk test_mode scan_en scan_in scan_out
  ctl_add_gate_en ctl_add_valid ctl_add_op ctl_add_rm
}

# Pins by name and bit
proc pins_of {bus} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {$name eq $bus} {
      lappend found [list 0 $name]
    } elseif {[regexp "^$bus\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 10 "no tile pin matches $bus"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set even {}
set odd {}
foreach bus $buses {
  set names [pins_of $bus]
  set half [expr {[llength $names] / 2}]
  lappend even {*}[lrange $names 0 [expr {$half - 1}]]
  lappend odd {*}[lrange $names $half end]
}
set middle {}
foreach control $controls {
  lappend middle {*}[pins_of $control]
}

# Track positions
# Pins stand on M5 tracks. The middle group uses every fourth track and each half spreads its
# pins evenly over the rest of its side, one track apart at least.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.192}
set edge_gap 1.0
set group_gap 1.0

set centre_track [expr {int(($die_width / 2 - $track_offset) / $track_pitch)}]
set clock_index [lsearch -exact $middle core_clk]
set middle_tracks {}
for {set index 0} {$index < [llength $middle]} {incr index} {
  lappend middle_tracks [expr {$centre_track + 4 * ($index - $clock_index)}]
}
set middle_west [expr {$track_offset + [lindex $middle_tracks 0] * $track_pitch}]
set middle_east [expr {$track_offset + [lindex $middle_tracks end] * $track_pitch}]

set placements {}
foreach name $middle track $middle_tracks {
  lappend placements $name [expr {$track_offset + $track * $track_pitch}]
}
foreach {names west east} [list $even $edge_gap [expr {$middle_west - $group_gap}] \
                                $odd [expr {$middle_east + $group_gap}] [expr {$die_width - $edge_gap}]] {
  set first [expr {int(ceil(($west - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($east - $track_offset) / $track_pitch))}]
  set step [expr {double($last - $first) / ([llength $names] - 1)}]
  if {$step < 1} {
    utl::error FLW 11 "[llength $names] pins do not fit between $west and $east um"
  }
  set index 0
  foreach name $names {
    lappend placements $name [expr {$track_offset + ($first + round($index * $step)) * $track_pitch}]
    incr index
  }
}

foreach {name x} $placements {
  place_pin -pin_name $name -layer $pin_layer -location [list [format %.3f $x] [expr {$die_height - [lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
}
puts "pins: [llength $even] even, [llength $middle] middle, [llength $odd] odd on $pin_layer"
