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

proc source_net {net} {
  while {[dict exists $::driver $net] && [is_repeater [dict get $::driver $net]]} {
    set net [dict get $::pins [dict get $::driver $net] A]
  }
  return $net
}

proc describe {net} {
  set inst [dict get $::driver $net]
  set text "$inst ([dict get $::master $inst]), which reaches [fanout $net] pins"
  if {[fanout $net] > 8} {
    append text ": " [join [lmap {class count} [sort_pins $net] { format "%d into %s" $count $class }] {, }]
  }
  return $text
}

proc cone_summary {net} {
  lassign [cone [list $net]] sources cells
  set names [lsort [lmap source $sources { regsub {\$.*} $source "" }]]
  if {[llength $names] > 4} { set names [concat [lrange $names 0 3] [list "[expr {[llength $names] - 4}] more"]] }
  return "[llength $cells] cells back to [join $names {, }]"
}

proc input_nets {inst} {
  set nets {}
  dict for {pin net} [dict get $::pins $inst] {
    if {$pin ni $::outputs} { lappend nets $net }
  }
  return $nets
}

# Whether the logic cone behind nets holds a register whose name matches pattern. The search
# stops at the first such register and at the nets in stop.
proc reads {nets pattern {stop {}}} {
  set seen $stop
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![dict exists $::driver $net]} continue
    dict set seen $net 1
    set inst [dict get $::driver $net]
    if {[is_register $inst]} {
      if {[regexp $pattern $inst]} { return 1 }
      continue
    }
    lappend queue {*}[input_nets $inst]
  }
  return 0
}

# The pins that a net reaches through repeaters, and the nets of its repeater tree.
proc tree_pins {net {nets_name ""}} {
  if {$nets_name ne ""} { upvar $nets_name nets }
  dict set nets $net 1
  set found {}
  foreach load [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}] {
    lassign $load inst pin
    if {[is_repeater $inst]} {
      lappend found {*}[tree_pins [output_of $inst] nets]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc kinds_of {insts} {
  set kinds {}
  foreach inst $insts { dict incr kinds [regsub {_ASAP7.*} [dict get $::master $inst] ""] }
  return [join [lmap {kind number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { format "%d %s" $number $kind }] {, }]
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

# PICK LOAD
# The pick's clock gate takes pick_load, an OR with ~rst_n. Its other input is the hold term in
# release 2.1, and pick_take in 2.2, which is told apart by pick_count in its cone.
set gate [lsearch -inline -glob [dict keys $master] {u_free_list.u_pick_gate.*}]
set load_gate [dict get $driver [dict get $pins $gate ENA]]
set take_net ""
foreach net [input_nets $load_gate] {
  set source [source_net $net]
  if {[dict exists $driver $source]} { set take_net $source }
}
if {$take_net eq ""} {
  puts "Error: the pick's clock gate takes no logic besides rst_n"
  exit 1
}
puts "pick_load: $load_gate ([dict get $master $load_gate])"

if {![reads [list $take_net] {^u_free_list\.pick_count\[}]} {
  puts "pick_take: none, the gate takes the hold term [describe $take_net]"
  set refill_gate ""
} else {
  set take_gate [dict get $driver $take_net]
  puts "pick_take: [describe $take_net]"
  set refill_net ""
  foreach net [input_nets $take_gate] {
    set source [source_net $net]
    if {[reads [list $source] {^u_free_list\.pick_count\[}]} {
      set refill_net $source
    } else {
      puts "  hold term: [describe $source]"
    }
  }
  set refill_gate [dict get $driver $refill_net]
  puts "  pick_refill: $refill_gate ([dict get $master $refill_gate])"
}

# PICK MERGE
# pick_refill takes pick_count[3] and pick_merge. pick_merge reaches the first stage, where each
# gate that takes it also takes pick bits through repeaters.
if {$refill_gate ne ""} {
  set merge_net ""
  foreach net [input_nets $refill_gate] {
    set source [source_net $net]
    if {[dict exists $driver $source] && ![regexp {^u_free_list\.pick_count\[} [dict get $driver $source]]} {
      set merge_net $source
    }
  }
  set merge_gate [dict get $driver $merge_net]
  puts "pick_merge: $merge_gate ([dict get $master $merge_gate]), which reaches [fanout $merge_net] pins"
  foreach net [input_nets $merge_gate] {
    set source [source_net $net]
    set from [expr {[dict exists $driver $source] ? [dict get $driver $source] : "port $source"}]
    if {[dict exists $master $from] && [is_register $from]} {
      puts "  from [regsub {\$.*} $from ""]"
    } else {
      puts "  from $from ([dict get $master $from]), [cone_summary $source]"
    }
  }
  set merge_gates {}
  set tags {}
  foreach load [tree_pins $merge_net] {
    lassign $load inst
    if {$inst eq $refill_gate} continue
    lappend merge_gates $inst
    foreach net [input_nets $inst] {
      set source [source_net $net]
      if {[dict exists $driver $source] && [regexp {^u_free_list\.pick\[(\d+)\]} [dict get $driver $source] -> tag]} {
        dict set tags $tag 1
      }
    }
  }
  puts "  [llength $merge_gates] gates in the first stage ([kinds_of $merge_gates]), which take the pick bits\
    of [dict size $tags] tags"
}

# FIRST PICK STAGE
set stage_inputs {}
foreach register [lsearch -all -inline -regexp $registers {^u_free_list\.pick(_count|_offset)?\[}] {
  lappend stage_inputs [dict get $pins $register D]
}
lassign [cone $stage_inputs] sources stage_logic
puts "first pick stage: [llength $stage_logic] cells in the cones of pick, pick_count and pick_offset"

# RETURN TERM
# Each tag's pins on the take term feed its free bit alone, about two a tag: the clear term, whose
# gate takes the free bit, and the return term, whose gate reads the pick bit. Synthesis shares
# these gates in other ways too, so the split is only counted. A gate that reads the pick bit and
# also the free vector reads it through picked, which only release 2.2's return term takes.
set tree {}
set pin_count 0
set tags {}
set clear 0
set return {}
set return_picked 0
foreach load [tree_pins $take_net tree] {
  lassign $load inst
  set ends [reached $inst]
  if {[llength $ends] != 1 || ![regexp {^u_free_list\.free\[(\d+)\]$} [lindex $ends 0] -> tag]} continue
  incr pin_count
  dict incr tags $tag
  set direct [lmap net [input_nets $inst] { source_net $net }]
  set direct [lmap net $direct { expr {[dict exists $driver $net] ? [dict get $driver $net] : ""} }]
  if {[lsearch -regexp $direct "^u_free_list\\.free\\\[$tag\\\]"] >= 0} {
    incr clear
  } elseif {[reads [input_nets $inst] "^u_free_list\\.pick\\\[$tag\\\]" $tree]} {
    lappend return $inst
    if {[reads [input_nets $inst] {^u_free_list\.free\[} $tree]} { incr return_picked }
  }
}
set spread {}
dict for {tag count} $tags { dict incr spread $count }
puts "take term into one free bit: $pin_count pins for [dict size $tags] tags\
  ([join [lmap {count number} [lsort -stride 2 -integer $spread] { format "%d with %d" $number $count }] {, }])"
puts "  $clear gates take the tag's free bit, [llength $return] read its pick bit ([kinds_of $return]),\
  $return_picked of these read the free vector"
