# Routing track keepouts beside supply straps, for flow/route.tcl's and flow/layers.tcl's hooks
# The supply straps of the upper layers lie off the routing grid, so a track beside a strap can be
# free by the global router's count while a wire on it would break the layer's spacing to the wide
# strap; R23's routing violations at the top (M7.S.1 and V6.S) all lay on such tracks.
# Each track of a keepout layer whose wire (the layer's minimum width) would lie closer than the
# given spacing to a supply strap of that layer, or overlap its edge, gets a blockage of one wire's
# size. The caller removes the blockages (odb::dbObstruction_destroy) when they have served.
proc strap_track_keepouts {block keepout} {
  set obstructions {}
  set tech [ord::get_db_tech]
  foreach {layer_name spacing_um} $keepout {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 89 "keepouts: no layer $layer_name for the track keepouts"
    }
    set dbu [$block getDbUnitsPerMicron]
    set spacing [expr {round($spacing_um * $dbu)}]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin count pitch
    } else {
      lassign [$grid getGridPatternY 0] origin count pitch
    }
    set straps 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          if {$vertical} {
            set low [$box xMin]; set high [$box xMax]; set from [$box yMin]; set to [$box yMax]
          } else {
            set low [$box yMin]; set high [$box yMax]; set from [$box xMin]; set to [$box xMax]
          }
          incr straps
          # Tracks whose wire edge comes within the spacing of either strap edge, or crosses it
          set first [expr {max(0, int(ceil(double($low - $spacing - $half - $origin) / $pitch)))}]
          set last [expr {min($count - 1, int(floor(double($high + $spacing + $half - $origin) / $pitch)))}]
          for {set index $first} {$index <= $last} {incr index} {
            set track [expr {$origin + $index * $pitch}]
            if {$track - $half >= $low && $track + $half <= $high} continue
            if {$track + $half <= $low - $spacing || $track - $half >= $high + $spacing} continue
            if {$vertical} {
              lappend obstructions [odb::dbObstruction_create $block $layer [expr {$track - $half}] $from [expr {$track + $half}] $to]
            } else {
              lappend obstructions [odb::dbObstruction_create $block $layer $from [expr {$track - $half}] $to [expr {$track + $half}]]
            }
          }
        }
      }
    }
    if {$straps == 0} {
      utl::error FLW 90 "keepouts: no supply straps on $layer_name for the track keepouts"
    }
    puts "keepouts: $straps supply straps on $layer_name, [llength $obstructions] track blockages within $spacing_um um so far"
  }
  return $obstructions
}
