# Placed lane tile against its floorplan and scan targets
#   CHECK_SETTINGS=flow/sauger_tile/settings.tcl CHECK_FLOORPLAN=.../2_floorplan.odb \
#   CHECK_PLACED=.../4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Targets
set target_utilization 62.0
set utilization_tolerance 1.0
set target_aspect 2.0
set aspect_tolerance 0.02
set pin_layer M5
set top_routing_layer M6
set scan_flop_pattern SDFH*
set scan_enable scan_en

set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "MISS: $message"
}
proc pass {message} {
  puts "ok:   $message"
}

# Settings
set settings [interp create]
$settings eval [list set platform_dir $::env(FLOW_HOME)/platforms/asap7]
$settings eval [list source $::env(CHECK_SETTINGS)]
set utilization_setting [expr {100.0 * [$settings eval {set core_utilization}]}]
if {abs($utilization_setting - $target_utilization) > 1e-6} {
  miss "settings utilization is $utilization_setting%, target $target_utilization%"
} else {
  pass "settings utilization $utilization_setting%"
}
if {[$settings eval {set aspect_ratio}] != $target_aspect} {
  miss "settings aspect ratio is [$settings eval {set aspect_ratio}], target $target_aspect"
}
if {[$settings eval {set pin_layer}] ne $pin_layer} {
  miss "settings pin layer is [$settings eval {set pin_layer}], target $pin_layer"
}
foreach name {signal_layers clock_layers} {
  set top [lindex [split [$settings eval [list set $name]] -] end]
  if {$top ne $top_routing_layer} {
    miss "settings $name end on $top, target $top_routing_layer"
  } else {
    pass "settings $name end on $top"
  }
}

# Placed tile
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers stored with the placement
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  miss "placed design routes to routing level [$block getMaxRoutingLayer], target $top_routing_layer"
} else {
  pass "placed design routes to $top_routing_layer"
}

# Outline
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
  miss [format "die %.3f x %.3f um has aspect %.3f, target %.1f" $die_width $die_height $aspect $target_aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
}

# Starting utilization: cells and taps of the floorplan checkpoint over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
set start_block [[$floorplan getChip] getBlock]
set start_core [$start_block getCoreArea]
if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
  miss "floorplan checkpoint core differs from the placed core"
}
set cell_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  miss [format "starting utilization %.2f%%, target %.0f%% +- %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  pass [format "starting utilization %.2f%%" $utilization]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "info: placed utilization %.2f%%" [expr {100.0 * $placed_area / $core_area}]]

# Taps: one at least in every row
set tap_rows {}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    dict set tap_rows [lindex [$inst getLocation] 1] 1
  }
}
set rows [llength [$block getRows]]
if {$taps == 0 || [dict size $tap_rows] < $rows} {
  miss "$taps taps cover [dict size $tap_rows] of $rows rows"
} else {
  pass "$taps taps in all $rows rows"
}

# Pins: on the north edge, on M5, even lane west, controls in the middle, odd lane east
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set classes [dict create even {} middle {} odd {}]
set pin_misses 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    miss "pin $name is not placed once"
    incr pin_misses
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMax] != [$die yMax]} {
    miss "pin $name is on [[$box getTechLayer] getName] at y [expr {double([$box yMax]) / $dbu}], not on the north edge on $pin_layer"
    incr pin_misses
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set bus $name
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  if {[string match opr_* $bus] || [string match res_*_data $bus]} {
    set class [expr {$bit < 32 ? "even" : "odd"}]
  } elseif {[string match res_*_flags $bus]} {
    set class [expr {$bit < 5 ? "even" : "odd"}]
  } else {
    set class middle
  }
  dict lappend classes $class [list $x $name $bus $bit]
}
if {$pin_misses == 0} {
  pass "all signal pins on the north edge on $pin_layer"
}

set middle [lsort -integer -index 0 [dict get $classes middle]]
set middle_west [lindex $middle 0 0]
set middle_east [lindex $middle end 0]
foreach class {even odd} {
  set outside 0
  foreach pin [dict get $classes $class] {
    lassign $pin x name
    if {($class eq "even" && ($x >= $middle_west || $x >= $centre)) ||
        ($class eq "odd" && ($x <= $middle_east || $x <= $centre))} {
      miss "pin $name of the $class lane is outside its half"
      incr outside
    }
  }
  if {$outside == 0} {
    pass "[llength [dict get $classes $class]] $class-lane pins in their half"
  }
}
set clock [lsearch -inline -index 1 $middle core_clk]
if {$clock eq "" || abs([lindex $clock 0] - $centre) > 2 * $dbu} {
  miss "core_clk is not within 2 um of the centre line"
} else {
  pass "[llength $middle] control pins in the middle, core_clk on the centre line"
}

# Bit order: within each bus, bits run west to east
set order_misses 0
foreach class {even odd} {
  set last [dict create]
  foreach pin [lsort -integer -index 0 [dict get $classes $class]] {
    lassign $pin x name bus bit
    if {[dict exists $last $bus] && $bit < [dict get $last $bus]} {
      miss "pin $name is west of a lower bit of $bus"
      incr order_misses
    }
    dict set last $bus $bit
  }
}
if {$order_misses == 0} {
  pass "bus bits in order west to east"
}

# Scan: every flop is a scan flop whose enable comes from the scan enable port, through repair
# buffers or inverter pairs at most
proc port_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set type [[$driver getMaster] getName]
    if {[string match INV* $type]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $type]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set flops 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  set enable [$inst findITerm SE]
  set source {}
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set source [port_behind [$enable getNet]]
  }
  if {![string match $scan_flop_pattern [$master getName]] || $source ne [list $scan_enable 0]} {
    incr unscanned
    if {$unscanned <= 5} {
      miss "flop [$inst getName] ([$master getName]) is not a scan flop enabled by $scan_enable"
    }
  }
}
if {$flops == 0 || $unscanned > 0} {
  miss "$unscanned of $flops flops are not scan flops enabled by $scan_enable"
} else {
  pass "$flops flops are scan flops enabled by $scan_enable"
}

if {[llength $misses]} {
  puts "check_floorplan: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_floorplan: PASS"
