# Clock trunk for the tiles, and the balance between tiles and spine
# The tree builder has clocked the spine's flops and clock gates from core_clk. A root buffer at
# the spine's centre now takes the port. It drives a balanced trunk with one tap per column, which
# clocks the column's two tiles, and the register tree. Delay buffers go in front of whichever
# branch is early until the spine's registers and the tiles' registers, which lie the tiles' own
# insertion behind their clock pins, see the clock together at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer placed on the row under a point, legalized later with the rest
proc make_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set y [$box yMin]
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Tiles and their insertion
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  lappend tiles [$block findInst u_tile_$index]
}
set tile_insertion [dict create]
foreach corner $corners {
  set file [open $tile_views/sauger_tile_$corner.insertion]
  dict set tile_insertion $corner [string trim [read $file]]
  close $file
}
proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set spine_middle [micron [expr {([[[lindex $tiles 0] getBBox] yMin] + [[[lindex $tiles 4] getBBox] yMax]) / 2}]]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set box [[lindex $tiles $column] getBBox]
  lappend column_x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set die [$block getDieArea]
set centre_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]

# Root
set port_net [[$block findBTerm core_clk] getNet]
set tree_inputs [$port_net getITerms]
foreach iterm $tree_inputs {
  $iterm disconnect
}
set root_net [make_net clk_root]
make_buffer clk_root_buf BUFx12_ASAP7_75t_L $centre_x $spine_middle $port_net $root_net

# Trunk
# Root to a buffer midway between columns 0 and 1 and one between 2 and 3, and from each to the
# two column taps, so every tap sits behind two equal wires.
set trunk_root [make_net clk_trunk]
set tile_loads [list [[make_buffer clk_trunk_buf BUFx12_ASAP7_75t_L $centre_x $spine_middle $root_net $trunk_root] findITerm A]]
foreach side {west east} first {0 2} {
  set middle [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
  set trunk_net [make_net clk_trunk_$side]
  make_buffer clk_trunk_${side}_buf BUFx12_ASAP7_75t_L $middle $spine_middle $trunk_root $trunk_net
  foreach column [list $first [expr {$first + 1}]] {
    set tap_net [make_net clk_tap_$column]
    make_buffer clk_tap_${column}_buf BUFx12_ASAP7_75t_L [lindex $column_x $column] $spine_middle $trunk_net $tap_net
    foreach tile [list [lindex $tiles $column] [lindex $tiles [expr {$column + 4}]]] {
      [$tile findITerm core_clk] connect $tap_net
    }
  }
}

# Register tree
set tree_net [make_net clk_tree]
foreach iterm $tree_inputs {
  $iterm connect $tree_net
}
set spine_loads [list [[make_buffer clk_tree_buf BUFx12_ASAP7_75t_L $centre_x $spine_middle $root_net $tree_net] findITerm A]]

# Macro clocks
# Each macro gets a clock buffer of its own beside its clock pins. The buffer hangs on the net two
# levels above the leaf that clocks the nearest ungated spine flop, so the macro sees about the
# flops' own arrival without loading their leaf. One level up, the buffer's long wire put the
# macros 47 ps behind the flops' mean at FF, and the write pins, which need 50 ps of hold, missed
# it by 55 ps from the load ports.
proc on_free_tree {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[$net getName] eq "clk_tree"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc leaf_drivers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![on_free_tree $net]} continue
    dict set leaves [$net getName] [$driver getInst]
  }
  return [dict values $leaves]
}
set leaves [leaf_drivers]
if {![llength $leaves]} {
  utl::error FLW 50 "the register tree has no leaf net outside the clock gates"
}
set macro_pins {}
foreach pin $::hard_clock_pins {
  lassign $pin name term
  if {![string match u_tile_* $name]} {
    dict lappend macro_pins $name $term
  }
}
dict for {name terms} $macro_pins {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $terms 0]] getBBox]
  set best {}
  set best_distance inf
  foreach driver $leaves {
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set source [[$best findITerm A] getNet]
  set upper [$source getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set source [[[$upper getInst] findITerm A] getNet]
  }
  set index [regsub -all {[^0-9]} [lindex [split $name .] 1] {}]
  set net [make_net clk_macro_$index]
  set x [micron [expr {[$box xMin] - 2 * $dbu}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  make_buffer clk_macro_${index}_buf BUFx8_ASAP7_75t_L $x $y $source $net
  foreach term $terms {
    [$inst findITerm $term] connect $net
  }
  puts [format "cts: %s clocked from %s, next to leaf %s %.1f um away" $name [$source getName] [$best getName] [micron $best_distance]]
}

# Operand lane gates
# An operand lane gate's enable comes from the issue ports late in the cycle. Below each of these
# gates the tree builder puts two levels of buffers, so the gate sees its clock about 90 ps before
# its flops, and the enable loses that time. Each such gate is made strong enough to clock its 32
# flops itself, and a delay buffer in front of it keeps the flops' own arrival where the tree
# builder put it.
proc clock_loads {net} {
  set flops {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend flops $iterm
      }
    }
  }
  list $flops $buffers
}
proc group_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
  }
  expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}
}

set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_lane_gate.u_icg [$inst getName]]} {
    lappend lane_gates $inst
  }
}
estimate_parasitics -placement
set gate_groups {}
foreach gate $lane_gates {
  lassign [clock_loads [[$gate findITerm GCLK] getNet]] flops buffers
  dict set gate_groups [$gate getName] [list $gate $flops $buffers [group_arrival $flops [lindex $corners 0]]]
}
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set removed 0

# Lane gate halves
# One ICGx4 for all 32 or more flops of a lane left them a clock slew of 84 ps at TT against the
# limit of 60 (run R08), most of it in the leaf wire on M2 and M3 across the lane's spread. The
# flops are cut in two halves along the longer side of their spread, and a second gate of the same
# kind, on the same clock, enable and test enable, clocks the second half from that half's centre.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set y [$box yMin]
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [micron [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [micron [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}
set ::split_gates 0
proc split_lane_gate {gate flops} {
  set block [ord::get_db_block]
  if {[llength $flops] < 8} return
  set points {}
  foreach iterm $flops {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_half"]
  foreach term {CLK ENA SE} {
    set net [[$gate findITerm $term] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 64 "lane gate [$gate getName] has no net on $term"
    }
    [$clone findITerm $term] connect $net
  }
  set net [make_net "[$gate getName]_half_gclk"]
  [$clone findITerm GCLK] connect $net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $net
  }
  place_on_row $clone {*}[centre_of $second]
  place_on_row $gate {*}[centre_of $first]
  incr ::split_gates
}
dict for {name group} $gate_groups {
  lassign $group gate flops buffers
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  $gate swapMaster $strong_gate
  set clock_iterm [$gate findITerm CLK]
  set source [$clock_iterm getNet]
  set net [make_net "[$gate getName]_delayed_clk"]
  $clock_iterm disconnect
  $clock_iterm connect $net
  set box [$gate getBBox]
  make_buffer "[$gate getName]_clk_delay" BUFx4_ASAP7_75t_L [micron [$box xMin]] [micron [$box yMin]] $source $net
  split_lane_gate $gate $flops
}
estimate_parasitics -placement
set shifts {}
dict for {name group} $gate_groups {
  lassign $group gate flops buffers before
  lappend shifts [expr {[group_arrival $flops [lindex $corners 0]] - $before}]
}
set shifts [lsort -real $shifts]
puts [format "cts: %d lane gates drive their flops, %d buffers removed; flops moved %.1f to %.1f ps, median %.1f ps" \
  [llength $lane_gates] $removed [lindex $shifts 0] [lindex $shifts end] [lindex $shifts [expr {[llength $shifts] / 2}]]]
puts "cts: $::split_gates lane gates split into two halves"
if {$::split_gates != [llength $lane_gates]} {
  utl::error FLW 65 "only $::split_gates of [llength $lane_gates] lane gates were split"
}

# Long leaves
# The router keeps only clock nets that drive buffers alone on the clock layers, and takes a net
# that reaches a register or a clock gate for a leaf, routed on M2 and M3 like a signal. The tree
# builder leaves some such nets 60 to 160 um long on its sparse trees (the ungated registers and
# the clock gates), and routed on the lower layers they reached their sinks with slews over 1 ns
# (run R06). Every leaf longer than 30 um is cut into 20 um squares, each clocked by a buffer of its
# own, so the long wire drives buffers only. The lane gates' own nets are left as they are.
proc clock_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  micron [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaf_cut 30.0
set square 20.0
set split_nets 0
set split_buffers 0
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  if {[is_leaf $net] && [clock_net_span $net] > $leaf_cut} {
    lappend long_leaves $net
  }
}
foreach net $long_leaves {
  set origin_x inf
  set origin_y inf
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set origin_x [expr {min($origin_x, [micron [$box xMin]])}]
    set origin_y [expr {min($origin_y, [micron [$box yMin]])}]
    lappend sinks $iterm
  }
  set squares [dict create]
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set key [expr {int(([micron [$box xMin]] - $origin_x) / $square)}],[expr {int(([micron [$box yMin]] - $origin_y) / $square)}]
    dict lappend squares $key $iterm
  }
  set index 0
  dict for {key members} $squares {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + [micron [$box xMin]]}]
      set sum_y [expr {$sum_y + [micron [$box yMin]]}]
      $iterm disconnect
    }
    set count [llength $members]
    set master [expr {$count > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set name "[$net getName]_split_$index"
    set split_net [make_net $name]
    make_buffer ${name}_buf $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net $split_net
    foreach iterm $members {
      $iterm connect $split_net
    }
    incr index
    incr split_buffers
  }
  incr split_nets
}
puts "cts: $split_nets clock leaves over $leaf_cut um cut into $split_buffers squares of $square um"

# Balance
proc register_mean {corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all core_clk] {
    lappend times [dict get $corners $corner]
  }
  expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}
}
proc tile_register_mean {corner} {
  global tiles tile_insertion
  sta::worst_slack_cmd max
  set times {}
  foreach tile $tiles {
    set pin [sta::find_pin [$tile getName]/core_clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
    lappend times [expr {1e12 * $arrival + [dict get $tile_insertion $corner]}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc balance_report {} {
  global corners
  set lines {}
  foreach corner $corners {
    set tile [tile_register_mean $corner]
    set spine [register_mean $corner]
    lappend lines [format "cts: %s: tile registers %.1f ps, spine registers %.1f ps, spine minus tile %+.1f ps" \
      $corner $tile $spine [expr {$spine - $tile}]]
  }
  return $lines
}

# A delay buffer in front of a branch, next to the root
# Each branch starts with a strong driver next to the root, so a delay buffer drives only a short
# wire and adds about one small step.
proc delay_branch {loads name} {
  global root_net centre_x spine_middle
  set net [make_net $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [make_buffer ${name}_buf BUFx4_ASAP7_75t_L $centre_x $spine_middle $root_net $net]
  return [list [$buffer findITerm A]]
}

set slow [lindex $corners 0]
# Port and boundary registers
# Sign-off holds every register on a port's path within 5% of the period (55.6 ps) of the mean
# clock arrival of all the level's registers, the point that the port budgets count from, at each
# corner. In run R08 the tree builder's ungated register tree sat behind five delay buffers of its
# own and clocked its port registers 62 ps after that mean (worst 97 ps), and each clock gate's
# group lay where the tree builder's levels put it, from 48 ps early to 58 ps late. Each group of
# port registers behind one clock gate (both halves of a lane gate together), and the ungated
# tree, is moved towards the mean of all registers at the slow corner, a step at a time, until it
# lies within 20 ps of it: an early group gets a delay buffer in front of its gate; a late one
# loses a delay buffer of its own or of the tree builder's, or its gate is clocked one buffer
# level higher up the tree.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![string match {scan_*} [get_name $port]] && [get_name $port] ni {core_clk hclk test_mode core_rst_n hresetn}} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match {scan_*} [get_name $port]]} {
      lappend outputs $port
    }
  }
  # Registers that launch into the tiles or capture from them count too: R09's opcode registers sat
  # 41 ps after the mean below their control gate, and their paths into the tiles missed by 64 ps.
  set tile_inputs {}
  set tile_outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sauger_tile"]] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "core_clk" || [string match scan_* $name] || $name eq "test_mode"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend tile_outputs $pin
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat] \
      [get_fanin -to $tile_inputs -startpoints_only -flat] [get_fanout -from $tile_outputs -endpoints_only -flat]] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq ""} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock_pin [$sta_inst find_pin CLK]
      if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        utl::error FLW 66 "port register [$inst getName] has no CLK pin in the timer"
      }
      dict set registers [$inst getName] [list $inst $clock_pin]
    }
  }
  return [dict values $registers]
}
proc clock_arrival_ps {clock_pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  expr {1e12 * [dict get $times core_clk $corner]}
}
# The clock drivers from a register up to the root, nearest first
proc clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $drivers] < 30} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend drivers $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
# A buffer whose output has one load, taken out of its net
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
# The group head: the clock gate nearest the register, with both halves of a lane gate taken
# together at the lane's delay buffer, or "free" for the ungated tree.
proc group_head {drivers} {
  foreach inst $drivers {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$source ne "NULL" && [string match *_clk_delay [[$source getInst] getName]]} {
        return [$source getInst]
      }
      return $inst
    }
  }
  return free
}
proc head_input {head} {
  set term [$head findITerm A]
  if {$term eq "NULL"} {
    set term [$head findITerm CLK]
  }
  return $term
}

# The ungated tree's early leaves
# The tree builder hangs some registers straight on an upper buffer of the ungated tree, a level
# above the leaves: R11a clocked 17 result-pipe and valid registers 90 ps before the mean, and
# the end of this stage showed such registers 52 to 80 ps early on placement parasitics, while
# the ungated tree as a whole sat within the window. The port registers of each driver of the
# ungated tree whose group is early by more than the window move onto a delay buffer of their own
# at their centre, below that driver. Returns the groups moved and the earliest group's offset.
proc delay_early_leaves {corner window} {
  global port_regs free_buffers
  set mean [register_mean $corner]
  set leaves [dict create]
  foreach entry $port_regs {
    lassign $entry inst clock_pin
    set time [clock_arrival_ps $clock_pin $corner]
    if {$time eq ""} continue
    set drivers [clock_drivers $inst]
    if {[group_head $drivers] ne "free"} continue
    dict lappend leaves [[lindex $drivers 0] getName] [list $inst [expr {$time - $mean}]]
  }
  set moved 0
  set worst 0.0
  dict for {leaf members} $leaves {
    set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set worst [expr {max($worst, -$offset)}]
    if {$offset >= -$window} continue
    set pins [lmap member $members {[lindex $member 0] findITerm CLK}]
    set source [[lindex $pins 0] getNet]
    set net [make_net "clk_port_early_$free_buffers"]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    lassign [centre_of $pins] x y
    make_buffer "clk_port_early_${free_buffers}_buf" BUFx4_ASAP7_75t_L $x $y $source $net
    puts [format "cts: %d port registers below %s, %+.1f ps from the mean, onto a delay buffer" \
      [llength $pins] $leaf $offset]
    incr free_buffers
    incr moved
  }
  return [list $moved $worst]
}

set balance_window 20.0
set skew_buffers 0
set skew_bypassed 0
set skew_raised 0
set free_buffers 0
set port_regs [port_registers]
puts "cts: [llength $port_regs] port registers"
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry $port_regs {
    lassign $entry inst clock_pin
    set time [clock_arrival_ps $clock_pin $slow]
    if {$time ne ""} {
      lappend arrivals $inst $time
    }
  }
  set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set mean [register_mean $slow]
  set worst 0.0
  set moves 0
  set groups [dict create]
  set heads [dict create]
  dict for {inst time} $arrivals {
    set drivers [clock_drivers $inst]
    set head [group_head $drivers]
    set key [expr {$head eq "free" ? "free" : [$head getName]}]
    dict lappend groups $key [expr {$time - $mean}]
    dict set heads $key [list $head $drivers]
  }
  lassign [delay_early_leaves $slow $balance_window] leaf_moves leaf_worst
  incr moves $leaf_moves
  set worst [expr {max($worst, $leaf_worst)}]
  dict for {key offsets} $groups {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $balance_window} continue
    lassign [dict get $heads $key] head drivers
    if {$key eq "free"} {
      # The ungated tree: take out one of the tree builder's delay buffers above its registers.
      if {$offset < 0} continue
      set done 0
      foreach inst $drivers {
        if {[string match delaybuf_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
          bypass_buffer $inst
          incr skew_bypassed
          set done 1
          break
        }
      }
      incr moves $done
      continue
    }
    set input [head_input $head]
    set source [$input getNet]
    set driver [$source getFirstOutput]
    if {$offset < 0} {
      set box [$head getBBox]
      set net [make_net "[$head getName]_skew_$skew_buffers"]
      $input disconnect
      $input connect $net
      make_buffer "[$head getName]_skew_${skew_buffers}_buf" BUFx4_ASAP7_75t_L [micron [$box xMin]] [micron [$box yMin]] $source $net
      incr skew_buffers
      incr moves
    } elseif {[string match *_clk_delay [$head getName]]} {
      # A late lane gives up its own delay buffer.
      bypass_buffer $head
      incr skew_bypassed
      incr moves
    } elseif {$driver ne "NULL" && [string match *_skew_*_buf [[$driver getInst] getName]]} {
      bypass_buffer [$driver getInst]
      incr skew_bypassed
      incr moves
    } elseif {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[$upper getName] in {clk_root clk_trunk core_clk}} continue
      $input disconnect
      $input connect $upper
      if {[llength [$source getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $source
      }
      incr skew_raised
      incr moves
    }
  }
  puts [format "cts: port registers round %d at %s: registers' mean %.1f ps, port registers' %.1f ps, worst group %+.1f ps, %d groups moved" \
    $round $slow $mean $port_mean $worst $moves]
  if {!$moves} break
}
puts "cts: port registers: $skew_buffers delay buffers added, $skew_bypassed taken out, $skew_raised gates clocked a level higher, $free_buffers ungated leaf groups delayed"

estimate_parasitics -placement
set delays 0
set last_sign 0
while {1} {
  set gap [expr {[tile_register_mean $slow] - [register_mean $slow]}]
  puts [format "cts: %d delay buffers, spine registers %.1f ps ahead of the tiles' at %s" $delays $gap $slow]
  set sign [expr {$gap > 0 ? 1 : -1}]
  if {abs($gap) < 8.0 || ($last_sign != 0 && $sign != $last_sign)} break
  if {$delays >= 30} {
    utl::error FLW 49 "tiles and spine are still [format %.1f $gap] ps apart behind 30 delay buffers"
  }
  if {$gap > 0} {
    set spine_loads [delay_branch $spine_loads clk_tree_delay_$delays]
  } else {
    set tile_loads [delay_branch $tile_loads clk_trunk_delay_$delays]
  }
  set last_sign $sign
  incr delays
  estimate_parasitics -placement
}
set report [open $build/reports/5_cts_balance.txt w]
foreach line [balance_report] {
  puts $line
  puts $report $line
}
close $report
