lassign $argv source target
if {$source eq "" || $target eq "" || ![file readable $source]} {
  puts "usage: tclsh abstract_break.tcl ABSTRACT.lef COPY.lef"
  exit 1
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# FLUSH PIN MOVED INTO THE L
# 5 um west of the notch's vertical edge, onto the obstructions of the north-west leg.
set start [lsearch -regexp $lines {^\s*PIN\s+rob_flush_valid\s*$}]
set end [lsearch -regexp -start $start $lines {^\s*END\s+rob_flush_valid\s*$}]
if {$start < 0 || $end < 0} {
  error "no pin rob_flush_valid in $source"
}
set moved 0
for {set index $start} {$index < $end} {incr index} {
  if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} [lindex $lines $index] -> head x1 y1 x2 y2 tail]} {
    lset lines $index [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 - 5.0}] $y1 [expr {$x2 - 5.0}] $y2 $tail]
    incr moved
  }
}
if {!$moved} {
  error "pin rob_flush_valid has no shape"
}
puts "moved rob_flush_valid 5 um west"

# RETIRE SLOT CLOSED
# An M5 obstruction from the pin's outer end to the notch edge, 0.096 um wider than the pin on
# each side.
set size [lsearch -inline -regexp $lines {^\s*SIZE\s}]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
  error "no SIZE in $source"
}
set start [lsearch -regexp $lines {^\s*PIN\s+rob_retire_valid\s*$}]
set end [lsearch -regexp -start $start $lines {^\s*END\s+rob_retire_valid\s*$}]
if {$start < 0 || $end < 0} {
  error "no pin rob_retire_valid in $source"
}
set pin_rect [lsearch -inline -regexp [lrange $lines $start $end] {^\s*RECT\s}]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $pin_rect -> x1 y1 x2 y2]} {
  error "pin rob_retire_valid has no shape"
}
set slot [format "%.3f %.3f %.3f %.3f" [expr {$x1 - 0.096}] $y2 [expr {$x2 + 0.096}] [expr {$height / 2}]]
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set layer [lsearch -regexp -start $start $lines {^\s*LAYER\s+M5\s*;}]
if {$start < 0 || $layer < 0} {
  error "no M5 obstructions in $source"
}
set lines [linsert $lines $layer+1 "     RECT  $slot ;"]
puts "closed the slot of rob_retire_valid with ($slot) on M5"

# NOTCH FILLED
# The north-east quarter of SIZE is obstructed again on every layer that has obstructions.
set notch [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$width / 2}] [expr {$height / 2}] $width $height]
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -regexp -start $start $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
  error "no obstructions in $source"
}
set filled {}
set layers {}
foreach line [lrange $lines $start+1 $end-1] {
  lappend filled $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend filled $notch
    lappend layers $layer
  }
}
set lines [concat [lrange $lines 0 $start] $filled [lrange $lines $end end]]
puts "filled the notch on [llength $layers] layers"

set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
