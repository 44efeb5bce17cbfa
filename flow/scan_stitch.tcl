# Scan chain stitching by location, one chain from scan_in_port to scan_out_port
# The scan flops come from synthesis with SI tied low. Each SI is moved onto the scan input or the
# previous flop's QN. The scan flop has no Q, so the chain inverts at every flop and a shifted
# pattern comes out complemented at odd depths, which the test patterns must allow for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    lappend flops [list $inst {*}[centre [$inst getBBox]]]
  }
}
if {![llength $flops]} {
  utl::error FLW 30 "no $scan_flop_cell instance to stitch"
}
set scan_in_term [$block findBTerm $scan_in_port]
set scan_out_term [$block findBTerm $scan_out_port]
if {$scan_in_term eq "NULL" || $scan_out_term eq "NULL"} {
  utl::error FLW 31 "scan ports $scan_in_port and $scan_out_port must both exist"
}

# Order
# The die is cut into an even number of horizontal bands about sqrt(3 * area / flops) high. The
# chain starts at the scan input, snakes down the west half band by band, then up the east half,
# and so ends near the scan output beside it on the north edge.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set height [expr {[$die yMax] - [$die yMin]}]
set band_target [expr {sqrt(3.0 * ([$die xMax] - [$die xMin]) * $height / [llength $flops])}]
set bands [expr {max(2, 2 * int(round($height / (2 * $band_target))))}]
set band_height [expr {double($height) / $bands}]

set west {}
set east {}
foreach entry $flops {
  lassign $entry inst x y
  set band [expr {min($bands - 1, int(([$die yMax] - $y) / $band_height))}]
  if {$x < $middle} {
    dict lappend west $band [list $inst $x]
  } else {
    dict lappend east $band [list $inst $x]
  }
}

set chain {}
for {set band 0} {$band < $bands} {incr band} {
  if {![dict exists $west $band]} continue
  set order [expr {$band % 2 ? "-increasing" : "-decreasing"}]
  foreach entry [lsort -integer -index 1 $order [dict get $west $band]] {
    lappend chain [lindex $entry 0]
  }
}
for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
  if {![dict exists $east $band]} continue
  set order [expr {($bands - 1 - $band) % 2 ? "-decreasing" : "-increasing"}]
  foreach entry [lsort -integer -index 1 $order [dict get $east $band]] {
    lappend chain [lindex $entry 0]
  }
}

# Chain end
# A synchronizer's first stage may go metastable, so it must never drive the scan output. The last
# flop that is not one takes the end of the chain.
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
for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
  if {![barred_from_end [[lindex $chain $index] getName]]} break
}
if {$index < 0} {
  utl::error FLW 32 "every scan flop is a synchronizer's first stage"
}
set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

# Stitching
proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

set tie_nets {}
set net [$scan_in_term getNet]
set length 0
set previous {}
foreach inst $chain {
  set si [$inst findITerm SI]
  set old [$si getNet]
  if {$old ne "NULL"} {
    dict set tie_nets [$old getName] $old
    $si disconnect
  }
  $si connect $net
  if {$previous ne ""} {
    lassign [centre [$previous getBBox]] x0 y0
    lassign [centre [$inst getBBox]] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set net [output_net $inst]
  set previous $inst
}

# Scan output
# In the RTL the scan output is tied low, on the same tie net as every SI. It moves to the last
# flop's QN, and the tie cell goes once nothing else reads it. A tie net that stays, for other
# constant outputs, is renamed, because under the port's name the written netlist would show two
# drivers on the port.
set old [$scan_out_term getNet]
$scan_out_term disconnect
$scan_out_term connect $net
if {$old ne "NULL"} {
  dict set tie_nets [$old getName] $old
  if {[$old getName] eq $scan_out_port} {
    $old rename ${scan_out_port}_tied
  }
}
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

puts [format "scan: one chain of %d flops from %s to %s, %d bands, %.0f um flop to flop, ends on %s" \
  [llength $chain] $scan_in_port $scan_out_port $bands [expr {double($length) / $dbu}] [[lindex $chain end] getName]]
