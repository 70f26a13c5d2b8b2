set target 40000
set tolerance 0.10
set slvt_limit 0.35

lassign $argv netlist
if {$netlist eq "" || ![file readable $netlist]} {
  puts "Error: no netlist to count ($netlist)"
  exit 1
}
set file [open $netlist]
set text [read $file]
close $file

# STATEMENTS
# Escaped names may hold any character, a semicolon too, so they are set aside before the
# netlist is cut into statements.
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {\\\S+} $text "escaped_name" text

set modules 0
set unparsed 0
set count {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  regsub {^endmodule\s*} $statement "" statement
  if {$statement eq ""} continue
  set word [lindex [regexp -inline {^\S+} $statement] 0]
  if {$word eq "module"} {
    incr modules
  } elseif {$word in {input output inout wire reg tri supply0 supply1 assign}} {
    continue
  } elseif {[regexp {^([A-Za-z_][\w$]*)\s+[A-Za-z_][\w$]*\s*\(.*\)$} $statement -> master]} {
    dict incr count $master
  } else {
    incr unparsed
    if {$unparsed <= 5} { puts "Error: unparsed statement: [string range $statement 0 80]" }
  }
}

# CLASSES
# Macros and the physical cells (fill, taps, decaps) are not counted as instances.
set cells 0
set slvt 0
set macros 0
set physical 0
set unknown 0
dict for {master number} $count {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    incr physical $number
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    incr cells $number
    if {$flavour eq "SL"} { incr slvt $number }
  } elseif {$master eq "fakeregfile_128x64"} {
    incr macros $number
  } else {
    incr unknown $number
    puts "Error: $number instances of $master, which is neither a cell of the kit nor a macro"
  }
}

# FIGURES
set low [expr {round($target * (1.0 - $tolerance))}]
set high [expr {round($target * (1.0 + $tolerance))}]
set misses 0
proc figure {name value target ok} {
  global misses
  puts [format "%-16s %-24s %-32s %s" $name $value $target [expr {$ok ? "pass" : "MISS"}]]
  if {!$ok} { incr misses }
}

puts "netlist $netlist: $macros macros and $physical physical cells left out"
figure "instances" $cells "$target +- 10% ($low to $high)" [expr {$cells >= $low && $cells <= $high}]
set share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
figure "SLVT share" [format "%.1f%% (%d)" [expr {100.0 * $share}] $slvt] "at most 35%" [expr {$share <= $slvt_limit}]
figure "netlist read" "$modules module, $unparsed unparsed" "one flat module, all parsed" \
  [expr {$modules == 1 && $unparsed == 0 && $unknown == 0 && $cells > 0}]

puts "$misses figures miss their targets"
if {$misses > 0} { exit 1 }
