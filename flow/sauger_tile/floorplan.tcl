# Tile outline
# The core takes the scan-mapped cells and their taps at the starting utilization, inside a 2:1
# die. The die height is a whole number of row pairs and the width a whole number of 0.432 um
# steps (8 sites, 9 M5 tracks), so that mirrored copies land on the top's rows and tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps depend on the outline, so the outline is sized three times with a trial tap insertion.
set height_step [expr {2 * $row_height}]
set width_step 0.432
set margin $core_margin
set tap_area 0.0
foreach pass {1 2 3} {
  set core_area [expr {($cell_area + $tap_area) / $core_utilization}]
  set b [expr {2.0 * $margin * ($aspect_ratio + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
  set die_height [expr {round($height / $height_step) * $height_step}]
  set core_width [expr {$core_area / ($die_height - 2 * $margin)}]
  set die_width [expr {round(($core_width + 2 * $margin) / $width_step) * $width_step}]
  set die [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]
  set core [lmap value [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] {format %.3f $value}]
  initialize_floorplan -die_area $die -core_area $core -site $site

  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  tapcell_ripup
}

set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
puts [format "outline: cells %.1f um2, taps %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $tap_area [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
  $die_width $die_height]
puts [format "outline: starting utilization %.2f%%, aspect %.3f" \
  [expr {100 * ($cell_area + $tap_area) / $core_area}] [expr {$die_width / $die_height}]]
