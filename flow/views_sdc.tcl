# KIT AND MACRO VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# SLOW CORNER
# The clock gate's conditional falling arc is read without its condition, as in the models, or the
# gated registers would have no clock in mode shift and move the mean arrival.
suppress_message STA 1212
file mkdir $::env(WORK)
foreach lib $::env(LIB_FILES) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set held {(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $held $text {\1} text]} {
      error "no clock gate arc to mend in $lib"
    }
    set lib [file join $::env(WORK) [file tail $lib]]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# ROUTED BLOCK AND SIGN-OFF PARASITICS
read_def $::env(DEF)
set file [open $::env(SPEF)]
set head [read $file 4096]
close $file
if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
  error "$::env(SPEF) names no divider"
}
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

  # The top reads this copy without our environment, so a setting taken from it is written in.
  if {[regexp {^\s*if \{\[info exists ::env\((\w+)\)\]\} \{ set (\w+) \$::env\(\1\) \}\s*$} $line -> name variable]} {
    if {[info exists ::env($name)]} {
      lappend resolved "set $variable $::env($name)  ;# from $name"
    }
    continue
  }
  if {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "no reference pin for clock $clock"
    }
    set pin [get_full_name [lindex $words 3]]
    puts "reference pin of $clock: $pin"
    set line "$head\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }
  lappend resolved $line
}
lappend resolved "" "# ROUTED CLOCK TREE" "set_propagated_clock \[all_clocks\]"
if {[lsearch -regexp $resolved {at_mean_arrival|sdc\.tcl}] >= 0} {
  error "a call of the sign-off procedure is left in [file tail $::env(SDC)]"
}
if {[lsearch -regexp $resolved {::env\(}] >= 0} {
  error "a setting from the environment is left in [file tail $::env(SDC)]"
}
set file [open $::env(HANDOFF_SDC) w]
puts $file [join $resolved "\n"]
close $file
