# L OUTLINE
# The outline is frozen: a bounding box of 136.836 x 162.540 um less its north-east quarter
# (L_HALF_SITES and L_HALF_ROWS set it otherwise for a derivative). It was sized so that cells and macros fill 46 % of the L's core, with every flop counted at
# the size of its scan twin, which replaces it right after the floorplan. The utilization is
# still printed, and the floorplan check holds it to its target.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]
  if {$twin ne [$master getName]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN)

# Half the die is a whole number of sites and rows, so the notch corner lies exactly at the
# middle of the bounding box and every leg of the core starts on the row grid.
set half_sites [expr {[info exists ::env(L_HALF_SITES)] ? $::env(L_HALF_SITES) : 1267}]
set half_rows [expr {[info exists ::env(L_HALF_ROWS)] ? $::env(L_HALF_ROWS) : 301}]
set half_width [expr {$half_sites * $site_width}]
set half_height [expr {$half_rows * $row_height}]
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]
set die [list 0 0  $width 0  $width $half_height  $half_width $half_height  $half_width $height  0 $height]
set inner_x [expr {$half_width - $margin}]
set inner_y [expr {$half_height - $margin}]
set core [list $margin $margin  [expr {$width - $margin}] $margin  [expr {$width - $margin}] $inner_y \
          $inner_x $inner_y  $inner_x [expr {$height - $margin}]  $margin [expr {$height - $margin}]]
set core_area [expr {(2 * $half_width - 2 * $margin) * ($half_height - 2 * $margin) + ($half_width - 2 * $margin) * $half_height}]

puts [format "L outline: cells %.1f um2, macros %.1f um2, bounding box %.3f x %.3f um, core %.1f um2, utilization %.1f %%" \
  $cell_area $macro_area $width $height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
unset ::env(CORE_UTILIZATION)
