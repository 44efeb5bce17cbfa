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
set eco_access_retries 3
# Answer to DRT-1231 (no access point): "nets" removes the wires of the named pins' nets before each
# retry; "all" removes the wires of every signal net once and routes the whole level again along
# its global routes, and a second DRT-1231 then stops the stage
set eco_access_fallback nets
# Masters of hard macros whose pins' signal nets all lose their wires and are routed again along
# their global routes whenever the ECO routes at all; empty keeps their wires
set eco_reroute_masters {}
# output slew limit in ps on the routed parasitics; empty leaves it to repair_design
set eco_slew_limit ""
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
# Each instance's master and each pin's net before repair, so that every change is found after it:
# added, resized and threshold-swapped cells, and pins that changed nets (clones take loads from
# their original's net, pin swaps exchange nets, removed buffers merge them).
proc eco_signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  $net getName
}
set before [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [eco_signal_net $iterm]
    if {$net ne ""} {
      dict set connections $name/[[$iterm getMTerm] getName] $net
    }
  }
}
set repaired {}
if {$eco_repair_design_options ne ""} {
  repair_design {*}$eco_repair_design_options
}
if {$eco_repair_timing_options ne ""} {
  repair_timing -setup {*}$eco_repair_timing_options
}
# Slews on the routed parasitics
# repair_design times the nets that it works on with its own wire estimate, not with the routes'
# parasitics: in R13 it left place4479/Y at 338.8 ps at SS, which this session's extraction and
# sign-off both read, against the 320 ps limit. Where eco_slew_limit is set (ps), each output pin
# over it on the extracted routes gets its cell sized up within its family and threshold flavour,
# a step at a time, until the pin is under the limit or the family has no larger size.
proc eco_larger_master {master} {
  global dont_use
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base size suffix vt]} {
    return ""
  }
  set terms [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_size 0
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      if {![regexp [format {^%sx([0-9]+)f?_ASAP7_75t_%s$} $base $vt] [$other getName] -> other_size]} continue
      if {$other_size <= $size || ($best ne "" && $other_size >= $best_size)} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $terms} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {$barred} continue
      set best $other
      set best_size $other_size
    }
  }
  return $best
}
set slew_upsized 0
set slew_left {}
if {$eco_slew_limit ne ""} {
  set over {}
  foreach pin [get_pins */Y] {
    if {[get_property $pin slew_max] > $eco_slew_limit} {
      lappend over $pin
    }
  }
  foreach pin $over {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend slew_left [format "%s %.1f ps (clock net, the clock stage's)" [get_full_name $pin] [get_property $pin slew_max]]
      continue
    }
    while {[get_property $pin slew_max] > $eco_slew_limit} {
      set larger [eco_larger_master [$inst getMaster]]
      if {$larger eq ""} {
        lappend slew_left [format "%s %.1f ps (%s has no larger size)" [get_full_name $pin] [get_property $pin slew_max] [[$inst getMaster] getName]]
        break
      }
      $inst swapMaster $larger
      incr slew_upsized
    }
  }
  puts "eco: [llength $over] output pins over $eco_slew_limit ps, $slew_upsized size steps, [llength $slew_left] left"
  foreach line $slew_left {
    puts "eco: slew left at $line"
  }
}

# A threshold twin keeps the layout apart from the implant layers (flow/vt_swap.tcl), so such a swap
# neither moves nor needs new wires. Any other new or changed cell is legalized, and its nets are
# routed again, as is every net that gained or lost a pin.
set vt_swapped 0
set rewired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend repaired $inst
  } elseif {[dict get $before $name] ne $master} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [dict get $before $name] -> old_base] &&
        [regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> new_base] && $old_base eq $new_base} {
      incr vt_swapped
    } else {
      lappend repaired $inst
    }
  }
  foreach iterm [$inst getITerms] {
    set key $name/[[$iterm getMTerm] getName]
    set net [eco_signal_net $iterm]
    set old_net [expr {[dict exists $connections $key] ? [dict get $connections $key] : ""}]
    if {$net ne $old_net} {
      foreach changed [list $net $old_net] {
        if {$changed ne ""} {
          dict set rewired $changed 1
        }
      }
    }
    dict unset connections $key
  }
}
# Pins left over belonged to removed cells.
dict for {key net} $connections {
  dict set rewired $net 1
}
puts "eco: repair swapped [expr {$vt_swapped}] cells to a threshold twin, [dict size $rewired] nets changed pins"
puts "eco: repair added or resized [llength $repaired] cells"

# Hold misses
# Each endpoint below the margin at the hold corner gets a chain of delay cells in front of its pin,
# as long as the setup slack at the slow corner covers the chain. A BUFx2 driving the next one
# takes about 11 ps at FF and 30 ps at SS (the hold buffers of run R07). The chain is placed next
# to the pin, so only the endpoint's own net is rerouted.
set delay_fast 11.0
set delay_slow 30.0
set dbu [$block getDbUnitsPerMicron]
set touched [dict keys $rewired]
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
# Path ends go stale once timing is updated, so the endpoints are read out first, and each one's
# hold path and setup slack again when its turn comes.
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
  if {$iterm eq "NULL" || $iterm eq ""} {
    lappend skipped "$name is no instance pin"
    continue
  }
  # A chain placed for an earlier endpoint may have mended this one too.
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    lappend skipped "$name has no hold path"
    continue
  }
  # The path goes stale at the next timing query, so its pins are read out at once.
  set slack [get_property $path slack]
  set path_pins [[$path path] pins]
  set setup [get_property $pin slack_max]
  if {$slack >= $eco_hold_margin} {
    puts [format "eco: %s now at %.1f ps of hold" $name $slack]
    continue
  }
  set needed [expr {int(ceil(($eco_hold_margin - $slack) / $delay_fast))}]
  # A chain must leave 20 ps of setup slack at the slow corner, or 5 ps where the endpoint misses
  # hold outright (R09: two operand registers at -0.8 and -0.4 ps with 48 and 34 ps of setup were
  # left by the 20 ps rule).
  set setup_floor [expr {$slack < 0 ? 5.0 : 20.0}]
  set chain_slow [expr {$needed * $delay_slow}]
  # Where the endpoint's own setup slack is too small, the chain goes before an earlier input pin
  # of its hold path whose worst setup slack through that pin covers it, the nearest such pin to
  # the endpoint. An operand register takes the late issue-port paths and the early rf_ paths
  # through one AND-OR mux (R13: 14 rf_ hold misses of -4.8 ps at most, whose registers had 3 to
  # 28 ps of setup); a chain on the rf_ input of the mux delays only the rf_ paths.
  set target ""
  if {$setup ne "" && $setup - $chain_slow >= $setup_floor} {
    set target $pin
  } else {
    foreach point [lreverse $path_pins] {
      if {[$point is_top_level_port] || ![$point is_load]} continue
      set point_iterm [sta::sta_to_db_pin $point]
      if {$point_iterm eq "NULL" || $point_iterm eq ""} continue
      set master [[$point_iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      set point_setup [get_property $point slack_max]
      if {$point_setup ne "" && $point_setup - $chain_slow >= $setup_floor} {
        set target $point
        puts [format "eco: %s hold %.1f ps, setup %s ps: chain before %s (setup %.1f ps)" $name $slack $setup [get_full_name $point] $point_setup]
        break
      }
    }
  }
  if {$target eq ""} {
    lappend skipped [format "%s hold %.1f ps, setup %s ps, no pin of its hold path with %.1f ps of setup" $name $slack $setup [expr {$chain_slow + $setup_floor}]]
    continue
  }
  set target_iterm [sta::sta_to_db_pin $target]
  set box [[$target_iterm getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set index 0} {$index < $needed} {incr index} {
    lappend touched [[$target_iterm getNet] getName]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $target] -location $location \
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
if {$inserted > 0 || [llength $rerouted] > 0 || [llength $repaired] > 0 || [dict size $rewired] > 0} {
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

  # Nets on the pins of the listed macros (eco_reroute_masters)
  # The detailed router takes a pin into a routing window wherever the net's kept wires end on it,
  # and stops with DRT-1231 when none of the pin's access points of this run lies in that window.
  # A macro pin's kept wire can end where this run's pin access has no point, so such nets are
  # routed again from their global routes, to the access points of this run.
  set macro_nets 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $eco_reroute_masters {
      if {[string match $pattern $master]} {
        set listed 1
      }
    }
    if {!$listed} continue
    foreach iterm [$inst getITerms] {
      set net [eco_signal_net $iterm]
      if {$net ne ""} {
        lappend touched $net
        incr macro_nets
      }
    }
  }
  puts "eco: $macro_nets pins of the listed macros ($eco_reroute_masters), their nets routed again"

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
  # Pins without access
  # The detailed router can stop with DRT-1231 (no access point) on a pin of a net that the ECO did
  # not touch, where the net's old wires block every access point (R11's top, with repair_timing:
  # operand[2045]_reg/SI after 45 minutes). The named pins' nets lose their wires too, and the
  # router runs again along the global routes, at most eco_access_retries times; any other error,
  # or a pin whose net has no wires left to remove, stops the stage. With eco_access_fallback
  # "all", the first DRT-1231 removes every signal wire instead, and the level is routed again
  # along its global routes once.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter $eco_end_iter -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= $eco_access_retries} {
      utl::error FLW 28 "eco: detailed routing stopped ($message) after $attempt retries"
    }
    if {$eco_access_fallback eq "all"} {
      # Every signal wire goes, clock nets' too, and the guides stay: the router then draws each
      # net to the access points of this run. A DRT-1231 after that is not met again.
      if {$attempt > 0} {
        utl::error FLW 28 "eco: detailed routing stopped ($message) with every signal wire removed"
      }
      set cleared 0
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "eco: no access point for [lmap {line name} $pins {set name}], the wires of all $cleared signal nets removed, routed again along the global routes"
      continue
    }
    if {$eco_access_fallback ne "nets"} {
      utl::error FLW 92 "eco: eco_access_fallback is $eco_access_fallback, not nets or all"
    }
    # On a macro's pin, the wires of every signal net on that macro go, since its other pins'
    # kept wires can stop the next attempt in the same way (R16: u_ldb.u_ram_3.u_macro's
    # rdata_out[11] and then rdata_out[12], an hour of routing apart).
    set cleared 0
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 29 "eco: no instance for the pin $name that DRT-1231 names"
      }
      if {[[$inst getMaster] isBlock]} {
        set iterms [$inst getITerms]
      } else {
        set iterms [list [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
      }
      set inst_cleared 0
      foreach iterm $iterms {
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
          incr inst_cleared
        }
      }
      puts "eco: no access point for $name, the wires of $inst_cleared nets on [$inst getName] removed"
    }
    if {$cleared == 0} {
      utl::error FLW 30 "eco: DRT-1231 on pins whose nets have no wires to remove: [lmap {line name} $pins {set name}]"
    }
  }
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
