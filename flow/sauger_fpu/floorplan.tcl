# sauger_fpu outline and macros: two tile rows around the feeder spine

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tile and spine sizes
# Positions are multiples of 0.432 um, the common multiple of the M5 track pitch (0.048) and the
# site width (0.054), so that every tile's pins sit on the top's M5 tracks and rows stay on site.
set grid 0.432
set tile_master [[ord::get_db] findMaster sauger_tile]
if {$tile_master eq "NULL"} {
  error "floorplan: no LEF for sauger_tile"
}
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set column_pitch [expr {round(($tile_width + 4.0) / $grid) * $grid}]
set channel [expr {$column_pitch - $tile_width}]
set spine_height [expr {150 * $row_height}]
set margin_x [expr {5 * $grid}]
set margin_y [expr {8 * $row_height}]

set die_width [expr {2 * $margin_x + 3 * $column_pitch + $tile_width}]
set die_height [expr {2 * $margin_y + 2 * $tile_height + $spine_height}]
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, spine %.2f um" \
  $tile_width $tile_height $channel $spine_height]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}]]
if {$channel < 2.0 || $channel > 10.0} {
  error "floorplan: channel of $channel um is outside 2 to 10 um"
}

# Die and rows
# The core spans the tile rows exactly. Rows under the tiles, in the channels and in the margins
# are cut with the macros' halos when the taps go in, so only the spine keeps standard cells.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tiles
# Column c holds u_tile_c in the north row (MX, pins facing south) and u_tile_<4+c> in the south row.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin_x + $column * $column_pitch}]
  foreach name [list u_tile_$column u_tile_[expr {$column + 4}]] orient {MX R0} y [list $spine_top $margin_y] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sauger_tile"} {
      error "floorplan: no sauger_tile instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # The top's copy of the abstract has no M6 obstruction (tile_abstract.tcl), so M6 over the
    # tile is blocked here. M7 stays free for the wires that cross the tile.
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Load-data buffer macros
# Macro c (u_ldb.u_ram_c) stands in the east half of column c, centred in the spine, with its west
# pin edge facing the slice logic. Its static drop grows with its distance from the nearest bump of
# each rail, so it goes 12.5 um east of the VSS bump over that half, midway to the next VDD bump,
# or as far east as its 2 um halo allows. The halo is cut from the rows with the taps.
source flow/sauger_fpu/straps.tcl
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 4} {
  error "floorplan: expected four fakeregfile_64x64 instances, found [llength $memories]"
}
set memory_master [[ord::get_db] findMaster fakeregfile_64x64]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
# Its M4 pins are 0.096 um apart from 0.108 um up, so a y on the 0.048 um M4 pitch puts them on track.
set memory_y [expr {round(($spine_bottom + ($spine_height - $memory_height) / 2) / 0.048) * 0.048}]
set memory_centre_y [expr {$memory_y + $memory_height / 2}]
foreach name $memories {
  if {![regexp {u_ram_(\d)} $name -> column] || $column > 3} {
    error "floorplan: no column index in $name"
  }
  set west [expr {$margin_x + $column * $column_pitch}]
  set middle [expr {$west + $tile_width / 2}]
  set east [expr {$west + $tile_width - 2.0}]
  set bump_x {}
  foreach site [bump_sites] {
    lassign $site net x y
    if {$net eq "VSS" && $x > $middle && $x < $east && abs($y - $memory_centre_y) < 25.0} {
      set bump_x $x
    }
  }
  if {$bump_x eq ""} {
    error "floorplan: no VSS bump over the east half of column $column"
  }
  set x [expr {round(($bump_x + 12.5 - $memory_width / 2) / $grid) * $grid}]
  set x [expr {min($x, floor(($east - $memory_width) / $grid) * $grid)}]
  if {$x < $middle} {
    error "floorplan: $name at x $x um is west of the middle of column $column"
  }
  place_macro -macro_name $name -location [list $x $memory_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at x %.3f um, VSS bump at %.2f um" $name $x $bump_x]
}
