# Top floorplan and scan against the plan's targets
#   CHECK_SETTINGS=flow/sauger_fpu/settings.tcl CHECK_DB=build/sauger_fpu/3_pdn.odb \
#   openroad -exit -no_init scripts/check_floorplan_top.tcl
# Chains are stitched at the clock tree stage, so they are traced only in a database from 5_cts on.

# Targets
set plan_width 419.0
set plan_height 145.0
set outline_tolerance 0.03
set target_aspect 2.9
set aspect_tolerance 0.1
set channel_min 2.0
set channel_max 10.0
set spine_target 40.0
set spine_tolerance 4.0
set centre_half 10.0
set halo_width 2.0
set top_routing_layer M7
set tile_routing_layer M6
set edge_layers [dict create north M7 south M7 east M6 west M6]
set chain_count 9
set chain_clocks [list core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk hclk]
set scan_flop_pattern SDFH*
set scan_enable scan_en
set test_enable test_mode

set failures {}
set unchecked {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc not_checked {message} {
  lappend ::unchecked $message
  puts "NOT CHECKED: $message"
}
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A net's source through buffers and inverters: a port name and whether the path inverts, or
# nothing when some other cell drives it.
proc port_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 1000} {incr depth} {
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
      set net [[$driver findITerm A] getNet]
    } elseif {[string match BUF* $type] || [string match HB* $type]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $type]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

if {[catch {

# Settings
foreach name {CHECK_SETTINGS CHECK_DB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set settings_file $::env(CHECK_SETTINGS)
set tile_settings_file [file join [file dirname [file dirname $settings_file]] sauger_tile settings.tcl]
set platform_file [file join [file dirname [file dirname $settings_file]] platform.tcl]
foreach file [list $settings_file $tile_settings_file $platform_file $::env(CHECK_DB)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists ::env(LIB_DIR)]} {
  set ::env(LIB_DIR) build/asap7
}
set settings [interp create]
$settings eval [list source $platform_file]
$settings eval [list source $settings_file]
set tile_settings [interp create]
$tile_settings eval [list source $platform_file]
$tile_settings eval [list source $tile_settings_file]

foreach {interpreter level target} [list $settings top $top_routing_layer $tile_settings tile $tile_routing_layer] {
  foreach name {signal_layers clock_layers} {
    set highest [lindex [split [$interpreter eval [list set $name]] -] end]
    if {$highest ne $target} {
      fail "$level settings $name end on $highest, target $target"
    } else {
      pass "$level settings $name end on $highest"
    }
  }
}
set halo_setting [$settings eval {set macro_halo}]
if {$halo_setting < $halo_width} {
  fail "settings macro_halo is $halo_setting um, target at least $halo_width um"
} else {
  pass "settings macro_halo $halo_setting um"
}
set scan_enable_setting [$settings eval {set scan_enable_port}]
if {$scan_enable_setting ne $scan_enable} {
  fail "settings scan_enable_port is $scan_enable_setting, target $scan_enable"
}

# Database
set database $::env(CHECK_DB)
if {![regexp {^(\d)_} [file tail $database] -> stage]} {
  error "cannot tell the flow stage from the name [file tail $database]"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "info: [$block getName] from [file tail $database], stage $stage"

# Routing limit stored with the placement
if {$stage >= 4} {
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  if {[$block getMaxRoutingLayer] != $top_level} {
    fail "database routes to routing level [$block getMaxRoutingLayer], target $top_routing_layer (level $top_level)"
  } else {
    pass "database routes to $top_routing_layer"
  }
} else {
  not_checked "stored routing limit, set at placement"
}

# Outline
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
set outline [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($die_width / $plan_width - 1) > $outline_tolerance || abs($die_height / $plan_height - 1) > $outline_tolerance} {
  fail "$outline, plan $plan_width x $plan_height um +- [expr {100 * $outline_tolerance}]%"
} elseif {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail "$outline, target aspect $target_aspect +- $aspect_tolerance"
} else {
  pass $outline
}

# Tiles
set tiles [dict create]
set memories [dict create]
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend blocks $inst
  if {[$master getName] eq "sauger_tile"} {
    dict set tiles [$inst getName] $inst
  } elseif {[$master getName] eq "fakeregfile_64x64"} {
    dict set memories [$inst getName] $inst
  } else {
    fail "block [$inst getName] ([$master getName]) is not in the plan"
  }
}
set tile_names {}
for {set index 0} {$index < 8} {incr index} {
  lappend tile_names u_tile_$index
}
if {[lsort [dict keys $tiles]] ne [lsort $tile_names]} {
  error "tiles are [lsort -dictionary [dict keys $tiles]], expected $tile_names"
}

set tile_misses 0
foreach name $tile_names {
  set inst [dict get $tiles $name]
  set index [string range $name 7 end]
  set orient [expr {$index < 4 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], target $orient"
    incr tile_misses
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
    incr tile_misses
  }
}
if {$tile_misses == 0} {
  pass "u_tile_0..3 MX, u_tile_4..7 R0, all placed"
}

# Rows and columns
proc tile_box {index} {
  box_list [[dict get $::tiles u_tile_$index] getBBox]
}
set row_misses 0
for {set column 0} {$column < 4} {incr column} {
  lassign [tile_box $column] north_x0 north_y0 north_x1 north_y1
  lassign [tile_box [expr {$column + 4}]] south_x0 south_y0 south_x1 south_y1
  if {$north_x0 != $south_x0 || $north_x1 != $south_x1} {
    fail "u_tile_$column and u_tile_[expr {$column + 4}] do not share column $column ([microns $north_x0] and [microns $south_x0] um)"
    incr row_misses
  }
  if {$north_y0 <= $south_y1} {
    fail "u_tile_$column at y [microns $north_y0] um is not north of u_tile_[expr {$column + 4}]"
    incr row_misses
  }
  if {$north_y0 != [lindex [tile_box 0] 1] || $south_y0 != [lindex [tile_box 4] 1]} {
    fail "column $column is out of its row"
    incr row_misses
  }
}
set channels {}
foreach first {0 4} {
  for {set index $first} {$index < $first + 3} {incr index} {
    set channel [expr {double([lindex [tile_box [expr {$index + 1}]] 0] - [lindex [tile_box $index] 2]) / $dbu}]
    lappend channels [format %.3f $channel]
    if {$channel < $channel_min || $channel > $channel_max} {
      fail [format "channel east of u_tile_%d is %.3f um, target %.0f to %.0f um" $index $channel $channel_min $channel_max]
      incr row_misses
    }
  }
}
if {$row_misses == 0} {
  pass "tiles in two rows, columns 0..3 west to east, channels [lsort -unique $channels] um"
}

set spine_bottom [lindex [tile_box 4] 3]
set spine_top [lindex [tile_box 0] 1]
set spine_height [expr {double($spine_top - $spine_bottom) / $dbu}]
if {abs($spine_height - $spine_target) > $spine_tolerance} {
  fail [format "spine %.3f um tall, target %.0f +- %.0f um" $spine_height $spine_target $spine_tolerance]
} else {
  pass [format "spine %.3f um tall" $spine_height]
}

# Tile pin edges toward the spine
set edge_misses 0
foreach name $tile_names {
  set inst [dict get $tiles $name]
  set box [$inst getBBox]
  set north_row [expr {[string range $name 7 end] < 4}]
  set facing [expr {$north_row ? [$box yMin] : [$box yMax]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {($north_row && [$pin yMin] != $facing) || (!$north_row && [$pin yMax] != $facing)} {
      incr edge_misses
      if {$edge_misses <= 5} {
        fail "$name pin [[$iterm getMTerm] getName] at y [microns [$pin yMin]] um is off the edge facing the spine"
      }
    }
  }
}
if {$edge_misses == 0} {
  pass "tile pins on the edges facing the spine"
} else {
  fail "$edge_misses tile pins are off the edges facing the spine"
}

# Tile layers: pins up to M6, and M6 over each tile closed to the top
set tile_level [[$tech findLayer $tile_routing_layer] getRoutingLevel]
set layer_misses 0
foreach mterm [[[dict get $tiles u_tile_0] getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getRoutingLevel] > $tile_level} {
        fail "tile pin [$mterm getName] is on [[$shape getTechLayer] getName], above $tile_routing_layer"
        incr layer_misses
      }
    }
  }
}
foreach name $tile_names {
  set covered 0
  lassign [tile_box [string range $name 7 end]] x0 y0 x1 y1
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $tile_routing_layer &&
        [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no $tile_routing_layer obstruction over it, so top wires could cross it below $top_routing_layer"
    incr layer_misses
  }
}
if {$layer_misses == 0} {
  pass "tile pins up to $tile_routing_layer, $tile_routing_layer closed over every tile"
}

# Memories
set memory_misses 0
if {[dict size $memories] != 4} {
  fail "[dict size $memories] fakeregfile_64x64 macros, target 4"
  incr memory_misses
}
set halo [expr {round($halo_width * $dbu)}]
set halo_widths {}
set columns_taken {}
foreach name [lsort -dictionary [dict keys $memories]] {
  set inst [dict get $memories $name]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {![regexp {u_ram_(\d+)} $name -> column] || $column > 3 || $column in $columns_taken} {
    fail "$name names no free column 0..3"
    incr memory_misses
    continue
  }
  lappend columns_taken $column
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], target R0"
    incr memory_misses
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
    incr memory_misses
  }
  lassign [tile_box $column] column_x0 - column_x1
  if {$x0 < $column_x0 || $x1 > $column_x1} {
    fail "$name spans x [microns $x0] to [microns $x1] um, outside column $column ([microns $column_x0] to [microns $column_x1] um)"
    incr memory_misses
  }
  set halo_box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  if {[lindex $halo_box 1] < $spine_bottom || [lindex $halo_box 3] > $spine_top} {
    fail "$name with its halo spans y [microns [lindex $halo_box 1]] to [microns [lindex $halo_box 3]] um, outside the spine"
    incr memory_misses
  }
  dict set halo_widths $name $halo_box

  # Pin edge toward the slice logic, west of the macro
  set column_middle [expr {($column_x0 + $column_x1) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set edge [expr {$x0 >= $column_middle ? $x0 : $x1}]
    if {[$pin xMin] != $edge && [$pin xMax] != $edge} {
      fail "$name pin [[$iterm getMTerm] getName] is not on the edge toward the column's middle"
      incr memory_misses
      break
    }
  }
}
if {$memory_misses == 0} {
  pass "four memories R0, one per column, inside the spine with $halo_width um halos, pins toward the slice"
}

# Keep-outs: nothing overlaps a block, no row or cell enters a block's halo
set overlap_misses 0
for {set first 0} {$first < [llength $blocks]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $blocks]} {incr second} {
    set inst [lindex $blocks $first]
    set other [lindex $blocks $second]
    if {[overlaps [box_list [$inst getBBox]] [box_list [$other getBBox]]]} {
      fail "[$inst getName] overlaps [$other getName]"
      incr overlap_misses
    }
  }
}
dict for {memory halo_box} $halo_widths {
  foreach name $tile_names {
    if {[overlaps $halo_box [tile_box [string range $name 7 end]]]} {
      fail "halo of $memory overlaps $name"
      incr overlap_misses
    }
  }
}
set halo_boxes {}
foreach inst $blocks {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  dict set halo_boxes [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set row_hits 0
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  dict for {name halo_box} $halo_boxes {
    if {[overlaps $box $halo_box]} {
      incr row_hits
      if {$row_hits <= 5} {
        fail "row [$row getName] at y [microns [lindex $box 1]] um enters the halo of $name"
      }
    }
  }
}
set cell_hits 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [box_list [$inst getBBox]]
  dict for {name halo_box} $halo_boxes {
    if {[overlaps $box $halo_box]} {
      incr cell_hits
      if {$cell_hits <= 5} {
        fail "cell [$inst getName] enters the halo of $name"
      }
    }
  }
}
if {$row_hits || $cell_hits} {
  fail "$row_hits rows and $cell_hits cells enter the $halo_width um halos of the blocks"
  incr overlap_misses
}
if {$overlap_misses == 0} {
  pass "no overlap between blocks, [llength [$block getRows]] rows and $cells cells clear of the $halo_width um halos"
}

# Spine utilization, reported only, because the plan sets no target for the top
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "info: %.0f um2 of cells in %.0f um2 of rows, %.1f%% (no target)" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / max($row_area, 1)}]]

# Pins
# Lane bits sit over their column (even lane in the west half), controls in the centre band of
# their edge, AHB-Lite and scan on the spine's ends.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round($centre_half * $dbu)}]
set sides [dict create north 0 south 0 east 0 west 0]
set pin_misses 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set bus $name
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  set span {}
  if {[string match rf_* $bus]} {
    set side north
    set column [expr {$bit / 64}]
    lassign [tile_box $column] x0 - x1
    set middle [expr {($x0 + $x1) / 2}]
    set span [expr {($bit / 32) % 2 ? [list $middle $x1] : [list $x0 $middle]}]
  } elseif {[string match iss_* $bus] || $bus in {core_clk core_rst_n}} {
    set side north
    set span [list [expr {$centre - $band}] [expr {$centre + $band}]]
  } elseif {[regexp {^(res_\w+_data|ld_data)$} $bus]} {
    set side south
    lassign [tile_box [expr {$bit / 64}]] x0 - x1
    set span [list $x0 $x1]
  } elseif {[regexp {^res_\w+_flags$} $bus]} {
    set side south
    lassign [tile_box [expr {$bit / 10}]] x0 - x1
    set span [list $x0 $x1]
  } elseif {[string match res_* $bus] || [string match ld_* $bus]} {
    set side south
    set span [list [expr {$centre - $band}] [expr {$centre + $band}]]
  } elseif {[string match ahb_* $bus] || $bus in {hclk hresetn}} {
    set side east
    set span [list $spine_bottom $spine_top]
  } elseif {[string match scan_* $bus] || $bus eq $test_enable} {
    set side west
    set span [list $spine_bottom $spine_top]
  } else {
    fail "pin $name has no side in the plan"
    incr pin_misses
    continue
  }

  set pins [$term getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "pin $name is not placed once"
    incr pin_misses
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
  }
  if {$side in {north south}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$on_edge || $layer ne [dict get $edge_layers $side]} {
    fail "pin $name is on $layer at ([microns [$box xMin]], [microns [$box yMin]]) um, target the $side edge on [dict get $edge_layers $side]"
    incr pin_misses
  } elseif {$along < [lindex $span 0] || $along > [lindex $span 1]} {
    fail "pin $name on the $side edge at [microns $along] um is outside [microns [lindex $span 0]] to [microns [lindex $span 1]] um"
    incr pin_misses
  } else {
    dict incr sides $side
  }
}
if {$pin_misses == 0} {
  set counts {}
  dict for {side count} $sides {
    lappend counts "$count $side"
  }
  pass "pins on their edges and layers, each over its column or band: [join $counts {, }]"
}

# Clock entry in the middle channel
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set channel_west [lindex [tile_box 1] 2]
set channel_east [lindex [tile_box 2] 0]
if {$clock_x < $channel_west || $clock_x > $channel_east} {
  fail "core_clk at x [microns $clock_x] um is outside the middle channel ([microns $channel_west] to [microns $channel_east] um)"
} else {
  pass "core_clk enters over the middle channel at x [microns $clock_x] um"
}

# Scan: every flop is a scan flop on the scan enable, every clock gate and tile on the test inputs
set flops 0
set unscanned 0
set gates 0
set gate_misses 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} {
    incr gates
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || [port_behind [$enable getNet]] ne [list $test_enable 0]} {
      incr gate_misses
      if {$gate_misses <= 5} {
        fail "clock gate [$inst getName] has no test enable from $test_enable"
      }
    }
    continue
  }
  incr flops
  set enable [$inst findITerm SE]
  set source {}
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set source [port_behind [$enable getNet]]
  }
  if {![string match $scan_flop_pattern [$master getName]] || $source ne [list $scan_enable 0]} {
    incr unscanned
    if {$unscanned <= 5} {
      fail "flop [$inst getName] ([$master getName]) is not a scan flop enabled by $scan_enable"
    }
  }
}
foreach name $tile_names {
  foreach port [list $scan_enable $test_enable] {
    set iterm [[dict get $tiles $name] findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [port_behind [$iterm getNet]] ne [list $port 0]} {
      fail "$name/$port is not driven from the $port port"
      incr gate_misses
    }
  }
}
if {$flops == 0 || $unscanned > 0} {
  fail "$unscanned of $flops flops are not scan flops enabled by $scan_enable"
} else {
  pass "$flops flops are scan flops enabled by $scan_enable"
}
if {$gate_misses == 0} {
  pass "$gates clock gates and eight tiles take $test_enable and $scan_enable from the ports"
}

set scan_inputs [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in\[*\]}]]
set scan_outputs [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_out\[*\]}]]
if {$scan_inputs != $chain_count || $scan_outputs != $chain_count} {
  fail "$scan_inputs scan inputs and $scan_outputs scan outputs, target $chain_count chains"
} else {
  pass "$chain_count scan inputs and outputs"
}

# Chains
# From each scan input, the next link is the one scan flop input, tile scan input or scan
# output reached through buffers and inverters.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq "sauger_tile" && $pin eq "scan_in"} {
        lappend found [list tile $inst]
      } elseif {[string match $::scan_flop_pattern [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage < 5} {
  not_checked "chains, stitched at the clock tree stage ([file tail $database] is stage $stage)"
} else {
  set linked [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set tiles_on_chain 0
    set clocks {}
    set end ""
    set broken 0
    while {$net ne "NULL"} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set names [lmap link $next {expr {[lindex $link 0] eq "port" ? [lindex $link 1] : [[lindex $link 1] getName]}}]
        fail "chain $chain branches or stops after $length flops and $tiles_on_chain tiles, next links: $names"
        set broken 1
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $linked [$object getName]]} {
        fail "chain $chain meets [$object getName] a second time"
        set broken 1
        break
      }
      dict set linked [$object getName] $chain
      if {$kind eq "tile"} {
        incr tiles_on_chain
        set clock_pin core_clk
        set output scan_out
      } else {
        incr length
        set clock_pin CLK
        set output QN
      }
      set clock_net [[$object findITerm $clock_pin] getNet]
      dict set clocks [lindex [expr {$clock_net eq "NULL" ? "" : [port_behind $clock_net]}] 0] 1
      set net [[$object findITerm $output] getNet]
    }
    if {$broken} {
      continue
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain from scan_in\[$chain\] ends on '$end' after $length flops and $tiles_on_chain tiles"
    } elseif {[dict keys $clocks] ne [list [lindex $chain_clocks $chain]]} {
      fail "chain $chain takes clocks [dict keys $clocks], target [lindex $chain_clocks $chain]"
    } else {
      pass "chain $chain: $length flops and $tiles_on_chain tiles on [lindex $chain_clocks $chain]"
    }
  }
  set off_chain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([string match $scan_flop_pattern [$master getName]] || [$master getName] eq "sauger_tile") &&
        ![dict exists $linked [$inst getName]]} {
      incr off_chain
    }
  }
  if {$off_chain} {
    fail "$off_chain scan flops and tiles are on no chain"
  } else {
    pass "every scan flop and tile is on a chain"
  }
}

} message]} {
  fail "check could not complete: $message"
}

if {[llength $failures]} {
  puts "check_floorplan_top: FAIL, [llength $failures] failures"
  exit 1
}
if {[llength $unchecked]} {
  puts "check_floorplan_top: PASS for what was checked, not checked at this stage: [join $unchecked {; }]"
} else {
  puts "check_floorplan_top: PASS"
}
