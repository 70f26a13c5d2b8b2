# PIN PLACEMENT OF THE COMPACT DERIVATIVE
# Each interface keeps its edge and its pin order. pins.tcl places the clock, the flush and the
# retire pins by rule against the new notch. Every other pin takes the place that the pin placer
# chose for release 1.0 (flow/pins_release1.tcl), moved along its edge to the new L, then set on
# its layer's track and at least two tracks from its neighbour, in the same order. The west edge
# scales by the heights and the north edge by the stretch west of the clock that pins.tcl gives
# the register port. The south edge keeps release 1.0's steps between pins, so that its groups at
# the two-track minimum grow no longer, and the row moves west as a whole to where scaling by the
# widths would centre it.
set flow_dir [file dirname [info script]]
source $flow_dir/pins.tcl

set release1_width 136.836
set release1_height 162.540
set release1_north_end [expr {$release1_width / 2 - 6}]

# The flush pins sit in the middle of the gap between the checkpoint store's two rows. The rows
# are those of macro_place.tcl: the lower one on the first point of its grid above the notch's
# inner corner, the upper one on the last point that keeps it inside the core.
set db [ord::get_db]
set macro [$db findMaster fakeregfile_128x64]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
proc compact_gcd {a b} {
  while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
set row_step [$site getHeight]
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_step [lindex [$m4_grid getGridPatternY 0] 2]
set y_grid [expr {double($row_step / [compact_gcd $row_step $m4_step] * $m4_step) / $dbu}]
set low_y [expr {ceil(($notch_y - $margin) / $y_grid - 1e-6) * $y_grid}]
set high_y [expr {floor(($height - $margin - $macro_height) / $y_grid + 1e-6) * $y_grid}]
set gap_middle [expr {($low_y + $macro_height + $high_y) / 2}]
puts [format "Checkpoint rows: gap %.3f to %.3f um, flush pins centred at %.3f um" \
  [expr {$low_y + $macro_height}] $high_y $gap_middle]
set flush_need [expr {$pitch * ([llength $flush] + 1)}]
if {$high_y - $low_y - $macro_height < $flush_need} {
  error [format "the gap between the checkpoint rows is %.3f um, short of the %.3f um that the flush pins need" \
    [expr {$high_y - $low_y - $macro_height}] $flush_need]
}
set first [expr {$gap_middle - $pitch * ([llength $flush] - 1) / 2}]
foreach port $flush {
  set y [expr {$track_offset + $track_x * round(($first - $track_offset) / $track_x)}]
  place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - $notch_spacing - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set first [expr {$first + $pitch}]
}

# Release 1.0's pins, by edge
set scale [dict create \
  west [expr {$height / $release1_height}] \
  south 1.0 \
  north [expr {($notch_x - 6) / $release1_north_end}]]
set shift [dict create west 0.0 south 0.0 north 0.0]
set edges [dict create west {} south {} north {}]
set source [open $flow_dir/pins_release1.tcl]
foreach line [split [read $source] \n] {
  if {![string match "place_pin *" $line]} continue
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (M\d) -location \{([\d.]+) ([\d.]+)\} -pin_size \{([\d.]+) ([\d.]+)\}$} \
        $line -> name layer x y size_x size_y]} {
    error "unparsed line in pins_release1.tcl: $line"
  }
  if {$x < 0.1} {
    dict lappend edges west [list $name $layer $y $size_x $size_y]
  } elseif {$y < 0.1} {
    dict lappend edges south [list $name $layer $x $size_x $size_y]
  } elseif {$y > $release1_height - 0.1} {
    dict lappend edges north [list $name $layer $x $size_x $size_y]
  } else {
    error "pin $name of release 1.0 is on no edge that this L keeps"
  }
}
close $source

# SLOT WALLS OVER THE SOUTH EDGE
# The abstract cuts a slot from each retire pin to the notch edge, 0.096 um wider than the pin on
# each side. The top's router carries the slot walls, and the notch's vertical edge, down the
# south-east leg and flags a south pin whose side lies 0.024 or 0.048 um beside such a line, so
# those pins move east by a track until they clear it.
set slot_margin 0.096
set walls [list $notch_x]
foreach port [port_names rob_retire_*] {
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set retire_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  lappend walls [expr {$retire_x - 0.012 - $slot_margin}] [expr {$retire_x + 0.012 + $slot_margin}]
}
proc beside_wall {position walls} {
  foreach wall $walls {
    set gap [expr {max($wall - ($position + 0.012), ($position - 0.012) - $wall)}]
    if {$gap > 0.001 && $gap < 0.071} { return 1 }
  }
  return 0
}

set south_x [lmap pin [dict get $edges south] { lindex $pin 2 }]
set south_middle [expr {([tcl::mathfunc::min {*}$south_x] + [tcl::mathfunc::max {*}$south_x]) / 2}]
dict set shift south [expr {-$track_x * round((1 - $width / $release1_width) * $south_middle / $track_x)}]

set min_step [expr {2 * $track_x}]
dict for {edge pins} $edges {
  set factor [dict get $scale $edge]
  set offset [dict get $shift $edge]
  set last -1.0
  set placed 0
  set moved 0
  foreach pin [lsort -real -index 2 $pins] {
    lassign $pin name layer position size_x size_y
    set position [expr {$track_offset + $track_x * round(($position * $factor + $offset - $track_offset) / $track_x)}]
    if {$position < $last + $min_step - 1e-6} { set position [expr {$last + $min_step}] }
    if {$edge eq "south"} {
      if {[beside_wall $position $walls]} { incr moved }
      while {[beside_wall $position $walls]} { set position [expr {$position + $track_x}] }
    }
    set last $position
    switch $edge {
      west  { set location [list [expr {$size_x / 2}] $position] }
      south { set location [list $position [expr {$size_y / 2}]] }
      north { set location [list $position [expr {$height - $size_y / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
    incr placed
  }
  puts [format "Pins on the %s edge: %d, scaled by %.4f, moved by %.3f um, last at %.3f um, %d moved off slot walls" \
    $edge $placed $factor $offset $last $moved]
}
