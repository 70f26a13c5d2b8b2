# KIT AND MACRO VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# LIBRARIES OF ONE CORNER
# A session holds one corner only. With several loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
# The timer passes no rising edge through a clock gate whose enable or test enable is held at 1,
# so in mode shift every gated register would be untimed. The gate's conditional falling arc is
# read from a copy without its condition, as sign-off reads it.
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
report_parasitic_annotation

# MODE CONSTRAINTS WITHOUT PORT DRIVERS
# The model would count the clock port's driving cell into every arc, so it is written from the
# mode's constraints without their set_driving_cell lines. Those are applied after it.
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
set file [open [file join $::env(WORK) model.sdc] w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc [file join $::env(WORK) model.sdc]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# TIMING MODEL
# The writer leaves the derates out, so every arc of the model is nominal.
set library prn_top_$::env(MODE)_[string tolower $::env(CORNER)]
write_timing_model -library_name $library -cell_name prn_top $::env(LIBERTY)

# PORT PATHS
# The same constraints as the model, so that its arcs can be set beside these paths.
if {$::env(MODE) eq "func"} {
  set inputs {dec_valid dec_src_arch[0] iq_credit_return wk_valid[0] wk_tag[0] rob_flush_valid rob_retire_valid}
  set outputs {dec_ready iq_valid iq_src_ready[0] iq_dst_tag[0]}
} else {
  set inputs {scan_in[0] scan_in[7]}
  set outputs {scan_out[0] scan_out[7]}
}
close [open $::env(REPORT) w]
foreach port $inputs {
  report_checks -from [get_ports $port] -path_delay min_max -digits 2 >> $::env(REPORT)
}
foreach port $outputs {
  report_checks -to [get_ports $port] -path_delay min_max -digits 2 >> $::env(REPORT)
}

# INTERNAL SLACK
# With the port drivers back, the block is timed exactly as sign-off times it. The worst slacks
# go into the model's comment, where the views check holds them to sign-off's figures.
foreach line $drivers {
  eval $line
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "mode %s, corner %s, worst setup slack %+.1f ps, worst hold slack %+.1f ps" \
  $::env(MODE) $::env(CORNER) $setup $hold]
puts $summary
set file [open $::env(LIBERTY)]
set text [read $file]
close $file
if {![regsub {\n\s*comment\s*:\s*"[^"\n]*"\s*;} $text "\n  comment : \"$summary\";" text]} {
  error "the model has no comment attribute"
}
# The writer leaves the semicolon off the cell's area, which stricter readers refuse.
regsub -all -line {^(\s*\w+\s*:\s*[^;{}"\s]+)\s*$} $text {\1;} text
set file [open $::env(LIBERTY) w]
puts -nonewline $file $text
close $file

# CLOCK ARRIVAL
# Port budgets count from the mean arrival at the registers, so the top balances its own port
# registers to it.
set report [open $::env(REPORT) a]
puts $report $summary
foreach clock {clk cfg_clk} {
  puts $report [format "mean arrival of %s at its registers: %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $report
report_clock_latency -digits 1 >> $::env(REPORT)

# SCAN ENABLE
# Both modes hold scan_en constant, so the model gives it no arc. Its tree is timed here from a
# change at the pin, to give the top the time that scan_en needs to settle.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  report_checks -from [get_ports scan_en] -path_delay max -digits 1 >> $::env(REPORT)
}
