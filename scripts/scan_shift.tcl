set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design prn_top

set block [ord::get_db_block]
set faults 0
proc fault {message} {
  global faults
  puts "Error: $message"
  incr faults
}

# CHAIN SINKS
# The scan inputs and scan output ports that a net reaches through buffers and inverters, each
# with the number of inverters on the way. A flop output also drives functional loads and
# output ports, which are passed over.
proc chain_sinks {net} {
  set sinks {}
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend sinks [list port [$bterm getName] $inversions] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend sinks [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          set output [$inst findITerm Y]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
          lappend next [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# TRACE
# Each chain from scan_in to scan_out. Every flop inverts, since SDFH drives only QN.
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set on_chain {}
set plusargs [list "+chains=8"]

for {set number 0} {$number < 8} {incr number} {
  set port [$block findBTerm "scan_in\[$number\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "chain $number: scan_in\[$number\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set inverters 0
  set ended 0
  set last ""
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fault "chain $number: net [$net getName] after $length flops reaches [llength $sinks] scan inputs or outputs"
      break
    }
    lassign [lindex $sinks 0] kind sink inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      if {$sink ne "scan_out\[$number\]"} { fault "chain $number ends on $sink" } else { set ended 1 }
      break
    }
    if {[dict exists $on_chain $sink]} {
      fault "chain $number: [$sink getName] is reached a second time"
      break
    }
    dict set on_chain $sink $number
    set last [$sink getName]
    incr length
    set net [[$sink findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $number: [$sink getName] has no QN net"
      break
    }
  }
  if {!$ended} continue

  set invert [expr {($length + $inverters) % 2}]
  puts [format "chain %d: %d flops, %d inverters, scan_out %s, last flop %s" $number $length $inverters \
    [expr {$invert ? "inverted" : "true"}] $last]
  if {$length == 0} { fault "chain $number holds no flop" }
  lappend plusargs "+length_$number=$length" "+invert_$number=$invert"
}

set missing [expr {[llength $flops] - [dict size $on_chain]}]
puts "[llength $flops] scan flops, $missing of them on no chain"
if {[llength $flops] == 0 || $missing > 0} { fault "every scan flop must be on one chain" }

if {$faults > 0} {
  puts "$faults faults in the scan chains"
  exit 1
}
set file [open $::env(CHAINS) w]
puts $file [join $plusargs \n]
close $file
