# ROUTED BLOCK
read_db $::env(ODB)

# ABSTRACT
# Shapes are grown until they merge, rather than blocking whole layers, so the Pad layer and the
# gaps between the M9 strap pairs stay open over the L and the top can reach the supply pins
# from above.
write_abstract_lef $::env(LEF)

# NOTCH
# The abstract is the bounding box, since the technology has no overlap layer, and the notch
# comes out obstructed on every layer. The reorder buffer's pins face the notch and can only be
# reached from it, so it is cut out of every obstruction. The notch is the quarter between the
# L's inner corner and the corner of the bounding box that the outline leaves out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set inner $point
  }
}
set missing {}
foreach x [list [$die xMin] [$die xMax]] {
  foreach y [list [$die yMin] [$die yMax]] {
    if {[list $x $y] ni $outline} { set missing [list $x $y] }
  }
}
if {[llength $outline] != 6 || $inner eq "" || $missing eq ""} {
  error "the outline is not an L: $outline"
}
lassign $inner inner_x inner_y
lassign $missing missing_x missing_y
set notch [list [expr {double(min($inner_x, $missing_x)) / $dbu}] [expr {double(min($inner_y, $missing_y)) / $dbu}] \
  [expr {double(max($inner_x, $missing_x)) / $dbu}] [expr {double(max($inner_y, $missing_y)) / $dbu}]]

# The parts of a rectangle outside another one, as full-width bands below and above the hole and
# pieces beside it. The top's router reads the seams between obstruction rectangles as edges, and
# a seam that runs down a leg to the south edge flags the south pins 0.024 or 0.048 um beside it.
# Cut this way, the vertical seams stay within the hole's height.
proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$x2 <= $hx1 || $x1 >= $hx2 || $y2 <= $hy1 || $y1 >= $hy2} {
    return [list $rect]
  }
  set pieces {}
  if {$y1 < $hy1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$y2 > $hy2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set bottom [expr {max($y1, $hy1)}]
  set top [expr {min($y2, $hy2)}]
  if {$x1 < $hx1} { lappend pieces [list $x1 $bottom $hx1 $top] }
  if {$x2 > $hx2} { lappend pieces [list $hx2 $bottom $x2 $top] }
  return $pieces
}

set file [open $::env(LEF)]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "no obstructions in the abstract"
}
set shapes {}
set layers {}
foreach line [lrange $lines $start+1 $end-1] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    if {$layer ni $layers} { lappend layers $layer }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
    foreach piece [cut_rect [list $x1 $y1 $x2 $y2] $notch] {
      dict lappend shapes $layer $piece
    }
  } else {
    error "obstruction line not read: $line"
  }
}

# SIGNAL LAYERS CLOSED
# The grown shapes leave a third or more of the L open on some signal layers, and a top's
# router takes those gaps and breaks spacing beside the pins. M1 to M7 are closed over the
# whole L instead, so that the pins are reached from outside the block only.
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set legs [cut_rect $box $notch]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $layers} { lappend layers $layer }
  dict set shapes $layer $legs
}

# SLOTS IN FRONT OF THE NOTCH PINS
# The notch pins stop one wide-metal spacing short of the notch edge, so the closed layers would
# cover the last stretch of each pin's approach. A slot is cut from every such pin to the edge,
# on the pin's layer. The router takes the slot walls as wide metal, which must stand 0.072 um
# from the top's wire on the pin, and the margin is two track pitches, 0.024 um more than that.
set slot_margin 0.096
set slots 0
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
lassign $box west south east north
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      lassign [lmap value [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] {
        expr {double($value) / $dbu}
      }] x1 y1 x2 y2
      set to_edge [expr {min($x1 - $west, $east - $x2, $y1 - $south, $north - $y2)}]
      set slot {}
      if {$y1 >= $notch_y1 && $y2 <= $notch_y2} {
        if {$x2 <= $notch_x1 && $notch_x1 - $x2 < $to_edge} {
          set slot [list $x2 [expr {$y1 - $slot_margin}] $notch_x1 [expr {$y2 + $slot_margin}]]
        } elseif {$x1 >= $notch_x2 && $x1 - $notch_x2 < $to_edge} {
          set slot [list $notch_x2 [expr {$y1 - $slot_margin}] $x1 [expr {$y2 + $slot_margin}]]
        }
      } elseif {$x1 >= $notch_x1 && $x2 <= $notch_x2} {
        if {$y2 <= $notch_y1 && $notch_y1 - $y2 < $to_edge} {
          set slot [list [expr {$x1 - $slot_margin}] $y2 [expr {$x2 + $slot_margin}] $notch_y1]
        } elseif {$y1 >= $notch_y2 && $y1 - $notch_y2 < $to_edge} {
          set slot [list [expr {$x1 - $slot_margin}] $notch_y2 [expr {$x2 + $slot_margin}] $y1]
        }
      }
      if {$slot eq "" || ![dict exists $shapes $layer]} continue
      lassign [lmap value $slot { expr {round($value * $dbu)} }] slot_x1 slot_y1 slot_x2 slot_y2
      if {$slot_x1 >= $slot_x2 || $slot_y1 >= $slot_y2} continue
      dict set shapes $layer [concat {*}[lmap rect [dict get $shapes $layer] { cut_rect $rect $slot }]]
      incr slots
    }
  }
}

set obstructions {}
foreach layer $layers {
  if {![dict exists $shapes $layer]} continue
  lappend obstructions "    LAYER $layer ;"
  foreach rect [dict get $shapes $layer] {
    lappend obstructions [format "     RECT  %s ;" [join [lmap value $rect { format %.3f $value }]]]
  }
}
set file [open $::env(LEF) w]
puts -nonewline $file [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] "\n"]
close $file
puts [format "notch %.3f %.3f %.3f %.3f cut out of the obstructions on %d layers, M1 to M7 closed over the L, %d slots to notch pins" \
  {*}$notch [llength $layers] $slots]
