# SPARE CELL CLUSTERS
# One cluster at every point of a square grid over the L's core, offset half a pitch from the
# core's corner, and a second set, staggered by half a pitch, in the elbow where the map,
# scoreboard and free list sit. Cluster ids count rows and columns in half pitches from the
# core's corner, so the main grid has odd ids and the staggered set even ones.

# The flow sources this inside a procedure, so what the procedures below read is declared global.
global dbu masters lower_row upper_row core_x row_pieces row_ys row_height site_width keep_outs search_radius
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
# Logic in LVT for paths at 1 GHz, the hold buffer and the scan flop in RVT like the flops. A
# name ending in _0 or _1 is one of a pair.
set cluster_cells {
  flop    SDFHx1_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_L
  hold    HB1xp67_ASAP7_75t_R
  buf     BUFx4f_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L
  inv_1   INVx2_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  nand4   NAND4xp75_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nand3   NAND3x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  nor3    NOR3x1_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L
  oai22   OAI22x1_ASAP7_75t_L
}
set pitch $::env(SPARE_PITCH)
set search_radius [expr {$pitch / 2}]

set masters {}
set total_width 0
dict for {kind name} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare cell master $name is not in the libraries" }
  dict set masters $kind $master
  incr total_width [$master getWidth]
}

# Cells fill the lower row up to half the cluster's width, the rest go to the row above.
set lower_row {}
set upper_row {}
set width 0
dict for {kind master} $masters {
  if {$width < $total_width / 2} { lappend lower_row $kind } else { lappend upper_row $kind }
  incr width [$master getWidth]
}

# L OUTLINE
# The notch is the north-east quarter of the die, and the elbow the quadrant south-west of its
# inner corner.
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Rows by their lower edge; a row cut by a macro leaves several pieces at one height.
set row_height 0
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# KEEP-OUTS
# Taps and end caps, macros with their halo, and placement blockages, which include the channels
# in front of the macros' pin edges.
set keep_outs {}
set halo [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_is_free {x_low x_high y row_height} {
  global keep_outs row_pieces
  set orient ""
  foreach piece [dict get $row_pieces $y] {
    lassign $piece low high piece_orient
    if {$x_low >= $low && $x_high <= $high} { set orient $piece_orient }
  }
  if {$orient eq ""} { return "" }
  set y_high [expr {$y + $row_height}]
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x_low < $right && $left < $x_high && $y < $top && $bottom < $y_high} { return "" }
  }
  return $orient
}

proc row_width {kinds} {
  global masters
  set width 0
  foreach kind $kinds { incr width [[dict get $masters $kind] getWidth] }
  return $width
}

# The nearest place to a grid point where both rows of a cluster fit on free sites, searched
# outwards by rows and sites. Returns the lower row's y, the left edge and both orientations.
proc find_place {x y} {
  global row_ys row_height site_width search_radius dbu lower_row upper_row core_x
  set width [expr {max([row_width $lower_row], [row_width $upper_row])}]
  set radius [expr {round($search_radius * $dbu)}]
  set start_x [expr {$core_x + (($x - $width / 2 - $core_x) / $site_width) * $site_width}]
  set best ""
  set best_distance 0
  for {set index 0} {$index < [llength $row_ys] - 1} {incr index} {
    set y_low [lindex $row_ys $index]
    set row_distance [expr {abs($y_low + $row_height - $y)}]
    if {$row_distance > $radius} continue
    if {[lindex $row_ys $index+1] != $y_low + $row_height} continue
    for {set step 0} {$step * $site_width <= $radius} {incr step} {
      foreach left [lsort -unique [list [expr {$start_x - $step * $site_width}] [expr {$start_x + $step * $site_width}]]] {
        set distance [expr {$row_distance + abs($left + $width / 2 - $x)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set lower [span_is_free $left [expr {$left + [row_width $lower_row]}] $y_low $row_height]
        if {$lower eq ""} continue
        set upper [span_is_free $left [expr {$left + [row_width $upper_row]}] [expr {$y_low + $row_height}] $row_height]
        if {$upper eq ""} continue
        set best [list $y_low $left $lower $upper]
        set best_distance $distance
      }
    }
  }
  return $best
}

# CLUSTER POINTS
# Half-pitch lattice from the core's corner: odd row and column numbers for the main grid, even
# ones for the elbow's staggered set. No point lies in the notch.
set half [expr {round($pitch / 2 * $dbu)}]
set points {}
for {set row 1} {$core_y + $row * $half < [$core yMax]} {incr row} {
  for {set column 1} {$core_x + $column * $half < [$core xMax]} {incr column} {
    set x [expr {$core_x + $column * $half}]
    set y [expr {$core_y + $row * $half}]
    if {$x > $notch_x && $y > $notch_y} continue
    set main [expr {$row % 2 == 1 && $column % 2 == 1}]
    set elbow [expr {$row % 2 == 0 && $column % 2 == 0 && $x < $notch_x && $y < $notch_y}]
    if {$main || $elbow} { lappend points [list [format r%02dc%02d $row $column] $x $y] }
  }
}

# PLACEMENT AND CONNECTIONS
# Every input of the cluster's logic and the flop's data input hang on the cluster's tie cell,
# by a net named apart from the cell, since netlist readers refuse a wire and a cell of one name.
# Gates, tie cells and tie nets are dont_touch so that repair neither sizes nor removes them.
# The flop stays free, since the tree builder stops on a dont_touch sink; its clock is clk, its
# scan enable scan_en, and the chains are stitched next.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set placed 0
set skipped {}
foreach point $points {
  lassign $point cluster x y
  set place [find_place $x $y]
  if {$place eq ""} {
    lappend skipped $cluster
    continue
  }
  lassign $place y_low left lower_orient upper_orient

  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  foreach kinds [list $lower_row $upper_row] row_y [list $y_low [expr {$y_low + $row_height}]] \
      orient [list $lower_orient $upper_orient] {
    set cell_x $left
    foreach kind $kinds {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      set box [$inst getBBox]
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
      } elseif {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable_net
        continue
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr placed
}
global_connect

puts [format "Spare cells: %d clusters of %d cells, %.2f um wide in two rows" $placed [dict size $masters] \
  [expr {double(max([row_width $lower_row], [row_width $upper_row])) / $dbu}]]
if {[llength $skipped] > 0} {
  puts "Spare cells: no free place within [format %.1f $search_radius] um of [join $skipped {, }]"
}
