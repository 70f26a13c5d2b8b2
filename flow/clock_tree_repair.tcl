# REGISTER FILE CLOCKS
# Each macro gets a BUFx12 of its own, hung on the tree next to the nearest leaf buffer of its
# clock. Its two clock pins load that buffer far more than flops load a leaf, so it hangs one
# level above the leaf's input, which brings the macro to within a few ps of the flops around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_buffer {master} {
  regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]
}

# Leaf buffers of each clock net's ungated tree, with their input nets.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_buffer [$inst getMaster]]} continue
      set next "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set next [$pin getNet] }
      }
      if {$next eq "NULL"} continue
      set flops 0
      foreach load [$next getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} { incr flops }
      }
      if {$flops > 0} { lappend leaves [list $inst $net] }
      lappend nets $next
    }
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend macros [list $inst_name $net_name] $pin
}

set count 0
dict for {key pins} $macros {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer on $net_name for $inst_name" }
  lassign $best leaf parent
  set driver [[$parent getFirstOutput] getInst]
  if {[is_tree_buffer [$driver getMaster]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  # A channel of standard-cell rows lies in front of every pin edge.
  $buffer setLocation [expr {$pin_x - round(2.0 * $dbu)}] [expr {$pin_y - round(1.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  puts [format "Clock tree: %s (%s) beside leaf %s, %.1f um away" $inst_name [join $pins ,] \
    [$leaf getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect

# TIMING REPAIR AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again now that it
# is built.
set ::clock_tree_built 1
read_sdc $::env(PRN_TREE_SDC)
set_propagated_clock [all_clocks]
# scan_en is left free here so that hold is also repaired on the shift paths. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
