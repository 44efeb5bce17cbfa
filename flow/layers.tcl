# Wire ECO on the routed database: the setup paths' long wires routed again on the upper layers
# The timing ECO (flow/eco.tcl) sizes cells and adds delay cells, and leaves every other wire where
# the route stage put it. R17's worst paths at the top ran 79 um of a select net (net4784, 99 um
# across) on M2, whose resistance is about four times M6's, and its wire took 71.8 ps of the
# path's 1.51 ns; 284 nets on the paths under 10 ps had wires of 6 ps or more. Here each such net
# loses its wires and is routed again within the clock layers (M4 to M7 at the top): the global
# router gives a clock-type net without register clock pins the clock layers, so the selected nets
# are typed CLOCK for their global routes and SIGNAL again before the detailed router runs.
#
# The level sets in flow/LEVEL/layers_pre.tcl:
#   layers_slack  setup slack in ps at the slow corner under which an endpoint's path is read
#   layers_wire   wire delay in ps, driver output to load input, from which a net on such a path
#                 is routed again on the upper layers
#   layers_violations  1: the signal nets that the timing ECO's routing violations name
#                 (reports/6_eco_drc.rpt) lose their wires and are routed again too
#   layers_keepout     {layer spacing ...}: while those nets are routed, each routing track of the
#                 layer whose wire would stand closer than spacing (um) to a supply strap of that
#                 layer is blocked, and the blockages are removed after detailed routing
# Without layers_slack and layers_violations, or with no net selected, the database and its
# parasitics pass unchanged.
source flow/open.tcl
read_db $build/6_eco.odb
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set layers_slack ""
set layers_wire 6.0
set layers_end_iter 64
set layers_access_retries 3
set layers_violations 0
set layers_keepout {}
set layers_violations_fatal 1
hook layers_pre

# Parasitics first, as in flow/eco.tcl: the port budgets' reference register is picked when the
# SDC is read.
set spef $build/6_eco.spef
if {![file exists $spef]} {
  utl::error FLW 80 "layers: no parasitics $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set selected [dict create]
if {$layers_slack ne ""} {
  set paths [find_timing_paths -path_delay max -corner [lindex $corners 0] -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$layers_slack * 1e-12}]] -sort_by_slack]
  # Arrivals come in the session's time unit, as slack_max goes in.
  set wire_limit [sta::time_sta_ui [expr {$layers_wire * 1e-12}]]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        if {[get_property $previous_pin direction] eq "output" && [get_property $pin direction] eq "input" &&
            $arrival - $previous_arrival >= $wire_limit} {
          set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
          if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
            dict set selected [$net getName] $net
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  puts "layers: [llength $paths] endpoints under $layers_slack ps at [lindex $corners 0], [dict size $selected] nets with a wire of $layers_wire ps or more"
}

# Nets of the timing ECO's routing violations
# They keep their signal type: only the nets selected by timing are typed CLOCK below.
set violation_nets [dict create]
if {$layers_violations} {
  set report $build/reports/6_eco_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 87 "layers: $report is missing, so the nets of the ECO's violations are unknown"
  }
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 88 "layers: no net $name, named in $report"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $selected [$net getName]]} continue
      dict set violation_nets [$net getName] $net
    }
  }
  close $input
  puts "layers: [dict size $violation_nets] signal nets of the ECO's routing violations ($report)"
}

source flow/keepouts.tcl

# Global routes
# An incremental global route (-start_incremental, -end_incremental) in a session that reads the
# routed database routes no net whose wires were only removed: R19 ran so, the router's
# "rerouting 0 nets" left the 284 nets their old guides (net4784 came back with 86 um on M2), and
# the nets' new detailed routes took the worst slack from -53.8 to -60.1 ps. A plain global_route
# routes every net that has pins and no wires and leaves the others alone; in a probe on R17's ECO
# database it routed seven of these nets in 3 seconds, net4784 then 99 um on M6 and none below M4.
if {[dict size $selected] || [dict size $violation_nets]} {
  dict for {name net} $selected {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSigType CLOCK
  }
  dict for {name net} $violation_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set keepouts [strap_track_keepouts $block $layers_keepout]
  global_route -congestion_report_file $build/reports/6_layers_congestion.rpt -allow_congestion -verbose
  dict for {name net} $selected {
    $net setSigType SIGNAL
  }
  # Guides of the selected nets below the clock layers, pin access aside, would mean that the
  # global router gave them no upper-layer route. Guides at a pin span up to three routing cells.
  set lowest [[[ord::get_db_tech] findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
  set low 0
  dict for {name net} $selected {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] < $lowest && max([$box dx], [$box dy]) > 3 * [$block getGCellTileSize]} {
        incr low
        break
      }
    }
  }
  puts "layers: $low of [dict size $selected] nets keep a guide of more than three routing cells below [lindex [split $clock_layers -] 0]"
  if {[dict size $selected] && $low > [dict size $selected] / 4} {
    utl::error FLW 86 "layers: $low of [dict size $selected] selected nets kept guides below the clock layers; the global router did not move them up"
  }

  # Detailed routing, with the timing ECO's answer to DRT-1231: the named pins' nets lose their
  # wires and the router runs again along the global routes.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/6_layers_drc.rpt -droute_end_iter $layers_end_iter -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= $layers_access_retries} {
      utl::error FLW 81 "layers: detailed routing stopped ($message) after $attempt retries"
    }
    set cleared 0
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 82 "layers: no instance for the pin $name that DRT-1231 names"
      }
      set iterms [expr {[[$inst getMaster] isBlock] ? [$inst getITerms] : [list [$inst findITerm [string range $name [expr {$slash + 1}] end]]]}]
      foreach iterm $iterms {
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      puts "layers: no access point for $name, the wires of its nets removed"
    }
    if {$cleared == 0} {
      utl::error FLW 83 "layers: DRT-1231 on pins whose nets have no wires to remove"
    }
  }
  set violations [detailed_route_num_drvs]
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "layers: [llength $keepouts] track blockages removed"
  if {$violations > 0} {
    write_db $build/6_layers_unclean.odb
    if {$layers_violations_fatal} {
      utl::error FLW 84 "layers: routing left $violations violations, see $build/reports/6_layers_drc.rpt"
    }
    utl::warn FLW 91 "layers: routing left $violations violations, see $build/reports/6_layers_drc.rpt; the stage goes on as this level's settings allow"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 85 "layers: [llength $unrouted] signal nets have no wires, first [lrange $unrouted 0 4]"
  }
  global_connect
  write_db $build/6_layers.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_layers.spef
  foreach corner $corners {
    read_spef -corner $corner $build/6_layers.spef
  }
} else {
  puts "layers: no net selected, the database and its parasitics pass unchanged"
  write_db $build/6_layers.odb
  file copy -force $spef $build/6_layers.spef
}

report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 20 -format full_clock_expanded > $build/reports/6_layers_setup.rpt
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 20 -format full_clock_expanded > $build/reports/6_layers_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
