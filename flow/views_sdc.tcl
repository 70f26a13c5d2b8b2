# SLOW CORNER
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ROUTED BLOCK AND PARASITICS
read_db $::env(ODB)
read_spef $::env(SPEF)

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REFERENCE PINS
# Port budgets count from the register nearest each clock's mean arrival, which a procedure of
# the sign-off command finds while the constraints are read. The top reads this copy without that
# procedure, so each call is replaced by the register that it names on the routed block.
set file [open $::env(SDC)]
set lines [split [string trimright [read $file]] "\n"]
close $file
set resolved [list "# [file tail $::env(SDC)] with the reference pins of the routed block"]
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
  if {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "no reference pin for clock $clock"
    }
    set pin [get_full_name [lindex $words 3]]
    set line "$head\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }
  lappend resolved $line
}
lappend resolved "" "# ROUTED CLOCK TREE" "set_propagated_clock \[all_clocks\]"
if {[lsearch -regexp $resolved {at_mean_arrival|sdc\.tcl}] >= 0} {
  error "a call of the sign-off procedure is left in [file tail $::env(SDC)]"
}
set file [open $::env(HANDOFF_SDC) w]
puts $file [join $resolved "\n"]
close $file
