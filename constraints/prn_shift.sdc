# GRADE
# Release 2.0 runs clk at 1000 ps and names its period in the environment. Every functional port
# keeps its share of the 1143 ps period, rounded up to the ps.
set func_period 1143
if {[info exists ::env(PRN_CLK_PERIOD)]} { set func_period $::env(PRN_CLK_PERIOD) }
set share [expr {$func_period / 1143.0}]
set dec_budget [expr {int(ceil(515 * $share))}]
set iq_budget [expr {int(ceil(570 * $share))}]
set wk_budget [expr {int(ceil(625 * $share))}]
set rob_budget [expr {int(ceil(460 * $share))}]

set clk_period 10000
set cfg_period 10000  ;# ps and fF throughout, the units of the libraries

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg [at_mean_arrival cfg_clk]

# CLK: RESET AND SCAN
# The reset and the scan ports take half of their clock's period.
set_input_delay {*}$at_clk -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_clk -max [expr {$clk_period / 2}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$at_clk -max [expr {$clk_period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# CLK: DECODE
set_input_delay {*}$at_clk -max $dec_budget [get_ports dec_* -filter "direction == input"]
set_input_delay {*}$at_clk -min 0 [get_ports dec_* -filter "direction == input"]
set_output_delay {*}$at_clk -max $dec_budget [get_ports dec_ready]
set_output_delay {*}$at_clk -min 0 [get_ports dec_ready]

# CLK: ISSUE QUEUES
set_output_delay {*}$at_clk -max $iq_budget [get_ports iq_* -filter "direction == output"]
set_output_delay {*}$at_clk -min 0 [get_ports iq_* -filter "direction == output"]
set_input_delay {*}$at_clk -max $iq_budget [get_ports iq_credit_return]
set_input_delay {*}$at_clk -min 0 [get_ports iq_credit_return]

# CLK: WAKEUPS
set_input_delay {*}$at_clk -max $wk_budget [get_ports wk_*]
set_input_delay {*}$at_clk -min 0 [get_ports wk_*]

# CLK: REORDER BUFFER
set_input_delay {*}$at_clk -max $rob_budget [get_ports rob_*]
set_input_delay {*}$at_clk -min 0 [get_ports rob_*]

# CFG_CLK: REGISTER PORT, RESET AND SCAN
set_input_delay {*}$at_cfg -max 4000 [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$at_cfg -min 0 [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$at_cfg -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$at_cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$at_cfg -max [expr {$cfg_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$at_cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_cfg -max [expr {$cfg_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$at_cfg -min 0 [get_ports {scan_out[7]}]

# CROSSINGS
# The two clocks stay asynchronous in shift, and each chain holds flops of one clock only.
# Functional crossings keep the bound of one clk period, with hold left to the handshake.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Up to release 2.2, cfg_rst_n also enters the clk domain's reset synchronizer. It reaches the pin
# up to 4 ns after cfg_clk, and then has the same clk period inside as the other crossings. Release
# 3.0 samples it in a cfg_clk flop first and names that in the environment, so no path from the pin
# reaches clk there.
set config_reset pin
if {[info exists ::env(PRN_CONFIG_RESET)]} { set config_reset $::env(PRN_CONFIG_RESET) }
if {$config_reset ne "sampled"} {
  set_max_delay -ignore_clock_latency [expr {4000 + $clk_period}] -from [get_ports cfg_rst_n] -to [get_clocks clk]
}
# Hold between asynchronous clocks has no fixed edge relation to check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
