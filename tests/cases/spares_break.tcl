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

# Where the layout has spare flops on cfg_clk, the first of them is cut from its clock and its scan
# input is moved onto scan_in[0], the head of a clk chain.
if {[regexp {spare_(r\d+c\d+)_cfg_flop } $text -> cfg_cluster]} {
  set nets [string first "\nNETS " $text]
  set cut "( spare_${cfg_cluster}_cfg_flop CLK )"
  set at [string first $cut $text $nets]
  if {$at < 0} {
    puts "Error: no net holds spare_${cfg_cluster}_cfg_flop CLK"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $cut] - 1}] ""]
  puts "cut spare_${cfg_cluster}_cfg_flop CLK from its net"

  set cut "( spare_${cfg_cluster}_cfg_flop SI )"
  set at [string first $cut $text $nets]
  set head "( PIN scan_in\[0\] )"
  set to [string first $head $text $nets]
  if {$at < 0 || $to < 0} {
    puts "Error: no net holds spare_${cfg_cluster}_cfg_flop SI, or none scan_in\[0\]"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $cut] - 1}] ""]
  set to [string first $head $text $nets]
  set text [string replace $text $to [expr {$to + [string length $head] - 1}] "$head $cut"]
  puts "moved spare_${cfg_cluster}_cfg_flop SI onto scan_in\[0\]"
}

set file [open $target w]
puts -nonewline $file $text
close $file
