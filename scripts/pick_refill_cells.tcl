lassign $argv netlist
if {$netlist eq "" || ![file readable $netlist]} {
  puts "Error: no netlist to read ($netlist)"
  exit 1
}
set file [open $netlist]
set text [read $file]
close $file

# INSTANCES
# Escaped names lose their backslash and keep the space that ends them. A semicolon inside one
# would split its statement, so the netlist is refused then.
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
if {[regexp {\\\S*;} $text name]} {
  puts "Error: an escaped name holds a semicolon: $name"
  exit 1
}
regsub -all {\\(\S+)} $text {\1} text

set outputs {Y QN Q CON SN GCLK}
set master {}
set driver {}
set loads {}
set pins {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(?:endmodule\s+)?([A-Za-z_]\w*)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell inst body]} continue
  if {$cell in {module input output inout wire assign}} continue
  dict set master $inst $cell
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $inst $pin $net
    if {$pin in $outputs} {
      dict set driver $net $inst
    } else {
      dict lappend loads $net [list $inst $pin]
    }
  }
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|fakeregfile)} [dict get $::master $inst]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [dict get $::master $inst]
}

# Registers, ports and logic cells in the cone behind nets, up to registers and ports. Cells in
# seen are not entered again.
proc cone {nets {seen {}}} {
  set sources {}
  set cells {}
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![dict exists $::driver $net]} {
      dict set sources "port $net" 1
      continue
    }
    set inst [dict get $::driver $net]
    if {[is_register $inst]} {
      dict set sources $inst 1
      continue
    }
    dict set cells $inst 1
    dict for {pin input} [dict get $::pins $inst] {
      if {$pin ni $::outputs} { lappend queue $input }
    }
  }
  return [list [dict keys $sources] [dict keys $cells] $seen]
}

proc output_of {inst} {
  dict for {pin net} [dict get $::pins $inst] {
    if {$pin in $::outputs} { return $net }
  }
}

# Pins that a net reaches through repeaters.
proc fanout {net} {
  set count 0
  foreach load [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}] {
    lassign $load inst pin
    if {[is_repeater $inst]} {
      incr count [fanout [dict get $::pins $inst Y]]
    } else {
      incr count
    }
  }
  return $count
}

# Registers and clock gates that a cell's output reaches through logic.
proc reached {inst} {
  set ends {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    set net [output_of $cell]
    if {![dict exists $::loads $net]} continue
    foreach load [dict get $::loads $net] {
      lassign $load user pin
      if {[is_register $user]} {
        if {$pin ni {SI SE}} { dict set ends [regsub {\$.*} $user ""] 1 }
      } elseif {![dict exists $seen $user]} {
        dict set seen $user 1
        lappend queue $user
      }
    }
  }
  return [dict keys $ends]
}

# The pins that a net reaches through repeaters, sorted by the registers behind them.
proc sort_pins {net} {
  set classes {}
  foreach load [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}] {
    lassign $load inst pin
    if {[is_repeater $inst]} {
      foreach {class count} [sort_pins [output_of $inst]] { dict incr classes $class $count }
      continue
    }
    set ends [reached $inst]
    set bits [lsearch -all -regexp $ends {^u_free_list\.free\[}]
    if {[llength $ends] == 1 && [llength $bits] == 1} {
      dict incr classes "one free bit"
    } elseif {[llength $bits] > 1} {
      dict incr classes "every free bit"
    } elseif {[lsearch -regexp $ends {^u_free_list\.u_pick_gate}] >= 0} {
      dict incr classes "the pick's clock gate"
    } elseif {[llength [lsearch -all -regexp $ends {^u_free_list\.(stage|u_stage_gate)}]] == [llength $ends]} {
      dict incr classes staging
    } else {
      dict incr classes other
    }
  }
  return $classes
}

# FREE LIST
set registers [lsearch -all -inline -glob [dict keys $master] {u_free_list.*}]
set inputs {}
foreach register $registers {
  dict for {pin net} [dict get $pins $register] {
    if {$pin ni $outputs && $pin ne "CLK"} { lappend inputs $net }
  }
}
lassign [cone $inputs] sources logic
puts "cells: [dict size $master], free list registers and clock gates: [llength $registers],\
  logic in their cones: [llength $logic]"

# The pick's clock gate takes pick_load. The hold term is the input whose cone holds stage_count.
set gate [lsearch -inline -glob [dict keys $master] {u_free_list.u_pick_gate.*}]
set load_gate [dict get $driver [dict get $pins $gate ENA]]
puts "pick_load: $load_gate ([dict get $master $load_gate])"
dict for {pin net} [dict get $pins $load_gate] {
  if {$pin in $outputs} continue
  set source $net
  while {[dict exists $driver $source] && [is_repeater [dict get $driver $source]]} {
    set source [dict get $pins [dict get $driver $source] A]
  }
  if {[dict exists $driver $source]} {
    set inst [dict get $driver $source]
    puts "  $pin: from $inst ([dict get $master $inst]), which reaches [fanout $source] pins"
    if {[fanout $source] > 8} {
      puts "    [join [lmap {class count} [sort_pins $source] { format "%d into %s" $count $class }] {, }]"
    }
  }
  lassign [cone [list $net]] sources cells
  set names [lsort [lmap source $sources { regsub {\$.*} $source "" }]]
  if {[llength $names] > 4} { set names [concat [lrange $names 0 3] [list "[expr {[llength $names] - 4}] more"]] }
  puts "  $pin: [llength $cells] cells back to [join $names {, }]"
}

# RELEASE 2.2'S REFILL
# The cells that are functions of free_count and pick_count alone make the compare. The gates
# that take both the compare and the hold term make pick_take and pick_load.
set counts [lsearch -all -inline -regexp $registers {^u_free_list\.(free|pick)_count\[}]
set free_count [lsearch -all -inline -glob $counts {u_free_list.free_count*}]
if {[llength $free_count] == 0} {
  puts "free_count: none"
  exit 0
}
set compare {}
set queue [lmap flop $free_count { output_of $flop }]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net] || ![dict exists $loads $net]} continue
  dict set seen $net 1
  foreach load [dict get $loads $net] {
    lassign $load inst
    if {[is_register $inst] || $inst in $compare} continue
    lassign [cone [list [output_of $inst]]] sources
    if {[llength [lmap source $sources { if {$source in $counts} continue; set source }]] > 0} continue
    lappend compare $inst
    lappend queue [output_of $inst]
  }
}
foreach inst $compare {
  dict for {pin net} [dict get $pins $inst] {
    if {$pin in $outputs} continue
    set source [expr {[dict exists $driver $net] ? [dict get $driver $net] : ""}]
    if {$source ne "" && ![is_register $source] && $source ni $compare} { lappend compare $source }
  }
}
set kinds {}
foreach inst $compare { dict incr kinds [regsub {_ASAP7.*} [dict get $master $inst] ""] }
puts "free_count: [llength $free_count] flops ([dict get $master [lindex $free_count 0]]),\
  compare: [llength $compare] cells ([join [lmap {kind number} $kinds { format "%d %s" $number $kind }] {, }])"
foreach inst $compare {
  if {![is_repeater $inst]} continue
  set source [dict get $driver [dict get $pins $inst A]]
  set users [lmap load [dict get $loads [output_of $inst]] { dict get $master [lindex $load 0] }]
  puts "  [dict get $master $inst] on [regsub {\$.*} $source ""], into [join [lsort $users] {, }]"
}
foreach inst $compare {
  foreach load [dict get $loads [output_of $inst]] {
    lassign $load user
    if {$user in $compare || [is_register $user]} continue
    puts "  takes the compare: $user ([dict get $master $user]), which reaches [fanout [output_of $user]] pins"
    if {[fanout [output_of $user]] > 8} {
      puts "    [join [lmap {class count} [sort_pins [output_of $user]] { format "%d into %s" $count $class }] {, }]"
    }
  }
}
