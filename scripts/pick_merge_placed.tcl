foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The cell that drives a net behind repeaters, or none for a port.
proc driver_of {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend drivers [driver_of [$iterm getNet]] }
  }
  return $drivers
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
}

proc name_of {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# NEW TERMS
# The pick's clock gate takes pick_take | ~rst_n, pick_take takes pick_refill, and pick_refill
# takes pick_count[3] and pick_merge.
set pick_gate [$block findInst u_free_list.u_pick_gate.u_icg]
if {$pick_gate eq "NULL"} { error "PICK: no pick clock gate" }
set load_gate [driver_of [[$pick_gate findITerm ENA] getNet]]
set take_gate ""
foreach driver [input_drivers $load_gate] {
  if {$driver ne ""} { set take_gate $driver }
}
set refill_gate ""
set merge_gate ""
foreach driver [input_drivers $take_gate] {
  if {$driver eq ""} continue
  set sources [input_drivers $driver]
  set count [lsearch -regexp [lmap source $sources { expr {$source eq "" ? "" : [name_of $source]} }] \
    {^u_free_list\.pick_count\[3\]}]
  if {$count >= 0} {
    set refill_gate $driver
    set merge_gate [lindex [lreplace $sources $count $count] 0]
  }
}
if {$refill_gate eq "" || $merge_gate eq ""} { error "PICK: no pick_refill of pick_count\[3\] and pick_merge" }
puts "PICK: pick_take [name_of $take_gate] ([master_of $take_gate]), pick_refill [name_of $refill_gate]\
  ([master_of $refill_gate]), pick_merge [name_of $merge_gate] ([master_of $merge_gate])"

# PATHS
set free_ends [get_pins -hierarchical {u_free_list.free*/D}]
set register_ends [concat [get_pins -hierarchical {u_free_list.pick\[*/D}] \
  [get_pins -hierarchical {u_free_list.pick_count*/D}] [get_pins -hierarchical {u_free_list.pick_offset*/D}]]
set pick_end [get_pins u_free_list.u_pick_gate.u_icg/ENA]
foreach {group through ends} [list "free vector" "" $free_ends "pick register" "" $register_ends \
    "free vector, pick_merge" [output_pin $merge_gate] $free_ends \
    "pick register, pick_merge" [output_pin $merge_gate] $register_ends \
    "free vector, pick_take" [output_pin $take_gate] $free_ends \
    "pick's clock gate, pick_take" [output_pin $take_gate] $pick_end] {
  set options [list -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {$through ne ""} { lappend options -through $through }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} { error "PICK: no path for $group" }
  puts [format "PICK: %s: %+.1f ps from %s to %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "PICK: the whole block: %+.1f ps" [worst_slack -max]]
file mkdir $::env(REPORTS)
report_checks -through [output_pin $merge_gate] -to $register_ends -digits 1 -fields {fanout capacitance} \
  > $::env(REPORTS)/merge_placed.rpt
