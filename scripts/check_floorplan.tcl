# openroad -exit scripts/check_floorplan.tcl, with DEF (placed design) and CONFIG (flow settings files)
# in the environment. Prints each figure against its target and exits 1 if any misses.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# A later settings file overrides an earlier one.
set settings {}
foreach file $::env(CONFIG) {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set misses 0
proc figure {name value target ok} {
  global misses
  puts [format "%-34s %-22s %-26s %s" $name $value $target [expr {$ok ? "pass" : "MISS"}]]
  if {!$ok} { incr misses }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [um [$point getX]] [um [$point getY]]]
}
set corners [lsort -unique $corners]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set expected [lsort -unique [list {0.0 0.0} [list $width 0.0] [list $width $notch_y] \
  [list $notch_x $notch_y] [list $notch_x $height] [list 0.0 $height]]]
set is_l [expr {[llength $corners] == 6}]
foreach corner $corners want $expected {
  if {!$is_l} break
  if {abs([lindex $corner 0] - [lindex $want 0]) > 0.001 || abs([lindex $corner 1] - [lindex $want 1]) > 0.001} {
    set is_l 0
  }
}
figure "outline" [format "%.1f x %.1f um" $width $height] "L, north-east quarter out" $is_l
figure "bounding box shape" [format "%.3f" [expr {$height / $width}]] "taller than wide" [expr {$height > $width}]

# UTILIZATION ON THE L
set margin [dict get $settings CORE_MARGIN]
set core_area [expr {(2 * $notch_x - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * $notch_y}]
set cell_area 0.0
set macros {}
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[regexp {^SDF} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $name]} {
    lappend others $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set target [dict get $settings CORE_UTILIZATION]

# The start is the synthesized netlist with every flop at the size of its scan twin, as the
# floorplan counts it.
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : ""}]
if {[file isfile $netlist]} {
  set start_area 0.0
  set file [open $netlist]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} continue
    set cell [regsub {^DFFHQN(x[0-9])} $cell {SDFH\1}]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} continue
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $file
  set start [expr {100.0 * $start_area / $core_area}]
  figure "utilization on the L at the start" [format "%.1f %%" $start] "$target +- 0.5 %" \
    [expr {abs($start - $target) <= 0.5}]
} else {
  figure "utilization on the L at the start" "no synthesized netlist" "$target +- 0.5 %" 0
}

# Taps, port buffers and repair add up to ten points to the starting figure.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure "utilization on the L, placed" [format "%.1f %%" $utilization] "$target to [expr {$target + 10}] %" \
  [expr {$utilization >= $target - 0.5 && $utilization <= $target + 10}]
figure "core area of the L" [format "%.0f um2" $core_area] "" 1

# MACROS
# R0 puts the pins on the west edge and MY on the east edge; the logic must lie in front.
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set checkpoint 0
set history 0
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [$inst getName]
  figure "orientation $name" $orient "R0 or MY" [expr {$orient in {R0 MY}}]

  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$y0 >= $notch_y - $margin - 0.01} {
    incr checkpoint
    set place_ok [expr {$x1 <= $notch_x && $x1 >= $notch_x - $margin - 2 * ($x1 - $x0) - 20}]
    figure "north-west leg $name" [format "x %.1f-%.1f" $x0 $x1] "against the notch edge" $place_ok
  } elseif {$y1 <= $notch_y - $margin + 0.01 && $x0 >= $notch_x - $margin} {
    incr history
    set place_ok [expr {$y1 >= $notch_y - $margin - $halo_y - 1}]
    figure "south-east leg $name" [format "top at %.1f" $y1] "under the notch edge" $place_ok
  }

  # The channel in front of the pins: a soft blockage as tall as the macro, free of macros.
  set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set channel 0.0
  foreach area $soft {
    if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && ([$area xMax] == $pin_edge || [$area xMin] == $pin_edge)} {
      set channel [um [$area getDX]]
    }
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    incr inputs
  }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set need [expr {5 * $inputs * [um [$buffer getWidth]] * [um [$buffer getHeight]] \
    / [dict get $settings PLACE_DENSITY] / ($y1 - $y0)}]
  set clear 1
  foreach other $macros {
    set next [$other getBBox]
    if {$other eq $inst} continue
    set front_x0 [expr {$orient eq "R0" ? $pin_edge - round($need * $dbu) : $pin_edge}]
    set front_x1 [expr {$orient eq "R0" ? $pin_edge : $pin_edge + round($need * $dbu)}]
    if {[$next xMin] < $front_x1 && [$next xMax] > $front_x0 && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
      set clear 0
    }
  }
  figure "pin channel $name" [format "%.2f um" $channel] [format ">= %.2f um, no macro" $need] \
    [expr {$channel >= $need && $clear}]

  # Keep-out: no standard cell inside the halo around the macro but buffers in the channel.
  set intruders 0
  set x_lo [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x_hi [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y_lo [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y_hi [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x_hi && [$cell_box xMax] > $x_lo && [$cell_box yMin] < $y_hi && [$cell_box yMax] > $y_lo} {
      incr intruders
    }
  }
  figure "halo $name" "$intruders cells" "0 within $halo_x x $halo_y um" [expr {$intruders == 0}]
}
set overlaps 0
foreach inst $macros {
  foreach other $macros {
    set a [$inst getBBox]
    set b [$other getBBox]
    if {$inst ne $other && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
figure "macro overlaps" [expr {$overlaps / 2}] 0 [expr {$overlaps == 0}]
figure "checkpoint macros" $checkpoint "4 in the north-west leg" [expr {$checkpoint == 4}]
figure "history macros" $history "3 in the south-east leg" [expr {$history == 3}]

# PIN EDGES
proc edge_of {bterm} {
  global notch_x notch_y width height dbu
  if {[llength [$bterm getBPins]] == 0} { return unplaced }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 0.5} { return west }
  if {$y < 0.5} { return south }
  if {$y > $height - 0.5 && $x < $notch_x} { return north }
  if {abs($x - $notch_x) < 0.5 && $y > $notch_y} { return notch_vertical }
  if {abs($y - $notch_y) < 0.5 && $x > $notch_x} { return notch_horizontal }
  return elsewhere
}
set sides {dec_* west iq_* south wk_* south rob_retire_* notch_horizontal rob_flush_* notch_vertical
           cfg_* north scan_* north clk north rst_n north}
dict for {pattern side} $sides {
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr total
    if {[llength [$bterm getBPins]] == 0 || [edge_of $bterm] ne $side} { lappend wrong [$bterm getName] }
  }
  figure "pins $pattern" "[expr {$total - [llength $wrong]}] of $total" "on the $side edge" \
    [expr {$total > 0 && [llength $wrong] == 0}]
}
set clock [$block findBTerm clk]
set clock_gap $notch_x
if {$clock ne "NULL" && [edge_of $clock] eq "north"} {
  set clock_box [[lindex [$clock getBPins] 0] getBBox]
  set clock_gap [expr {$notch_x - [um [$clock_box xMax]]}]
}
figure "clk from the elbow" [format "%.1f um" $clock_gap] "<= 10 um on the north edge" [expr {$clock_gap <= 10}]

# LAYERS
set top [[[$block getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
figure "top signal layer" [dict get $settings MAX_ROUTING_LAYER] "M7" [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
      } elseif {$level > $top} {
        incr high_pins
      }
    }
  }
}
figure "signal pins above the top layer" $high_pins 0 [expr {$high_pins == 0}]
set supply_layers [lsort -unique $supply_layers]
figure "supply pin layers" [join $supply_layers ,] "M9" [expr {$supply_layers eq "M9"}]

# CELLS
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr instances
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$instances ? 100.0 * $slvt / $instances : 0}]
figure "SLVT share" [format "%.1f %% of %d cells" $share $instances] "<= 35 %" [expr {$share <= 35}]

# SCAN
figure "flops without scan" [llength $others] 0 [expr {[llength $others] == 0}]

# The source of a net behind buffers and inverters: a flop, a port or nothing.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { return [list flop $inst] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} { return "" }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Each chain runs backwards from scan_out through QN to SI, so every flop has one successor.
set on_chain {}
set chain_flops {}
set lengths {}
set chains_ok 1
set ends_ok 1
for {set number 0} {$number < 8} {incr number} {
  set domain [expr {$number < 7 ? "clk" : "cfg_clk"}]
  set port [$block findBTerm "scan_out\[$number\]"]
  if {$port eq "NULL"} {
    set chains_ok 0
    lappend lengths 0
    dict set chain_flops $number {}
    continue
  }
  set source [source_of [$port getNet]]
  set length 0
  set last [lindex $source 1]
  if {[lindex $source 0] eq "flop"} {
    set data [source_of [[$last findITerm D] getNet]]
    if {[lindex $data 0] eq "port" || ([lindex $data 0] eq "flop" && [clock_of [lindex $data 1]] ne $domain)} {
      set ends_ok 0
    }
  }
  set order {}
  while {[lindex $source 0] eq "flop"} {
    set flop [lindex $source 1]
    if {[dict exists $on_chain $flop] || [clock_of $flop] ne $domain} { set chains_ok 0; break }
    dict set on_chain $flop $number
    incr length
    set order [linsert $order 0 $flop]
    set source [source_of [[$flop findITerm SI] getNet]]
  }
  if {$source ne [list port "scan_in\[$number\]"]} { set chains_ok 0 }
  lappend lengths $length
  dict set chain_flops $number $order
}
figure "scan flops" [llength $flops] "all flops" [expr {[llength $flops] > 0}]
figure "flops on chains" [dict size $on_chain] [llength $flops] [expr {[dict size $on_chain] == [llength $flops]}]
figure "chain lengths" [join $lengths ,] "scan_in to scan_out, one clock each" $chains_ok
figure "chain ends" [expr {$ends_ok ? "plain flops" : "first stage"}] "no synchronizer first stage" $ends_ok

# SCAN ORDER
# Where the flow stitches by location, each clock's chains must follow the snake of the placed
# flops. Detailed placement moves flops after stitching, and each chain's last flop is moved to a
# reset flop, which makes the chains 4 to 9 % longer than the snake recomputed here. The bound of
# 1.25 leaves about three times that. Chains restitched in netlist order on a placement that never
# saw them run over twice the snake. A placement made with netlist-order chains follows them,
# though, and comes within the bound, so the chains must also climb the bands. Detailed placement
# pushes a few flops over a band line and a moved last flop can lie in an earlier band, so steps
# back within 1 um of the line are not counted, and one per chain and 1 % of the links are allowed.
set scan_order [expr {[dict exists $settings SCAN_ORDER] ? [dict get $settings SCAN_ORDER] : ""}]
if {$scan_order ne ""} {
  figure "scan order" $scan_order "location" [expr {$scan_order eq "location"}]
}
if {$scan_order eq "location"} {
  source [file join [file dirname [info script]] scan_order.tcl]
  set band [expr {round(10.0 * $dbu)}]
  set tolerance [expr {round(1.0 * $dbu)}]
  set wire_bound 1.25
  foreach {domain numbers} {clk {0 1 2 3 4 5 6} cfg_clk {7}} {
    set own [lmap flop $flops { if {[clock_of $flop] ne $domain} continue; set flop }]
    set placed 0
    foreach flop $own {
      if {[dict exists $on_chain $flop] && [dict get $on_chain $flop] in $numbers} { incr placed }
    }
    figure "$domain flops on $domain chains" "$placed of [llength $own]" "all" \
      [expr {[llength $own] > 0 && $placed == [llength $own]}]

    set wire 0.0
    set steps 0
    set links 0
    foreach number $numbers {
      set chain [dict get $chain_flops $number]
      set wire [expr {$wire + [scan_wire $chain]}]
      incr steps [steps_back $chain $band $tolerance]
      incr links [expr {max([llength $chain] - 1, 0)}]
    }
    set snake [snake_wire $own $band [llength $numbers]]
    if {$snake > 0} {
      set ratio [expr {$wire / $snake}]
      set ok [expr {$ratio <= $wire_bound}]
      figure "scan wire $domain" [format "%.0f um, %.3f x" $wire $ratio] \
        [format "<= %.2f x snake of %.0f um" $wire_bound $snake] $ok
      if {!$ok} {
        puts [format "FAULT scan chains of %s: scan wire %.0f um is %.2f x the snake's %.0f um, over %.2f" \
          $domain $wire $ratio $snake $wire_bound]
      }
    } else {
      figure "scan wire $domain" [format "%.0f um" $wire] "snake longer than 0 um" 0
      puts "FAULT scan chains of $domain: the snake of [llength $own] flops has no length to compare with"
    }
    set step_bound [expr {[llength $numbers] + $links / 100}]
    set ok [expr {$links > 0 && $steps <= $step_bound}]
    figure "band steps back $domain" "$steps of $links links" "<= $step_bound" $ok
    if {!$ok} {
      puts "FAULT scan chains of $domain: $steps of $links links step back below a band, over $step_bound"
    }
  }
}

puts "$misses figures miss their targets"
if {$misses > 0} { exit 1 }
