# Threshold swap on the routed database
# Cells of the slowest paths at the slow corner are swapped from their LVT or RVT flavour to the
# SLVT one. The kit's flavours of a cell share their layout apart from the implant layers (LVTN,
# SLVTN and the like in the cell LEFs), so the routes stay as they are and only fill and the GDS
# follow. Setup repair on the routed top had reached -69.8 ps from -83.1 ps before it stopped with
# RSZ-0074 (run R08), while its worst paths ran through LVT cells such as an AO222x2 of 162 ps.
#
# The caller sets:
#   vt_swap_target   slack in ps at the slow corner that every swapped path is taken towards
#   vt_swap_rounds   rounds at most; each swaps every eligible cell on every path under the target
#   vt_swap_paths    paths at most per round, the worst first, one per endpoint
#   vt_swap_share    SLVT share of the level's cells (taps aside) that the swaps stop at; the
#                    specification allows 35%
#   vt_swap_hold     hold slack in ps at the fast corner that a swap may not take an endpoint under;
#                    a swapped cell on such a path goes back to its flavour
#   vt_swap_tolerance  ps that the worst setup slack may lose while fewer endpoints fail
# and reads the parasitics first. Sequential cells, clock gates, tie cells and clock-net drivers
# are left alone. Swaps that cost more worst slack than the tolerance, or leave more endpoints
# failing, are all undone; the stage stops if that does not restore the starting slack or a
# swapped cell has no SLVT twin.

proc vt_slack_ps {path} {
  expr {1e12 * [$path slack]}
}

proc vt_fast_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return ""
  }
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL"} {
    utl::error FLW 70 "vt swap: $name has no SLVT twin"
  }
  return $fast
}

proc vt_eligible {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [string match ICG* $name] || [string match TIE* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# slack_max in ps; find_timing_paths takes it in the session's time unit. Until R10 it was given in
# seconds to a session in ps, so every bound acted as zero: R09 swapped only failing paths, and a
# level with no hold miss found no hold path at all (FLW-0071).
proc vt_paths {path_delay corner limit slack_max} {
  find_timing_paths -path_delay $path_delay -corner $corner -group_path_count $limit \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$slack_max * 1e-12}]] -sort_by_slack
}

proc vt_path_insts {path} {
  set insts {}
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq ""} continue
    dict set insts [$db_inst getName] $db_inst
  }
  dict values $insts
}

proc vt_share {} {
  set total 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  expr {double($fast) / max($total, 1)}
}

# Endpoints under zero slack
proc vt_failing {path_delay corner} {
  llength [vt_paths $path_delay $corner 100000 0]
}

proc vt_worst_ps {path_delay corner} {
  set paths [vt_paths $path_delay $corner 1 1e6]
  if {![llength $paths]} {
    utl::error FLW 71 "vt swap: no $path_delay path at $corner"
  }
  vt_slack_ps [lindex $paths 0]
}

proc vt_swap {} {
  global vt_swap_target vt_swap_rounds vt_swap_paths vt_swap_hold vt_swap_share vt_swap_tolerance
  set start_setup [vt_worst_ps max slow]
  set start_hold [vt_worst_ps min fast]
  set start_failing [vt_failing max slow]
  puts [format "vt swap: before, setup %.2f ps at slow, hold %.2f ps at fast" $start_setup $start_hold]
  set swapped [dict create]
  for {set round 0} {$round < $vt_swap_rounds} {incr round} {
    set paths [vt_paths max slow $vt_swap_paths $vt_swap_target]
    set count 0
    set share [vt_share]
    if {$share >= $vt_swap_share} {
      puts [format "vt swap: SLVT share %.1f%% reached the stop at %.1f%%" [expr {100 * $share}] [expr {100 * $vt_swap_share}]]
      break
    }
    foreach path $paths {
      foreach inst [vt_path_insts $path] {
        if {[dict exists $swapped [$inst getName]] || ![vt_eligible $inst]} continue
        set fast [vt_fast_master [$inst getMaster]]
        if {$fast eq ""} continue
        dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster $fast
        incr count
      }
    }
    set worst [vt_worst_ps max slow]
    puts [format "vt swap: round %d, %d paths under %.1f ps, %d cells swapped, setup %.2f ps" \
      $round [llength $paths] $vt_swap_target $count $worst]
    if {!$count || $worst >= $vt_swap_target} break
  }

  # Hold guard
  set reverted 0
  foreach path [vt_paths min fast 2000 $vt_swap_hold] {
    foreach inst [vt_path_insts $path] {
      if {![dict exists $swapped [$inst getName]]} continue
      $inst swapMaster [lindex [dict get $swapped [$inst getName]] 1]
      dict unset swapped [$inst getName]
      incr reverted
    }
  }
  set end_setup [vt_worst_ps max slow]
  set end_hold [vt_worst_ps min fast]
  set end_failing [vt_failing max slow]
  puts [format "vt swap: %d cells swapped to SLVT, %d put back for hold; setup %.2f -> %.2f ps, hold %.2f -> %.2f ps, setup endpoints under 0 %d -> %d; SLVT share %.1f%%" \
    [dict size $swapped] $reverted $start_setup $end_setup $start_hold $end_hold $start_failing $end_failing [expr {100 * [vt_share]}]]

  # A worst path that is SLVT throughout gains nothing, and the swapped cells' pin loads can
  # slow it by a fraction of a picosecond (R09: -66.30 -> -66.53 ps with 3,490 cells swapped).
  # The swaps stand if the worst slack moved by less than vt_swap_tolerance and fewer endpoints
  # fail; otherwise every swap is undone, and the level must then be back at its start.
  if {$end_setup < $start_setup - $vt_swap_tolerance || $end_failing > $start_failing} {
    foreach entry [dict values $swapped] {
      lassign $entry inst master
      $inst swapMaster $master
    }
    set undone_setup [vt_worst_ps max slow]
    puts [format "vt swap: no gain, all %d swaps undone; setup %.2f ps" [dict size $swapped] $undone_setup]
    if {abs($undone_setup - $start_setup) > 0.01} {
      utl::error FLW 72 "vt swap: undoing the swaps left setup at [format %.2f $undone_setup] ps, not [format %.2f $start_setup] ps"
    }
    return 0
  }
  return [dict size $swapped]
}

# Hold swap
# A threshold swap moves no wire, so a hold miss that the routed layout leaves can be mended by
# swapping cells of its hold path to a slower flavour: RVT, or LVT where the RVT twin is barred
# (dont_use). R17's sign-off read -0.08 ps at FF on rf_add0_b[117] to operand[1909]_reg, whose
# path ran through an LVT input buffer and three LVT AND-OR cells; the ECO's delay cells had been
# placed for a view about 8 ps kinder than the final layout's.
#
# The caller sets:
#   vt_hold_target       hold slack in ps at the fast corner that each endpoint is taken to
#   vt_hold_setup_floor  setup slack in ps at the slow corner that a swapped cell's output pin keeps
#   vt_hold_paths        endpoints at most
# Cells are tried in the order of their setup slack, the largest first, so that the input buffers
# of the early rf_ paths go before the AND-OR cells that the late issue paths share. A swap that
# takes the output pin under the floor, or the level's worst setup slack down, is undone at once.
proc vt_slow_master {master} {
  global dont_use
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavour]} {
    return ""
  }
  foreach slower [expr {$flavour eq "SL" ? {R L} : {R}}] {
    set candidate ${base}_ASAP7_75t_$slower
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $candidate]} {
        set barred 1
      }
    }
    if {$barred} continue
    set other [[ord::get_db] findMaster $candidate]
    if {$other ne "NULL"} {
      return $other
    }
  }
  return ""
}

proc vt_hold_swap {} {
  global vt_hold_target vt_hold_setup_floor vt_hold_paths
  set start_setup [vt_worst_ps max slow]
  set start_hold [vt_worst_ps min fast]
  set ends {}
  foreach path [vt_paths min fast $vt_hold_paths $vt_hold_target] {
    lappend ends [get_property $path endpoint]
  }
  set swaps 0
  set mended 0
  set left {}
  foreach pin $ends {
    set name [get_full_name $pin]
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} continue
    set slack [vt_slack_ps $path]
    if {$slack >= $vt_hold_target} continue
    set candidates {}
    foreach inst [vt_path_insts $path] {
      if {![vt_eligible $inst] || [vt_slow_master [$inst getMaster]] eq ""} continue
      set output [sta::find_pin [$inst getName]/Y]
      if {$output eq "NULL" || $output eq ""} continue
      set setup [get_property $output slack_max]
      if {$setup eq "INF" || $setup eq ""} continue
      lappend candidates [list $inst $output $setup]
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst output setup
      set master [$inst getMaster]
      $inst swapMaster [vt_slow_master $master]
      set new_setup [get_property $output slack_max]
      if {$new_setup < $vt_hold_setup_floor || [vt_worst_ps max slow] < $start_setup - 0.01} {
        $inst swapMaster $master
        continue
      }
      incr swaps
      puts [format "vt hold: %s %s -> %s, setup at its output %.1f -> %.1f ps" [$inst getName] [$master getName] \
        [[$inst getMaster] getName] $setup $new_setup]
      set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      set slack [vt_slack_ps $path]
      if {$slack >= $vt_hold_target} break
    }
    if {$slack >= $vt_hold_target} {
      incr mended
    } else {
      lappend left [format "%s %.2f ps" $name $slack]
    }
  }
  set end_setup [vt_worst_ps max slow]
  set end_hold [vt_worst_ps min fast]
  puts [format "vt hold: %d endpoints under %.1f ps at fast, %d cells swapped to a slower flavour, %d endpoints mended, %d left; hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" \
    [llength $ends] $vt_hold_target $swaps $mended [llength $left] $start_hold $end_hold $start_setup $end_setup]
  foreach line $left {
    puts "vt hold: left $line"
  }
  return $swaps
}
