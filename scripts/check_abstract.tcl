lassign $argv lef_path def_path tech_path tracks_path
foreach path [list $lef_path $def_path $tech_path $tracks_path] {
  if {$path eq "" || ![file readable $path]} {
    puts "Error: cannot read '$path'; usage: tclsh check_abstract.tcl ABSTRACT.lef BLOCK.def TECH.lef TRACKS.tcl"
    exit 1
  }
}

set faults 0
proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

proc near {a b} {
  expr {abs($a - $b) < 0.0005}
}

# INTERFACES
# Edge and pin layer by port prefix. Clocks, resets, scan and the register port share the north
# edge west of the notch.
set interfaces {
  {^dec_           west             M4}
  {^(iq|wk)_       south            M5}
  {^rob_retire_    notch_horizontal M5}
  {^rob_flush_     notch_vertical   M4}
  {^(cfg|scan)_    north            M5}
  {^(clk|rst_n)$   north            M5}
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# NOTCH PIN SET-BACK
# A notch pin may stop up to one wide-metal spacing, plus the manufacturing grid, short of the
# notch edge if the obstructions leave a slot open from the pin to the edge on its layer,
# slot_margin wider than the pin on each side. No other part of the L may be open.
set notch_spacing 0.072
set slot_margin 0.096

# OUTLINE OF THE ROUTED BLOCK
set file [open $def_path]
set dbu ""
set outline {}
while {[gets $file line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
      lappend outline [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    break
  }
}
close $file
if {$dbu eq "" || [llength $outline] != 6} {
  puts "Error: $def_path has no L-shaped DIEAREA ([llength $outline] points)"
  exit 1
}
set xs [lsort -real -unique [lmap point $outline { lindex $point 0 }]]
set ys [lsort -real -unique [lmap point $outline { lindex $point 1 }]]
if {[llength $xs] != 3 || [llength $ys] != 3} {
  puts "Error: the DIEAREA of $def_path is not an L: $outline"
  exit 1
}
lassign $xs west inner_x east
lassign $ys south inner_y north
set corners [list [list $west $south] [list $east $south] [list $west $north] [list $east $north]]
set missing [lmap corner $corners {
  if {[lsearch -exact $outline $corner] >= 0} continue
  set corner
}]
if {$missing ne [list [list $east $north]]} {
  puts "Error: the missing corner of the L is $missing, not the north-east one"
  exit 1
}
set notch [list $inner_x $inner_y $east $north]
set legs [list [list $west $south $east $inner_y] [list $west $inner_y $inner_x $north]]
set l_area [expr {($east - $west) * ($inner_y - $south) + ($inner_x - $west) * ($north - $inner_y)}]

# LAYER WIDTHS AND TRACKS
set file [open $tech_path]
set layer ""
set widths {}
set grid ""
foreach line [split [read $file] "\n"] {
  regexp {^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;} $line -> grid
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
  if {$layer ne "" && ![dict exists $widths $layer] && [regexp {^\s*WIDTH\s+([\d.]+)\s*;} $line -> width]} {
    dict set widths $layer $width
  }
  if {[regexp {^END\s+(\S+)} $line]} { set layer "" }
}
close $file
set file [open $tracks_path]
set tracks {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*make_tracks\s+(M[45])\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
      $line -> layer x_offset x_pitch y_offset y_pitch]} {
    dict set tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
  }
}
close $file
foreach layer {M4 M5} {
  if {![dict exists $tracks $layer] || ![dict exists $widths $layer]} {
    puts "Error: no tracks or width for $layer in $tracks_path and $tech_path"
    exit 1
  }
}
if {$grid eq ""} {
  puts "Error: no MANUFACTURINGGRID in $tech_path"
  exit 1
}
set setback_limit [expr {$notch_spacing + $grid}]

# ABSTRACT
# Every line of the macro must be one that this reader knows, so that a file that reads wrongly
# cannot pass.
set file [open $lef_path]
set lines [split [read $file] "\n"]
close $file
set size ""
set pins {}
set obstructions {}
set section ""
set in_macro 0
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {!$in_macro} {
    if {[regexp {^MACRO\s+prn_top\s*$} $line]} { set in_macro 1 }
    continue
  }
  if {[regexp {^END\s+prn_top\s*$} $line]} {
    set in_macro 2
    break
  }
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set section pin
    dict set pins $pin {use "" shapes {}}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $section eq "pin"} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set rect [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    if {$section eq "pin"} {
      dict with pins $pin { lappend shapes [list $layer {*}$rect] }
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer $rect
    } else {
      fault "line $number: a shape outside a pin or the obstructions"
    }
  } elseif {[regexp {^\s*(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|DIRECTION|PORT|END)\M} $line]} {
  } else {
    fault "line $number is not read: [string range [string trim $line] 0 60]"
  }
}
if {$in_macro != 2} {
  puts "Error: $lef_path holds no complete macro prn_top"
  exit 1
}

# BOUNDARY
if {$size eq ""} {
  fault "the abstract has no SIZE"
} elseif {![near [lindex $size 0] [expr {$east - $west}]] || ![near [lindex $size 1] [expr {$north - $south}]]} {
  fault "SIZE [join $size { BY }] is not the bounding box of the L, [expr {$east - $west}] BY [expr {$north - $south}]"
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

# NOTHING OVER THE NOTCH
dict for {layer rects} $obstructions {
  set area 0.0
  foreach rect $rects {
    set area [expr {$area + [overlap $rect $notch]}]
  }
  if {$area > 0} {
    fault [format "obstructions on %s cover %.3f um2 of the notch" $layer $area]
  }
}

# PINS ON THEIR EDGES
# A signal pin touches its edge with its outer end, lies within that edge, is as wide as its layer
# allows and is centred on a track of the kit's grid. A notch pin may be set back behind an open
# slot instead.
proc on_track {centre offset pitch} {
  set steps [expr {($centre - $offset) / $pitch}]
  expr {abs($steps - round($steps)) < 0.001}
}
set counts {}
set supplies {}
set pin_shapes {}
set slots {}
set setbacks {}
dict for {pin data} $pins {
  set use [dict get $data use]
  set shapes [dict get $data shapes]
  if {$use in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} { fault "supply pin $pin has a shape on [lindex $shape 0], not M9" }
    }
    lappend supplies "$pin [llength $shapes]"
    continue
  }
  set edge ""
  foreach interface $interfaces {
    lassign $interface pattern edge_name layer_name
    if {[regexp $pattern $pin]} {
      set edge $edge_name
      set expected_layer $layer_name
      break
    }
  }
  if {$edge eq ""} {
    fault "pin $pin belongs to no interface"
    continue
  }
  if {[llength $shapes] != 1} {
    fault "pin $pin has [llength $shapes] shapes, not one"
    continue
  }
  dict incr counts $edge
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  dict lappend pin_shapes $layer [list $x1 $y1 $x2 $y2]
  set where [format "(%.3f %.3f) - (%.3f %.3f) on %s" $x1 $y1 $x2 $y2 $layer]
  switch -- $edge {
    west { set touches [near $x1 $west]; set within [expr {$y1 >= $south && $y2 <= $north}] }
    south { set touches [near $y1 $south]; set within [expr {$x1 >= $west && $x2 <= $east}] }
    north { set touches [near $y2 $north]; set within [expr {$x1 >= $west && $x2 <= $inner_x}] }
    notch_vertical {
      set setback [expr {$inner_x - $x2}]
      set window [list $x2 [expr {$y1 - $slot_margin}] $inner_x [expr {$y2 + $slot_margin}]]
      set within [expr {$y1 >= $inner_y && $y2 <= $north}]
    }
    notch_horizontal {
      set setback [expr {$inner_y - $y2}]
      set window [list [expr {$x1 - $slot_margin}] $y2 [expr {$x2 + $slot_margin}] $inner_y]
      set within [expr {$x1 >= $inner_x && $x2 <= $east}]
    }
  }
  if {$edge in {notch_vertical notch_horizontal}} {
    set touches [expr {$setback > -0.0005 && $setback < $setback_limit + 0.0005}]
    if {$touches && $setback >= 0.0005} {
      set closed 0.0
      if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
          set closed [expr {$closed + [overlap $rect $window]}]
        }
      }
      if {$closed > 1e-6} {
        fault [format "pin %s is set back %.3f um from the %s edge and obstructions on %s cover %.4f um2 of its slot" \
          $pin $setback [string map {_ { }} $edge] $layer $closed]
      }
      dict lappend slots $layer $window
      dict lappend setbacks [format %.3f $setback] $pin
    }
  }
  if {!$touches || !$within} {
    fault "pin $pin is not on the [string map {_ { }} $edge] edge: $where"
  }
  if {[overlap [list $x1 $y1 $x2 $y2] $notch] > 0} {
    fault "pin $pin lies over the notch: $where"
  }
  if {$layer ne $expected_layer} {
    fault "pin $pin is on $layer, not $expected_layer: $where"
    continue
  }
  lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
  if {$layer eq "M4"} {
    set across [expr {$y2 - $y1}]
    set centred [on_track [expr {($y1 + $y2) / 2}] $y_offset $y_pitch]
  } else {
    set across [expr {$x2 - $x1}]
    set centred [on_track [expr {($x1 + $x2) / 2}] $x_offset $x_pitch]
  }
  if {$across < [dict get $widths $layer] - 0.0005} {
    fault "pin $pin is [format %.3f $across] um wide, under the width of $layer: $where"
  }
  if {!$centred} {
    fault "pin $pin is off the $layer track grid: $where"
  }
}

foreach name {VDD VSS} {
  if {[lsearch -glob $supplies "$name *"] < 0} { fault "the abstract has no supply pin $name" }
}

# OBSTRUCTIONS OVER THE L
# A sweep across x adds up, layer by layer, the parts of the L that no obstruction and no pin
# covers. The top must find no such gap on a signal layer outside the slots of set-back notch
# pins.
proc inside {rect window} {
  lassign $rect x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  expr {$x1 > $wx1 - 0.0005 && $y1 > $wy1 - 0.0005 && $x2 < $wx2 + 0.0005 && $y2 < $wy2 + 0.0005}
}
proc gaps {rects legs} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  foreach leg $legs {
    lappend edges [lindex $leg 0] [lindex $leg 2]
  }
  set edges [lsort -real -unique $edges]
  set rects [lsort -real -index 0 $rects]
  set next 0
  set active {}
  set holes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    while {$next < [llength $rects] && [lindex $rects $next 0] <= $left} {
      lappend active [lindex $rects $next]
      incr next
    }
    set active [lmap rect $active { if {[lindex $rect 2] <= $left} continue; set rect }]
    set spans [lsort -real -index 0 [lmap rect $active { list [lindex $rect 1] [lindex $rect 3] }]]
    foreach leg $legs {
      lassign $leg lx1 ly1 lx2 ly2
      if {$left < $lx1 || $right > $lx2} continue
      set reach $ly1
      foreach span $spans {
        lassign $span low high
        if {$low > $reach && $low < $ly2} {
          lappend holes [list $left $reach $right [expr {min($low, $ly2)}]]
        }
        set reach [expr {max($reach, $high)}]
      }
      if {$reach < $ly2} {
        lappend holes [list $left $reach $right $ly2]
      }
    }
  }
  return $holes
}

foreach layer $signal_layers {
  set rects {}
  if {[dict exists $obstructions $layer]} { set rects [dict get $obstructions $layer] }
  if {[dict exists $pin_shapes $layer]} { lappend rects {*}[dict get $pin_shapes $layer] }
  if {![dict exists $obstructions $layer]} {
    fault "no obstruction on $layer"
    continue
  }
  set windows {}
  if {[dict exists $slots $layer]} { set windows [dict get $slots $layer] }
  set area 0.0
  set slot_area 0.0
  set open {}
  set largest {0 {}}
  foreach hole [gaps $rects $legs] {
    lassign $hole x1 y1 x2 y2
    set size [expr {($x2 - $x1) * ($y2 - $y1)}]
    set area [expr {$area + $size}]
    set in_slot 0
    foreach window $windows {
      if {[inside $hole $window]} {
        set in_slot 1
        break
      }
    }
    if {$in_slot} {
      set slot_area [expr {$slot_area + $size}]
      continue
    }
    lappend open $hole
    if {$size > [lindex $largest 0]} { set largest [list $size $hole] }
  }
  set covered [expr {100.0 * (1 - $area / $l_area)}]
  puts [format "%s: %d obstructions, %.4f %% of the L covered, %d pin slots of %.4f um2, %d other gaps" $layer \
    [llength [dict get $obstructions $layer]] $covered [llength $windows] $slot_area [llength $open]]
  if {[llength $open]} {
    fault [format "%s leaves %.4f um2 of the L open outside the pin slots in %d gaps, the largest (%.3f %.3f) - (%.3f %.3f)" \
      $layer [expr {$area - $slot_area}] [llength $open] {*}[lindex $largest 1]]
  }
}

# VERDICT
puts [format "L %.3f x %.3f um, notch (%.3f %.3f) - (%.3f %.3f)" [expr {$east - $west}] [expr {$north - $south}] {*}$notch]
puts "signal pins: [join [lmap {edge count} $counts { format "%s %d" [string map {_ { }} $edge] $count }] {, }]"
puts "supply pins, with their M9 shapes: [join $supplies {, }]"
set setback_report [lmap {setback names} $setbacks { format "%d at %s um" [llength $names] $setback }]
puts "notch pins set back behind open slots: [expr {[llength $setback_report] ? [join $setback_report {, }] : {none}}]"
if {$faults > 0} {
  puts "$faults faults in the abstract"
  exit 1
}
puts "abstract follows the L: no obstruction over the notch, every pin on its edge or behind its slot, M1 to M7 closed elsewhere"
