# Top scan chains by domain and location
# Chain k (0 to 7) starts at scan_in[k], passes through tile u_tile_k's own chain, and then through
# the core_clk flops of the spine half in front of that tile. Chain 8 holds the hclk flops. The
# flops come from synthesis with SI tied low, and each SI is moved onto the previous flop's QN, so
# a chain inverts at every spine flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port behind a flop
# Before the tree a clock net is driven by a port, a clock gate or a port buffer.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Regions
# A core_clk flop joins the chain of the tile in front of it: the column whose tile centre is
# nearest, and the north or south half of the spine.
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile_$index]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "no tile instance u_tile_$index"
  }
  lappend tiles $inst
}
set spine_middle [expr {([[[lindex $tiles 0] getBBox] yMin] + [[[lindex $tiles 4] getBBox] yMax]) / 2}]
set column_centres {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_centres [lindex [centre [[lindex $tiles $column] getBBox]] 0]
}

set members [dict create]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
  lassign [centre [$inst getBBox]] x y
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "hclk"} {
    set chain 8
  } elseif {$source eq "core_clk"} {
    set column 0
    for {set candidate 1} {$candidate < 4} {incr candidate} {
      if {abs($x - [lindex $column_centres $candidate]) < abs($x - [lindex $column_centres $column])} {
        set column $candidate
      }
    }
    set chain [expr {$y >= $spine_middle ? $column : $column + 4}]
  } else {
    utl::error FLW 41 "scan flop [$inst getName] is clocked from '$source', not core_clk or hclk"
  }
  dict lappend members $chain [list $inst $x $y]
}

# Order within a region
# The region is cut into bands about sqrt(3 * area / flops) high. The chain starts in the band
# nearest its tile's pin edge and snakes away from it, beginning at the end nearest the tile's
# scan output. Chain 8 starts at its lowest band, from the west.
proc snake {entries start_y start_x downward} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band_height [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $entries]))}]
  set bands [dict create]
  foreach entry $entries {
    set offset [expr {$downward ? $start_y - [lindex $entry 2] : [lindex $entry 2] - $start_y}]
    dict lappend bands [expr {max(0, int($offset / $band_height))}] $entry
  }
  set west_first [expr {$start_x <= ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set increasing [expr {$west_first ? 1 : 0}]
    set west_first [expr {!$west_first}]
    foreach entry [lsort -integer -index 1 [expr {$increasing ? "-increasing" : "-decreasing"}] [dict get $bands $band]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

if {![info exists scan_not_last]} {
  set scan_not_last {*stage\[0\]_reg}
}
proc barred_from_end {name} {
  foreach pattern $::scan_not_last {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Stitching
set tie_nets [dict create]
set summary {}
for {set chain 0} {$chain < 9} {incr chain} {
  if {![dict exists $members $chain]} {
    utl::error FLW 42 "scan chain $chain has no flops"
  }
  set entries [dict get $members $chain]
  set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in_term eq "NULL" || $scan_out_term eq "NULL"} {
    utl::error FLW 43 "scan ports of chain $chain are missing"
  }

  if {$chain < 8} {
    set tile [lindex $tiles $chain]
    set tile_out [$tile findITerm scan_out]
    set box [$tile getBBox]
    lassign [centre $box] start_x
    set downward [expr {$chain < 4}]
    set start_y [expr {$downward ? [$box yMin] : [$box yMax]}]
    set order [snake $entries $start_y $start_x $downward]
    set net [$tile_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$tile getName]_scan_out"]
      $tile_out connect $net
    }
    set previous_point [list $start_x $start_y]
  } else {
    set lowest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    set order [snake $entries $lowest 0 0]
    set net [$scan_in_term getNet]
    set previous_point {}
  }

  # A synchronizer's first stage may go metastable, so it never drives a scan output.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![barred_from_end [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 45 "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set length 0
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $si disconnect
    }
    $si connect $net
    lassign [centre [$inst getBBox]] x y
    if {[llength $previous_point]} {
      set length [expr {$length + abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
    }
    set previous_point [list $x $y]
    set net [output_net $inst]
  }

  set old [$scan_out_term getNet]
  $scan_out_term disconnect
  $scan_out_term connect $net
  if {$old ne "NULL"} {
    dict set tie_nets [$old getName] $old
    if {[$old getName] eq [$scan_out_term getName]} {
      $old rename "[$scan_out_term getName]_tied"
    }
  }
  set domain [expr {$chain < 8 ? "core_clk" : "hclk"}]
  set through [expr {$chain < 8 ? "u_tile_$chain and " : ""}]
  set line [format "scan: chain %d (%s): %s%d spine flops, %.0f um flop to flop, ends on %s" $chain $domain $through \
    [llength $order] [expr {double($length) / $dbu}] [[lindex $order end] getName]]
  puts $line
  lappend summary $line
}

# Ties
# A tie net that fed only unstitched scan inputs and outputs goes, with its tie cell.
dict for {name tie_net} $tie_nets {
  set loads {}
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads] && ![llength [$tie_net getBTerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}

set report [open $build/reports/scan_chains.txt w]
puts $report [join $summary \n]
close $report
