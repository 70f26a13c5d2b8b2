rtl/prn_clock_gate.sv
rtl/prn_sync.sv
rtl/prn_sram_128x64.sv
rtl/prn_decode_stage.sv
rtl/prn_group_deps.sv
rtl/prn_map_table.sv
rtl/prn_free_list.sv
rtl/prn_scoreboard.sv
rtl/prn_checkpoint.sv
rtl/prn_history.sv
rtl/prn_regs.sv
rtl/prn_top.sv
