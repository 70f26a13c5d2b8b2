# PLACED TIMING AT SS
# Ideal clocks, estimated wires, and the SDC's derates and uncertainty.
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# CONSTRAINTS
# An endpoint that nothing times, a register without a clock or a port without a delay stops
# the flow here.
check_setup -verbose > $reports/placed_check_setup.txt
set findings [string trim [read [set file [open $reports/placed_check_setup.txt]]][close $file]]
if {$findings ne ""} {
  puts $findings
  error "check_setup found gaps in the constraints"
}

# LEGAL PLACEMENT AND SUPPLIES
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# A macro must lie in the core and out of the notch, the north-east quarter of the die.
set core [$block getCoreArea]
set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set notch_y [expr {[[$block getDieArea] yMax] / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed] \
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    error "macro [$inst getName] is not placed legally"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# FIGURES
# Instances are the synthesized cells with scan flops and clock gates, and the repair buffers;
# taps and end caps are not counted.
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
  incr instances
  if {[string match *_SL $name]} { incr slvt }
}
set summary [open $reports/placed_summary.txt w]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns %.1f ps" [sta::worst_slack -min]]
puts $summary "instances $instances"
puts $summary "macros [llength $macros]"
puts $summary [format "slvt_share %.1f %%" [expr {100.0 * $slvt / $instances}]]
close $summary

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v
