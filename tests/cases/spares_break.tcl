lassign $argv source target
if {$target eq ""} {
  puts "usage: tclsh spares_break.tcl DEF COPY"
  exit 1
}
set file [open $source]
set text [read $file]
close $file

# Cuts three connections of the first spare cluster in the nets: one input of a NAND2 off its tie
# net, and the clock and the scan input of the flop.
if {![regexp {spare_(r\d+c\d+)_nand2_0 } $text -> cluster]} {
  puts "Error: $source holds no spare NAND2"
  exit 1
}
foreach pin [list "spare_${cluster}_nand2_0 A" "spare_${cluster}_flop CLK" "spare_${cluster}_flop SI"] {
  set cut "( $pin )"
  set at [string first $cut $text [string first "\nNETS " $text]]
  if {$at < 0} {
    puts "Error: no net holds $pin"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $cut] - 1}] ""]
  puts "cut $pin from its net"
}

set file [open $target w]
puts -nonewline $file $text
close $file
