# Timing ECO on the routed database: delay cells for the hold misses that repair leaves
source flow/open.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_hold_margin 5
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_end_iter 64
set eco_violations_fatal 1
set eco_reroute_violations 0
# repair_design on the routed parasitics, for slews and loads that the global routes hid, and
# repair_timing for setup; empty leaves them out
set eco_repair_design_options ""
set eco_repair_timing_options ""
hook eco_pre

# Parasitics of the routed database, then the constraints
# The port budgets count from the register nearest the clock's mean arrival, which the SDC picks
# when it is read (at_mean_arrival), on the parasitics loaded then. Read before the routed
# parasitics, it picked a register whose clock came 17 ps after the mean on the routes (R09: the
# flow read input hold at +8 ps where sign-off read -8 ps), so the parasitics come first here.
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
read_constraints
# The SDC's set_load counts only once the parasitics are read again.
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
report_worst_slack -max
report_worst_slack -min

# Incremental routing starts before any edit
# The global router tracks only the nets that change after -start_incremental. In R10 the edits
# came first, so the 100 delay cells' new nets and repair_design's net had no global routes, the
# detailed router skipped them without a violation, and sign-off found 101 nets open.
global_route -start_incremental

# Slews and loads
# Cells that repair_design adds or resizes are legalized with the delay cells below, and every net
# on their pins is routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set repaired {}
if {$eco_repair_design_options ne ""} {
  repair_design {*}$eco_repair_design_options
}
if {$eco_repair_timing_options ne ""} {
  repair_timing -setup {*}$eco_repair_timing_options
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
puts "eco: repair added or resized [llength $repaired] cells"

# Hold misses
# Each endpoint below the margin at the hold corner gets a chain of delay cells in front of its pin,
# as long as the setup slack at the slow corner covers the chain. A BUFx2 driving the next one
# takes about 11 ps at FF and 30 ps at SS (the hold buffers of run R07). The chain is placed next
# to the pin, so only the endpoint's own net is rerouted.
set delay_fast 11.0
set delay_slow 30.0
set dbu [$block getDbUnitsPerMicron]
set touched {}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set locked {}
set inserted 0
set skipped {}
# Path ends go stale once timing is updated, so endpoints and slacks are read out first, and the
# setup slacks after.
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
set misses {}
foreach end $ends {
  lassign $end pin slack
  lappend misses [list [get_full_name $pin] $slack $pin [sta::sta_to_db_pin $pin] [get_property $pin slack_max]]
}
puts "eco: [llength $misses] hold endpoints below $eco_hold_margin ps"
foreach miss $misses {
  lassign $miss name slack pin iterm setup
  set needed [expr {int(ceil(($eco_hold_margin - $slack) / $delay_fast))}]
  if {$iterm eq "NULL" || $iterm eq ""} {
    lappend skipped "$name is no instance pin"
    continue
  }
  # A chain must leave the endpoint 20 ps of setup slack at the slow corner, or 5 ps where the
  # endpoint misses hold outright (R09: two operand registers at -0.8 and -0.4 ps with 48 and 34
  # ps of setup were left by the 20 ps rule).
  set setup_floor [expr {$slack < 0 ? 5.0 : 20.0}]
  if {$setup eq "" || $setup - $needed * $delay_slow < $setup_floor} {
    lappend skipped [format "%s hold %.1f ps, setup %s ps" $name $slack $setup]
    continue
  }
  set box [[$iterm getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set index 0} {$index < $needed} {incr index} {
    lappend touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $pin] -location $location \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
}
puts "eco: $inserted delay cells inserted, [llength $skipped] endpoints left"
foreach line $skipped {
  puts "eco: left $line"
}

# Nets of the routing's last violations
# Where the route stage let violations pass, the signal nets that its final report names lose their
# wires and are routed again with the ECO's nets, along their global routes. Supply nets keep theirs.
set rerouted {}
if {$eco_reroute_violations} {
  set report $build/reports/6_route_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 25 "eco: $report is missing, so the nets of the routing's violations are unknown"
  }
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 26 "eco: no net $name, named in $report"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend rerouted [$net getName]
    }
  }
  close $input
  set rerouted [lsort -unique $rerouted]
  puts "eco: [llength $rerouted] nets of the routing's violations are routed again"
  lappend touched {*}$rerouted
}

# Placement and routing, only where cells were inserted or nets are routed again
set moving [dict create]
foreach inst $repaired {
  dict set moving [$inst getName] 1
}
if {$inserted > 0 || [llength $rerouted] > 0 || [llength $repaired] > 0} {
  # Placement
  # Only the new and resized cells move: every other instance is locked while they are legalized.
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && ![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Neighbours of the new and moved cells
  # A cell legalized against a routed neighbour can take the access point of the neighbour's pin,
  # and the detailed router then stops with DRT-1231 on a net that was never touched (R11's tile:
  # three delay cells, res_add_data[55]_reg/D). So the nets of every cell within 1 um of a new or
  # moved cell are routed again too, clock leaves included.
  set reach [expr {round(1.0 * $dbu)}]
  set bucket [expr {round(10.0 * $dbu)}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        dict lappend buckets $x,$y $inst
      }
    }
  }
  set neighbour_nets 0
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && ![dict exists $moving [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
      for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
        if {![dict exists $buckets $x,$y]} continue
        foreach other [dict get $buckets $x,$y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            lappend touched [$net getName]
            incr neighbour_nets
          }
        }
      }
    }
  }
  puts "eco: $neighbour_nets pins of neighbouring cells, their nets routed again"

  # Routing
  # The nets that gained a delay cell or a repaired cell lose their wires and are routed again with
  # the new nets, as do the nets of the routing's violations and of the neighbours.
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt -allow_congestion
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter $eco_end_iter -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $build/6_eco_unclean.odb
    if {$eco_violations_fatal} {
      utl::error FLW 22 "ECO routing left $violations violations, see $build/reports/6_eco_drc.rpt"
    }
    utl::warn FLW 24 "ECO routing left $violations violations, see $build/reports/6_eco_drc.rpt; the stage goes on as this level's settings allow"
  }
} else {
  global_route -end_incremental
  puts "eco: no delay cells and no nets to route again, the routed database is kept as it is"
}

# Every signal net with loads must have wires now; an unrouted one stops the stage.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 27 "eco: [llength $unrouted] signal nets have no wires, first [lrange $unrouted 0 4]"
}
global_connect
write_db $build/6_eco.odb

# Reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_eco.spef
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $build/reports/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/reports/6_eco_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
