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

# The parts of a rectangle outside another one.
proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$x2 <= $hx1 || $x1 >= $hx2 || $y2 <= $hy1 || $y1 >= $hy2} {
    return [list $rect]
  }
  set pieces {}
  if {$x1 < $hx1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
  if {$x2 > $hx2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
  set left [expr {max($x1, $hx1)}]
  set right [expr {min($x2, $hx2)}]
  if {$y1 < $hy1} { lappend pieces [list $left $y1 $right $hy1] }
  if {$y2 > $hy2} { lappend pieces [list $left $hy2 $right $y2] }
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
puts [format "notch %.3f %.3f %.3f %.3f cut out of the obstructions on %d layers" {*}$notch [llength $layers]]
