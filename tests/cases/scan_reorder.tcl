# Run in the router with DEF and COPY in the environment. Restitches every clk chain of a placed
# design in the order of the design's instance list, as the stitching did before any flop was
# placed, and keeps each chain's flops and the placement.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# The scan input that a net reaches, through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} { return $inst }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $pin eq "A"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# INSTANCE-LIST ORDER
set rank {}
set index 0
foreach inst [$block getInsts] {
  dict set rank $inst [incr index]
}

for {set number 0} {$number < 7} {incr number} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 3} {
    puts "Error: chain $number of $::env(DEF) holds [llength $chain] flops"
    exit 1
  }

  # The last flop keeps its place, so scan_out stays on a reset flop. Each link net keeps its
  # driver and takes another flop's SI.
  set last [lindex $chain end]
  set inputs [lmap flop $chain { [$flop findITerm SI] getNet }]
  set keyed [lmap flop [lrange $chain 0 end-1] { list [dict get $rank $flop] $flop }]
  set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  lappend order $last

  set link_of {}
  foreach flop [lrange $chain 0 end-1] net [lrange $inputs 1 end] {
    dict set link_of $flop $net
  }
  set previous [lindex $inputs 0]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    if {$flop ne $last} { set previous [dict get $link_of $flop] }
  }
  puts "chain $number: [llength $chain] flops restitched in instance-list order"
}
write_def $::env(COPY)
