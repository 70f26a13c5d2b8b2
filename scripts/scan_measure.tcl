# Run in the router with PLACED_DEF (placed design) and ROUTED_V (routed netlist) in the
# environment. Exits 1 if a chain can't be traced in either.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
source [file join [file dirname [info script]] scan_order.tcl]

set faults 0
proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

foreach {name what} {PLACED_DEF "placed design" ROUTED_V "routed netlist"} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![file isfile $path]} { fault "no $what at '$path'" }
}
if {$faults > 0} {
  puts "$faults faults in the scan measure"
  exit 1
}

# CHAIN TRACE
# The scan inputs and scan outputs that a net reaches through buffers and inverters, each with
# the cells on the way. A flop's QN also drives functional loads, which are passed over.
proc link_sinks {net path} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend sinks [list port [$bterm getName] $path] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $path]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend sinks {*}[link_sinks [$output getNet] [concat $path [list $inst]]]
    }
  }
  return $sinks
}

# Each chain as a list of flops, and the cells of its links in link_cells($number)
proc trace_chains {design} {
  global link_cells
  set block [ord::get_db_block]
  set chains {}
  for {set number 0} {$number < 8} {incr number} {
    set flops {}
    set link_cells($number) {}
    set port [$block findBTerm "scan_in\[$number\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fault "chain $number of the $design: scan_in\[$number\] is missing or unconnected"
      dict set chains $number {}
      continue
    }
    set net [$port getNet]
    set seen {}
    while 1 {
      set sinks [link_sinks $net {}]
      if {[llength $sinks] != 1} {
        fault "chain $number of the $design: net [$net getName] after [llength $flops] flops reaches [llength $sinks] scan inputs or outputs"
        break
      }
      lassign [lindex $sinks 0] kind sink path
      lappend link_cells($number) $path
      if {$kind eq "port"} {
        if {$sink ne "scan_out\[$number\]"} { fault "chain $number of the $design ends on $sink" }
        break
      }
      if {[dict exists $seen $sink]} {
        fault "chain $number of the $design: [$sink getName] is reached a second time"
        break
      }
      dict set seen $sink 1
      lappend flops $sink
      set net [[$sink findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault "chain $number of the $design: [$sink getName] has no QN net"
        break
      }
    }
    if {[llength $flops] == 0} { fault "chain $number of the $design holds no flop" }
    dict set chains $number $flops
  }
  return $chains
}

# PLACED DESIGN
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
set placed [trace_chains "placed design"]
set wire {}
dict for {number flops} $placed {
  dict set wire $number [scan_wire $flops]
}
set domains {clk {0 1 2 3 4 5 6} cfg_clk {7}}
set snake {}
dict for {domain numbers} $domains {
  set flops [concat {*}[lmap number $numbers { dict get $placed $number }]]
  dict set snake $domain [snake_wire $flops $band [llength $numbers]]
}

# ROUTED NETLIST
# A cell that repair hung on a link for hold drives that link alone, and so does every cell
# after it up to the SI pin. Cells on a scan port's net are the port's own buffers.
odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog $::env(ROUTED_V)
link_design prn_top
set block [ord::get_db_block]
set routed [trace_chains "routed netlist"]

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc share {part whole} {
  expr {$whole > 0 ? [format "%.1f%%" [expr {100.0 * $part / $whole}]] : "-"}
}
proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / [$::block getDbUnitsPerMicron] ** 2}
}

set hold {}
set inverters 0
set port_cells 0
set shared 0
for {set number 0} {$number < 8} {incr number} {
  set count 0
  set cell_area 0.0
  set per_link($number) {}
  foreach path $link_cells($number) {
    set before $count
    set alone 1
    foreach cell [lreverse $path] {
      set output [[$cell findITerm Y] getNet]
      set input [[$cell findITerm A] getNet]
      if {[loads $output] != 1} { set alone 0 }
      if {[llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0} {
        incr port_cells
      } elseif {!$alone} {
        incr shared
      } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        incr count
        set cell_area [expr {$cell_area + [area $cell]}]
      } else {
        incr inverters
      }
    }
    lappend per_link($number) [expr {$count - $before}]
  }
  dict set hold $number [list $count $cell_area]
}

# LEAF BUFFERS
# The cell that drives a flop's clock pin in the routed netlist is its leaf of the tree. A link
# whose two flops share a leaf sees no skew, so repair seldom needs a hold buffer on it.
set leaf_links {}
for {set number 0} {$number < 8} {incr number} {
  set flops [dict get $routed $number]
  set leaves {}
  set untreed 0
  foreach flop $flops {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      incr untreed
      lappend leaves ""
    } else {
      lappend leaves [$driver getInst]
    }
  }
  if {$untreed > 0} {
    fault "chain $number of the routed netlist: $untreed flops hang on no leaf buffer of a clock tree"
  }
  # The path into the chain's flop i is the link from flop i - 1.
  set same 0
  set same_cells 0
  foreach first [lrange $leaves 0 end-1] second [lrange $leaves 1 end] cells [lrange $per_link($number) 1 end] {
    if {$first ne "" && $first eq $second} {
      incr same
      incr same_cells $cells
    }
  }
  dict set leaf_links $number [list [expr {max([llength $flops] - 1, 0)}] $same $same_cells]
}

# REPORT
puts [format "%-6s %-8s %6s %6s %14s %11s %14s %10s" chain clock placed routed "scan wire um" "hold cells" \
  "hold area um2" "same leaf"]
set total_wire 0.0
set total_hold 0
set total_area 0.0
dict for {domain numbers} $domains {
  foreach number $numbers {
    set flops [llength [dict get $placed $number]]
    set routed_flops [llength [dict get $routed $number]]
    lassign [dict get $hold $number] count cell_area
    lassign [dict get $leaf_links $number] links same
    puts [format "%-6d %-8s %6d %6d %14.1f %11d %14.3f %10s" $number $domain $flops $routed_flops \
      [dict get $wire $number] $count $cell_area [share $same $links]]
    if {$flops != $routed_flops} {
      fault "chain $number holds $flops flops in the placed design and $routed_flops in the routed netlist"
    }
    set total_wire [expr {$total_wire + [dict get $wire $number]}]
    incr total_hold $count
    set total_area [expr {$total_area + $cell_area}]
  }
}
set total_links [tcl::mathop::+ {*}[lmap {number counts} $leaf_links { lindex $counts 0 }]]
set total_same [tcl::mathop::+ {*}[lmap {number counts} $leaf_links { lindex $counts 1 }]]
puts [format "%-6s %-8s %6d %6d %14.1f %11d %14.3f %10s" total "" \
  [tcl::mathop::+ {*}[lmap {number flops} $placed { llength $flops }]] \
  [tcl::mathop::+ {*}[lmap {number flops} $routed { llength $flops }]] $total_wire $total_hold $total_area \
  [share $total_same $total_links]]

set sizes [lmap {number flops} $placed { llength $flops }]
foreach {extreme size} [list longest [tcl::mathfunc::max {*}$sizes] shortest [tcl::mathfunc::min {*}$sizes]] {
  set numbers [lmap {number flops} $placed { if {[llength $flops] != $size} continue; set number }]
  puts "$extreme chain: $size flops (chain[expr {[llength $numbers] > 1 ? "s" : ""}] [join $numbers ", "])"
}
dict for {domain numbers} $domains {
  set stitched [tcl::mathop::+ {*}[lmap number $numbers { dict get $wire $number }]]
  set reference [dict get $snake $domain]
  puts [format "scan wire of %s: %.1f um, %s the snake's %.1f um" $domain $stitched \
    [expr {$reference > 0 ? [format "%.3f x" [expr {$stitched / $reference}]] : "against"}] $reference]
}
dict for {domain numbers} $domains {
  set links [tcl::mathop::+ {*}[lmap number $numbers { lindex [dict get $leaf_links $number] 0 }]]
  set same [tcl::mathop::+ {*}[lmap number $numbers { lindex [dict get $leaf_links $number] 1 }]]
  set same_cells [tcl::mathop::+ {*}[lmap number $numbers { lindex [dict get $leaf_links $number] 2 }]]
  set cells [tcl::mathop::+ {*}[lmap number $numbers { lindex [dict get $hold $number] 0 }]]
  puts "links of $domain on one leaf buffer: $same of $links ([share $same $links]), with $same_cells of\
    the chains' $cells hold cells"
}
puts "other cells on the routed links: $inverters inverters driving a link alone, $port_cells port buffers, $shared shared with functional loads"

if {$faults > 0} {
  puts "$faults faults in the scan measure"
  exit 1
}
