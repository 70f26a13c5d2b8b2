# SPARE FLOPS ON CFG_CLK
# One scan flop on cfg_clk beside each of the SPARE_CFG_CLK_FLOPS clusters nearest the register
# port's logic. That logic has no place before the first global placement, so these flops are
# added after it, ahead of the scan stitching, which puts them into chain 7.

# The flow sources this inside a procedure, so what the procedure below reads is declared global.
global keep_outs row_pieces row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set width [$master getWidth]
set count $::env(SPARE_CFG_CLK_FLOPS)

# REGISTER PORT'S LOGIC
# The cells of u_regs, which hold every cfg_clk flop, and the cfg_* pins, each counted once.
set points {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach bterm [$block getBTerms] {
  if {![string match cfg_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set x_sum 0.0
set y_sum 0.0
foreach point $points {
  set x_sum [expr {$x_sum + [lindex $point 0]}]
  set y_sum [expr {$y_sum + [lindex $point 1]}]
}
set centre_x [expr {round($x_sum / [llength $points])}]
set centre_y [expr {round($y_sum / [llength $points])}]

# CLUSTERS BY DISTANCE
# A cluster's place is the box of its cells, and its tie net is spare_<cluster>_low.
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(r\d+c\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {![dict exists $boxes $cluster]} {
    dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lassign [dict get $boxes $cluster] left bottom right top
  dict set boxes $cluster [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
if {[dict size $boxes] < $count} { error "only [dict size $boxes] spare clusters for $count cfg_clk spare flops" }
set ranked {}
dict for {cluster box} $boxes {
  lassign $box left bottom right top
  set distance [expr {abs(($left + $right) / 2 - $centre_x) + abs(($bottom + $top) / 2 - $centre_y)}]
  lappend ranked [list $distance $cluster]
}
set chosen [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 $count-1] { lindex $entry 1 }]

# FREE SITES
# Fixed cells, macros with their halo, and placement blockages. The cells that global placement
# put here are still free to move, so detailed placement makes room for the new flops.
set halo [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc free_orient {left right y} {
  global keep_outs row_pieces row_height
  if {![dict exists $row_pieces $y]} { return "" }
  set orient ""
  foreach piece [dict get $row_pieces $y] {
    lassign $piece low high piece_orient
    if {$left >= $low && $right <= $high} { set orient $piece_orient }
  }
  if {$orient eq ""} { return "" }
  foreach box $keep_outs {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $box_left < $right && $y < $box_top && $box_bottom < $y + $row_height} { return "" }
  }
  return $orient
}

# PLACEMENT AND CONNECTIONS
# The flop takes the nearest free sites right or left of its cluster, in the cluster's two rows
# first and then in the rows above and below, within the clusters' own search radius. Its D hangs
# on the cluster's tie, its clock on cfg_clk and its scan enable on scan_en. Like the clk spare
# flops it is left free of dont_touch, which the tree builder refuses on a sink.
set clock_net [[$block findBTerm cfg_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set search [expr {round($::env(SPARE_PITCH) / 2 * $dbu)}]
foreach cluster $chosen {
  lassign [dict get $boxes $cluster] left bottom right top
  set place ""
  foreach y [list $bottom [expr {$bottom + $row_height}] [expr {$bottom - $row_height}] $top] {
    for {set step 0} {$step * $site_width <= $search && $place eq ""} {incr step} {
      foreach x [list [expr {$right + $step * $site_width}] [expr {$left - $width - $step * $site_width}]] {
        set orient [free_orient $x [expr {$x + $width}] $y]
        if {$orient ne ""} {
          set place [list $x $y $orient]
          break
        }
      }
    }
    if {$place ne ""} break
  }
  if {$place eq ""} { error "no free place for a cfg_clk spare flop beside cluster $cluster" }
  lassign $place x y orient

  set inst [odb::dbInst_create $block $master spare_${cluster}_cfg_flop]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend keep_outs [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  set tie_net [$block findNet spare_${cluster}_low]
  $tie_net setDoNotTouch 0
  [$inst findITerm D] connect $tie_net
  $tie_net setDoNotTouch 1
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_enable_net
  puts [format "Spare cells: cfg_clk flop beside %s at %.2f %.2f um, %.1f um from the register port's centre" \
    $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
}
global_connect
