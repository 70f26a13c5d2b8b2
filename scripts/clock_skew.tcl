# openroad -exit scripts/clock_skew.tcl, with DEF (a layout with its clock tree) and SDC in the
# environment. Prints each clock's insertion delay and skew at both corners and exits 1 if a
# register on a port path lies farther from its clock's mean arrival than the bound.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# CORNERS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $tag]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_def $::env(DEF)

# CONSTRAINTS AND PARASITICS
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$routed} {
  # Extraction takes via resistance from the technology, which the platform leaves at zero. The
  # platform's estimates give it per cut (kohm).
  set rc [open $platform/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kohm]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Extraction annotates one corner alone, and the other then times the clock's wires as if
  # they had no resistance (about 75 ps early at SS). Written out and read back, the same SPEF
  # serves both corners, as the kit's one set of rules does in sign-off.
  close [file tempfile spef .spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Midway between early and late arrival of the clock's rising edge at a pin, per corner.
proc latency {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of [get_name $clock] at [get_full_name $pin] in scene $scene: $text"
  }
  expr {($early + $late) / 2.0}
}

# PORT REGISTERS
# Registers whose data comes from an input port or that drive an output port, traced through
# the buffers and logic between them. Clocks and the scan enable, which is held by case
# analysis, are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

set port_registers {}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk cfg_clk scan_en} && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

set seen {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
}
if {[dict size $port_registers] == 0} { error "no registers on port paths" }
puts "[dict size $port_registers] registers on port paths"

# SKEW
set misses 0
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set bound [expr {max(0.05 * $period, 30.0)}]
  set sinks {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master]} continue
    if {[string match fake* $master]} { lappend macro_pins $pin } else { lappend sinks $pin }
  }
  if {[llength $sinks] == 0} { error "clock [get_name $clock] reaches no registers" }
  foreach scene [sta::scenes] {
    set times {}
    foreach pin $sinks { dict set times $pin [latency $pin $clock $scene] }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-8s %-5s %5d registers  insertion %6.1f ps (%6.1f to %6.1f)  skew %5.1f ps" \
      [get_name $clock] $scene [llength $values] $mean $low $high [expr {$high - $low}]]

    set worst 0.0
    set worst_pin ""
    set count 0
    set outside 0
    dict for {pin time} $times {
      if {![dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
      incr count
      set gap [expr {abs($time - $mean)}]
      if {$gap > $bound} { incr outside }
      if {$gap >= $worst} { set worst $gap; set worst_pin [get_full_name $pin] }
    }
    puts [format "%-8s %-5s %5d port registers  worst %5.1f ps from the mean (%s)  bound %.1f ps  %s" \
      [get_name $clock] $scene $count $worst $worst_pin $bound [expr {$outside ? "MISS" : "pass"}]]
    incr misses $outside

    foreach pin $macro_pins {
      puts [format "%-8s %-5s macro clock pin %-44s %6.1f ps, %+5.1f ps from the mean" \
        [get_name $clock] $scene [get_full_name $pin] [latency $pin $clock $scene] \
        [expr {[latency $pin $clock $scene] - $mean}]]
    }
  }
}
puts "$misses port registers outside the bound"
if {$misses > 0} { exit 1 }
