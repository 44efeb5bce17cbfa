# sauger_fpu pins
# North and south pins are on M7, the only layer that crosses the tiles, and run straight to the
# spine. East and west pins are on M6 inside the spine's height. None stands on a power strap's
# track, so each can run straight to the spine.
source flow/sauger_fpu/straps.tcl

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly along one edge between two coordinates, on the layer's tracks that are clear
# of its power straps.
proc place_edge_pins {names layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  set vertical [expr {$edge eq "north" || $edge eq "south"}]
  if {$vertical} {
    lassign [$tracks getGridPatternX 0] origin count pitch
  } else {
    lassign [$tracks getGridPatternY 0] origin count pitch
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set strap_width [lindex [dict get [strap_patterns] $layer] 0]
  set keepout [expr {$strap_width / 2 + $width / 2 + 0.1}]
  set straps [dict values [strap_centres $layer]]

  set free {}
  for {set track [expr {int(ceil(($from - $origin) / $pitch))}]} {$origin + $track * $pitch <= $to} {incr track} {
    set along [expr {$origin + $track * $pitch}]
    set clear 1
    foreach strap $straps {
      if {abs($strap - $along) < $keepout} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $along
    }
  }
  set count [llength $names]
  if {$count == 0} {
    error "pins: no pins for the $edge edge at $from to $to um"
  }
  if {2 * $count > [llength $free]} {
    error "pins: $count pins do not fit on $layer between $from and $to um"
  }

  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    set along [lindex $free [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.128}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.128}]] }
      east { set location [list [expr {[$die xMax] / double($dbu) - 0.128}] $along] }
      west { set location [list [expr {[$die xMin] / double($dbu) + 0.128}] $along] }
    }
    set size [expr {$vertical ? [list $width 0.256] : [list 0.256 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Operand ports: lane l of each operand above column l/2, pipe 0 and pipe 1 bits side by side in
# the order of the tiles' own operand pins.
proc lane_operands {lane} {
  set names {}
  foreach pair {{fma0_a fma1_a} {fma0_b fma1_b} {fma0_c fma1_c} {add0_a add1_a} {add0_b add1_b}} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      foreach operand $pair {
        lappend names "rf_${operand}\[$bit\]"
      }
    }
  }
  return $names
}

# Result and load ports below their columns, in the order of the tiles' result pins.
proc lane_results {lane} {
  set names {}
  foreach pipes {{fma0 fma1} {add0 add1}} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      foreach pipe $pipes {
        lappend names "res_${pipe}_data\[$bit\]"
      }
    }
    for {set bit [expr {5 * $lane}]} {$bit < 5 * $lane + 5} {incr bit} {
      foreach pipe $pipes {
        lappend names "res_${pipe}_flags\[$bit\]"
      }
    }
  }
  return $names
}

proc lane_loads {lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "ld_data\[$bit\]"
  }
  return $names
}

# Edges and columns from the placed tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set spine_low [expr {[[[$block findInst u_tile_4] getBBox] yMax] / double($dbu) + 1.0}]
set spine_high [expr {[[[$block findInst u_tile_0] getBBox] yMin] / double($dbu) - 1.0}]

# Issue ports, the core clock and the core reset take the north centre over the middle channel.
# Result-bus control and load control take the south centre.
set centre_half 8.0
set north_centre [concat [port_names iss_fma0_*] [port_names iss_add0_*] [port_names iss_ldb_*] \
  core_clk core_rst_n [port_names iss_fma1_*] [port_names iss_add1_*]]
place_edge_pins $north_centre M7 north [expr {$centre - $centre_half}] [expr {$centre + $centre_half}]
set south_centre [concat [port_names res_fma0_valid] [port_names res_fma0_tag*] [port_names res_fma0_scalar] \
  [port_names res_add0_valid] [port_names res_add0_tag*] [port_names res_add0_scalar] \
  ld_valid ld_ready [port_names ld_entry*] [port_names ld_lanes*] \
  [port_names res_fma1_valid] [port_names res_fma1_tag*] [port_names res_fma1_scalar] \
  [port_names res_add1_valid] [port_names res_add1_tag*] [port_names res_add1_scalar]]
place_edge_pins $south_centre M7 south [expr {$centre - $centre_half}] [expr {$centre + $centre_half}]

# Lane ports above and below their columns
# Column c spans tile c. Its even lane's operands take the west half and its odd lane's the east
# half. Below it, the load data follows the results, towards macro c in the column's east half.
for {set column 0} {$column < 4} {incr column} {
  set tile [[$block findInst u_tile_$column] getBBox]
  set west [expr {[$tile xMin] / double($dbu) + 0.5}]
  set east [expr {[$tile xMax] / double($dbu) - 0.5}]
  set middle [expr {($west + $east) / 2}]
  set even_east $middle
  set odd_west $middle
  if {$east > $centre - $centre_half && $west < $centre} {
    set east [expr {$centre - $centre_half - 0.5}]
  }
  if {$west < $centre + $centre_half && $east > $centre} {
    set west [expr {$centre + $centre_half + 0.5}]
  }
  set even_lane [expr {2 * $column}]
  set odd_lane [expr {2 * $column + 1}]
  place_edge_pins [lane_operands $even_lane] M7 north $west $even_east
  place_edge_pins [lane_operands $odd_lane] M7 north $odd_west $east
  place_edge_pins [concat [lane_results $even_lane] [lane_results $odd_lane] \
    [lane_loads $even_lane] [lane_loads $odd_lane]] M7 south $west $east
}

# AHB-Lite on the east end of the spine, scan and test on the west end
set east_pins [concat [port_names ahb_h*] hclk hresetn]
set west_pins [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $east_pins M6 east $spine_low $spine_high
place_edge_pins $west_pins M6 west $spine_low $spine_high

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, first [lrange $unplaced 0 4]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
