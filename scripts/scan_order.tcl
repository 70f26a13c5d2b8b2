# SNAKE ORDER
# The stitching's order of one clock's flops: horizontal bands of BAND database units, west to
# east in even bands and east to west in odd ones. The floorplan check and the scan measure
# recompute it from the placement they read.
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# SCAN WIRE
# Manhattan length from each flop's SI pin to the next one's, in um.
proc scan_wire {flops} {
  set length 0
  set previous {}
  foreach flop $flops {
    lassign [[$flop findITerm SI] getAvgXY] found x y
    if {$previous ne {}} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double($length) / $dbu}
}

# The snake cut into COUNT chains of equal length, as the stitching cuts each clock's flops
proc snake_wire {flops band count} {
  set order [snake_order $flops $band]
  set length [expr {([llength $order] + $count - 1) / $count}]
  set total 0.0
  for {set first 0} {$first < [llength $order]} {incr first $length} {
    set total [expr {$total + [scan_wire [lrange $order $first [expr {$first + $length - 1}]]]}]
  }
  return $total
}

# STEPS BACK
# Links whose next flop lies below the band of the flop before it by more than TOLERANCE
# (database units). A chain stitched along the snake only climbs, band by band.
proc steps_back {flops band tolerance} {
  set steps 0
  set floor {}
  foreach flop $flops {
    set y [lindex [$flop getLocation] 1]
    if {$floor ne {} && $y < $floor - $tolerance} { incr steps }
    set floor [expr {$y / $band * $band}]
  }
  return $steps
}
