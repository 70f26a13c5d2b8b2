# Run in the router with DEF in the environment. Lists the spare cells of a layout and exits 1 if
# one is left floating, off its clock or out of its clock's scan chains.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Leakage is taken at TT, the corner of sign-off's power figures, with every constant in place.
foreach vt {LVT RVT SLVT} {
  foreach file {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Leakage of the whole block and of its macros, from the power groups total, sequential,
# combinational, clock, macro and pad.
set groups [sta::design_power $scene]
set block_leakage [lindex $groups 2]
set macro_leakage [lindex $groups 18]
set cell_leakage [expr {$block_leakage - $macro_leakage}]
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# REGIONS OF THE L
# The notch is the die's north-east quarter. The elbow is the quadrant south-west of its inner
# corner, where the legs meet.
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set regions {west_leg elbow south_leg}
set region_names {west_leg "west leg" elbow elbow south_leg "south leg"}

proc region {x y} {
  global notch_x notch_y
  if {$x < $notch_x && $y < $notch_y} { return elbow }
  if {$x < $notch_x} { return west_leg }
  if {$y < $notch_y} { return south_leg }
  return notch
}

# TRACING THROUGH BUFFERS
# Hold and repair buffers may sit on any net of a spare, so drivers and loads are followed
# through single-input buffers and inverters, and clocks also through clock gates.
proc is_passing {inst} {
  regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]
}

proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![is_passing $inst]} { return [list pin $driver] }
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set next [$pin getNet] }
    }
    set net $next
  }
  return {}
}

proc sinks_of {iterm} {
  set sinks {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_passing $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
        }
      } else {
        lappend sinks [list pin $load]
      }
    }
  }
  return $sinks
}

proc is_tie {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# CLOCKS AND CHAINS
# Each clock's own chains, as the stitching makes them. A spare_<cluster>_flop is on clk and a
# spare_<cluster>_cfg_flop on cfg_clk. A spare flop's link must come from one of its clock's
# scan_in ports or from a flop on the same clock. The scan shift check follows each chain whole.
set clock_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}}
set flop_clocks {flop clk cfg_flop cfg_clk}

# SPARES
# A spare is named spare_<cluster>_<kind>. A gate is unused while its output is open, and then
# every input must sit on a tie net; once a fix uses it, every input must be driven.
set spares {}
set clusters {}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(r\d+c\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
  set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
  lappend spares [list $inst $cluster [regsub {_\d$} $kind {}] $area $leakage]
  if {$kind eq "cfg_flop"} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list $x $y [$master getWidth] [$master getHeight]]
}
if {[llength $spares] == 0} {
  fault "the layout holds no spare cells"
}

set taken {}
foreach spare $spares {
  lassign $spare inst cluster kind
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![$inst isFixed]} {
    fault "$name is not fixed in place"
  }

  # Flops: on their clock, scan enable from scan_en, and linked into one of that clock's chains
  # on both sides.
  if {[string match SDFH* $master]} {
    set clock [dict get $flop_clocks $kind]
    if {[source_of [$inst findITerm CLK]] ne [list port $clock]} {
      fault "$name is not clocked by $clock"
    }
    if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
      fault "$name has no scan enable from scan_en"
    }
    set previous [source_of [$inst findITerm SI]]
    if {!([lindex $previous 0] eq "port" && [string match scan_in* [lindex $previous 1]]) \
        && !([lindex $previous 0] eq "pin" && [[[lindex $previous 1] getMTerm] getName] eq "QN")} {
      fault "$name is not in a scan chain: nothing shifts into SI"
    } elseif {[lindex $previous 0] eq "port"} {
      set chain [string trim [string range [lindex $previous 1] [string length scan_in] end] {[]}]
      if {$chain ni [dict get $clock_chains $clock]} {
        fault "$name is in chain $chain, not in a chain of $clock ([join [dict get $clock_chains $clock] {, }])"
      }
    } else {
      set before [[lindex $previous 1] getInst]
      set before_clock [source_of [$before findITerm CLK]]
      if {[lindex $before_clock 0] eq "port" && [lindex $before_clock 1] ne $clock} {
        fault "$name shifts from [$before getName], a flop on [lindex $before_clock 1]"
      }
    }
    set next 0
    foreach sink [sinks_of [$inst findITerm QN]] {
      lassign $sink type object
      if {$type eq "port" && [string match scan_out* $object]} { set next 1 }
      if {$type eq "pin" && [[$object getMTerm] getName] eq "SI"} { set next 1 }
    }
    if {!$next} {
      fault "$name is not in a scan chain: QN reaches no SI or scan_out"
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
      fault "$name has its D input floating"
    } elseif {![is_tie $data]} {
      dict set taken $name 1
    }
    continue
  }

  # Tie cells and gates
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {$kind eq "tie"} {
    if {[[lindex $outputs 0] getNet] eq "NULL"} {
      fault "$name ties nothing"
    }
    continue
  }
  set used 0
  foreach output $outputs {
    if {[$output getNet] ne "NULL" && [llength [sinks_of $output]] > 0} { set used 1 }
  }
  if {$used} { dict set taken $name 1 }
  foreach input $inputs {
    set net [$input getNet]
    set pin [[$input getMTerm] getName]
    if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
      fault "$name/$pin is floating"
    } elseif {!$used && ![is_tie $net]} {
      fault "$name/$pin is not tied, while its output is unused"
    }
  }
}

# COUNTS BY KIND AND REGION
# A cluster's place is the centre of its cells, and its cells count in the region of that centre.
set centres {}
set cluster_region {}
set cluster_count {}
dict for {cluster boxes} $clusters {
  set x_sum 0.0
  set y_sum 0.0
  foreach box $boxes {
    lassign $box x y width height
    set x_sum [expr {$x_sum + $x + $width / 2.0}]
    set y_sum [expr {$y_sum + $y + $height / 2.0}]
  }
  set x [expr {$x_sum / [llength $boxes]}]
  set y [expr {$y_sum / [llength $boxes]}]
  lappend centres [list $x $y]
  dict set cluster_region $cluster [region $x $y]
  dict incr cluster_count [region $x $y]
  dict incr cluster_count total
}

# LIST
puts [format "%-28s %-22s %9s %9s  %-8s %s" spare master "x (um)" "y (um)" clock region]
set counts {}
set used_counts {}
set spare_area 0.0
set spare_leakage 0.0
foreach spare [lsort -index 1 $spares] {
  lassign $spare inst cluster kind area leakage
  lassign [$inst getLocation] x y
  set region [dict get $cluster_region $cluster]
  dict incr counts [list $kind $region]
  dict incr counts [list $kind total]
  if {[dict exists $taken [$inst getName]]} {
    dict incr used_counts [list $kind $region]
    dict incr used_counts [list $kind total]
    dict incr used_counts [list all $region]
    dict incr used_counts [list all total]
  }
  set spare_area [expr {$spare_area + $area}]
  set spare_leakage [expr {$spare_leakage + $leakage}]
  set clock [expr {[dict exists $flop_clocks $kind] ? [dict get $flop_clocks $kind] : "-"}]
  puts [format "%-28s %-22s %9.3f %9.3f  %-8s %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
    $clock [dict get $region_names $region]]
}

puts ""
puts [format "%-10s %9s %9s %9s %9s" kind "west leg" elbow "south leg" total]
set kinds [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
foreach kind [concat $kinds clusters] {
  set row [list $kind]
  foreach region [concat $regions total] {
    if {$kind eq "clusters"} {
      lappend row [expr {[dict exists $cluster_count $region] ? [dict get $cluster_count $region] : 0}]
    } else {
      lappend row [expr {[dict exists $counts [list $kind $region]] ? [dict get $counts [list $kind $region]] : 0}]
    }
  }
  puts [format "%-10s %9d %9d %9d %9d" {*}$row]
}

# SPARE FLOPS BY CLOCK
# For each clock, its registers and spare flops, and the largest Manhattan distance from one of
# its registers to the nearest spare flop on the same clock.
set spare_flops {}
foreach spare $spares {
  lassign $spare inst cluster kind
  if {[dict exists $flop_clocks $kind]} { dict lappend spare_flops [dict get $flop_clocks $kind] $inst }
}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [source_of [$inst findITerm CLK]] type clock
  if {$type eq "port"} { dict lappend registers $clock $inst }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

puts ""
puts [format "%-10s %9s %11s %9s  %s" clock registers "spare flops" chains "largest distance to a spare flop"]
dict for {clock chains} $clock_chains {
  set flops [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : {}}]
  set clocked [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
  set farthest ""
  set farthest_distance -1
  set places [lmap flop $flops { centre $flop }]
  foreach register $clocked {
    lassign [centre $register] x y
    set nearest ""
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne "" && $nearest > $farthest_distance} {
      set farthest_distance $nearest
      set farthest $register
    }
  }
  set reach [expr {$farthest eq "" ? "none" : [format "%.1f um, from %s" [microns $farthest_distance] [string map {\\ {}} [$farthest getName]]]}]
  puts [format "%-10s %9d %11d %9s  %s" $clock [llength $clocked] [llength $flops] \
    [expr {[llength $chains] > 1 ? "[lindex $chains 0]-[lindex $chains end]" : $chains}] $reach]
}

# Spares that a fix has taken, and what is left of each kind
if {[dict size $taken] > 0} {
  puts ""
  puts [format "%-10s %9s %9s %9s %9s" taken "west leg" elbow "south leg" total]
  foreach kind [concat [lsort -unique [lmap key [dict keys $used_counts] { lindex $key 0 }]]] {
    set row [list $kind]
    foreach region [concat $regions total] {
      lappend row [expr {[dict exists $used_counts [list $kind $region]] ? [dict get $used_counts [list $kind $region]] : 0}]
    }
    puts [format "%-10s %9d %9d %9d %9d" {*}$row]
  }
  set row [list left]
  foreach region [concat $regions total] {
    set all 0
    foreach kind $kinds {
      if {$kind eq "tie"} continue
      if {[dict exists $counts [list $kind $region]]} { incr all [dict get $counts [list $kind $region]] }
    }
    set used [expr {[dict exists $used_counts [list all $region]] ? [dict get $used_counts [list all $region]] : 0}]
    lappend row [expr {$all - $used}]
  }
  puts [format "%-10s %9d %9d %9d %9d" {*}$row]
}

puts ""
if {$cells > 0} {
  puts [format "spare cells: %d of %d standard cells (%.2f%%), %.1f of %.1f um2 of cell area (%.2f%%)" \
    [llength $spares] $cells [expr {100.0 * [llength $spares] / $cells}] $spare_area $cell_area \
    [expr {100.0 * $spare_area / $cell_area}]]
  puts [format "spare leakage at TT: %.2f uW of %.2f uW in standard cells (%.2f%%), %.2f uW with the macros (%.2f%%)" \
    [expr {$spare_leakage * 1e6}] [expr {$cell_leakage * 1e6}] [expr {100.0 * $spare_leakage / $cell_leakage}] \
    [expr {($cell_leakage + $macro_leakage) * 1e6}] [expr {100.0 * $spare_leakage / ($cell_leakage + $macro_leakage)}]]
}

# REACH
# Every site of every row is a point where logic can stand. For each region, the largest
# Manhattan distance from such a point to the centre of the nearest cluster, on a 0.54 um grid.
# Clusters are tried in order of their distance from the row, which ends the search early.
set step [expr {round(0.54 * $dbu)}]
set reach {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set by_row [lsort -real -index 0 [lmap centre $centres { list [expr {abs([lindex $centre 1] - $y)}] [lindex $centre 0] }]]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set region [region $x $y]
    set nearest ""
    foreach entry $by_row {
      lassign $entry dy cx
      if {$nearest ne "" && $dy >= $nearest} break
      set distance [expr {$dy + abs($cx - $x)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} continue
    if {![dict exists $reach $region] || $nearest > [lindex [dict get $reach $region] 0]} {
      dict set reach $region [list $nearest $x $y]
    }
  }
}
foreach region $regions {
  if {![dict exists $reach $region]} continue
  lassign [dict get $reach $region] distance x y
  puts [format "largest distance to a cluster, %s: %.1f um, from (%.1f, %.1f)" [dict get $region_names $region] \
    [microns $distance] [microns $x] [microns $y]]
}
foreach region $regions {
  if {![dict exists $cluster_count $region]} {
    fault "no cluster stands in the [dict get $region_names $region]"
  }
}

puts "$faults faults in the spare cells"
if {$faults > 0} { exit 1 }
