# MACRO PLACEMENT
# The macros are grouped by the unit that holds them: the group of four is the checkpoint
# store, the group of three the history buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict lappend groups [lindex [split [$inst getName] .] 0] $inst
}
set checkpoint {}
set history {}
dict for {unit insts} $groups {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  switch [llength $insts] {
    4 { set checkpoint $insts }
    3 { set history $insts }
    default { error "macro group $unit has [llength $insts] macros" }
  }
}
if {[llength $checkpoint] != 4 || [llength $history] != 3} {
  error "expected four checkpoint and three history macros"
}

set die [$block getDieArea]
set notch_x [expr {double([$die xMax]) / $dbu / 2}]
set notch_y [expr {double([$die yMax]) / $dbu / 2}]
set top [expr {double([$die yMax]) / $dbu - $::env(CORE_MARGIN)}]
set corner_x [expr {$notch_x - $::env(CORE_MARGIN)}]
set corner_y [expr {$notch_y - $::env(CORE_MARGIN)}]

set master [[lindex $checkpoint 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CHANNEL WIDTH
# Hold repair at the fast corner puts about five buffers on each input that logic drives, and
# they must fit in front of the pin edge at the placement density.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set inputs 0
foreach iterm [[lindex $checkpoint 0] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  incr inputs
}
set channel [expr {5 * $inputs * $buffer_area / $::env(PLACE_DENSITY) / $macro_height}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel [expr {ceil(($channel + $halo) / $site_width) * $site_width}]
puts [format "Macro channel: %d driven inputs, %.2f um in front of each pin edge" $inputs $channel]

# PLACEMENT GRID
# Every macro pin is an M4 bar on the west edge, which the router reaches only along an M4
# track. The macros therefore move on a grid common to the rows, the sites and the M4 and M5
# tracks, offset by half an M5 pitch: with an M5 track right over the pin column the router
# stacks vias on it that it can't space, and the pins must leave on M4 instead.
proc gcd {a b} {
  while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
proc track_step {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lindex [$grid getGridPattern$axis 0] 2
}
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set m4_step [track_step M4 Y]
set m5_step [track_step M5 X]
set y_grid [expr {double($row_step / [gcd $row_step $m4_step] * $m4_step) / $dbu}]
set x_grid [expr {double($site_step / [gcd $site_step $m5_step] * $m5_step) / $dbu}]
set x_offset 0
while {$x_offset % $m5_step != $m5_step / 2} { incr x_offset $site_step }
set x_offset [expr {double($x_offset) / $dbu}]

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc place_facing_west {inst x y channel} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - round($channel * $dbu)}] \
    [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft

  # The register file leaves a gap on M4 between its pin column and its obstruction, across
  # which its supply bars reach out to 24 nm from the pins. A via dropped into that gap can't
  # keep its spacing to the bars, so M5 is closed over the gap and pins are entered from the west.
  set master [$inst getMaster]
  set pins_east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] { set pins_east [expr {max($pins_east, [$shape xMax])}] }
    }
  }
  set obstruction_west [$master getWidth]
  foreach shape [$master getObstructions] {
    if {[[$shape getTechLayer] getName] eq "M4"} {
      set obstruction_west [expr {min($obstruction_west, [$shape xMin])}]
    }
  }
  set m5 [[[ord::get_db] getTech] findLayer M5]
  odb::dbObstruction_create [ord::get_db_block] $m5 [expr {[$box xMin] + $pins_east}] [$box yMin] \
    [expr {[$box xMin] + $obstruction_west}] [$box yMax]
}

# CHECKPOINT STORE
# Two columns of two against the notch's vertical inner edge, where the flush enters, with the
# pins on the west edge facing the logic. The gap between the rows lies at three quarters of the
# height, where the flush pins are.
set east_x [expr {[snap_down [expr {$corner_x - $macro_width - $x_offset}] $x_grid] + $x_offset}]
set west_x [expr {[snap_down [expr {$east_x - $channel - $macro_width - $x_offset}] $x_grid] + $x_offset}]
set low_y [snap_up $corner_y $y_grid]
set high_y [snap_down [expr {$top - $macro_height}] $y_grid]
foreach inst $checkpoint {x y} [list $west_x $low_y $west_x $high_y $east_x $low_y $east_x $high_y] {
  place_facing_west $inst $x $y $channel
}

# HISTORY BUFFER
# A row under the notch's horizontal inner edge, next to the elbow where retire enters, each
# macro with its own channel.
set x [expr {$corner_x + $channel}]
set y [snap_down [expr {$corner_y - $macro_height}] $y_grid]
foreach inst $history {
  place_facing_west $inst [expr {[snap_up [expr {$x - $x_offset}] $x_grid] + $x_offset}] $y $channel
  set x [expr {$x + $macro_width + $channel}]
}
