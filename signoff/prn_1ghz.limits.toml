# Speed grade for a core clock of 1 GHz (DDR5-8000, controller clock 1:4). Each port budget keeps
# its share of the 875 MHz period, rounded up. The macros' power scales with the clock.
kind = "block"
kit = "asap7"
cells = 80000

[limits]
# 3% of the slow corner's 0.63 V (18.9 mV), as a share of the 0.7 V at which the drop is judged
ir_drop_pct = 2.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.72

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.499]
output_ns = [0.0, 0.499]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wk_*"
modes = ["func"]
input_ns = [0.0, 0.547]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.403]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_ops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_restore_cycles_max"
max = 4

[[goal]]
figure = "die_area_um2"
max = 22242
