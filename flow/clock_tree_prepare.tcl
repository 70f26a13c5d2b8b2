# CLOCK WIRES
# The tree is routed on M5 and above, so its wires are estimated at M5's resistance rather than
# the platform's clock figure, which is more than twice as high.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the flops
# that feed and read them. Their clock pins come off the clock here and are joined to the
# register tree once it is built (clock_tree_repair.tcl).
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} { lappend clock_nets [[$bterm getNet] getName] }
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
