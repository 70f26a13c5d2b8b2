# LIBRARIES OF ONE CORNER
# A session holds one corner only. With several loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ROUTED BLOCK AND PARASITICS
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS WITHOUT PORT DRIVERS
# A timing model can count the clock port's driving cell into every arc, so the functional
# constraints are read here without their set_driving_cell lines. The router's model of this
# block came out the same with them.
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set file [open $::env(MODEL_SDC) w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name prn_top_$::env(CORNER) -cell_name prn_top $::env(LIBERTY)

# PORT PATHS
# The same paths with the port budgets, to set beside the model's arcs.
set inputs {dec_valid dec_src_arch[0] iq_credit_return wk_valid[0] wk_tag[0] rob_flush_valid rob_retire_valid}
set outputs {dec_ready iq_valid iq_src_ready[0] iq_dst_tag[0]}
close [open $::env(REPORT) w]
foreach port $inputs {
  report_checks -from [get_ports $port] -path_delay max -digits 2 >> $::env(REPORT)
}
foreach port $outputs {
  report_checks -to [get_ports $port] -path_delay max -digits 2 >> $::env(REPORT)
}

# MEAN CLOCK ARRIVAL
# Port budgets count from it, so the top balances its own port registers to it.
set report [open $::env(REPORT) a]
foreach clock {clk cfg_clk} {
  puts $report [format "mean arrival of %s at its registers: %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $report
