include = [
  "signoff/prn.limits.toml", "signoff/prn_common.toml", "signoff/prn_875mhz.toml",
  "signoff/prn_revision_0.toml",
  "signoff/prn_config_reset_pin.toml",
]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/prn_top.v"
def = "build/eco/orfs/results/asap7/prn/eco/6_final.def"
gds = "build/eco/orfs/results/asap7/prn/eco/6_final.gds"

# The ECO starts from the routed release 1.0 database. Only the four registers that release 1.1
# adds join the clock tree; no cell of the start is moved, removed or resized.
[frozen]
start = "build/prn/orfs/results/asap7/prn/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "quiet[0]$_SDFFE_PP1P_", "quiet[1]$_SDFFE_PP1P_",
  "u_regs.throttle_gap[0]$_DFFE_PP_", "u_regs.throttle_gap[1]$_DFFE_PP_",
]
reason = "the rename spacing count quiet[1:0] and the CONTROL field THROTTLE_GAP are new registers of release 1.1, each a sink added to a leaf of the existing clk tree"

# Bounds from the patch's synthesized difference (runs/008): 17 cells on 33 nets, with a clock
# leaf and two scan links for each of the four new registers.
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# The workload run measures the full rate first and the throttled rates after it. Power is taken
# over the full-rate stretch, as for release 1.0, whose workload run holds nothing else.
[power]
to_ns = "full_rate_end_ns"

# FAULTS
# The bench must catch a patched copy whose throttle holds a group one cycle short of THROTTLE_GAP.
[[fault]]
patch = "tests/cases/eco_throttle_gap_short.patch"
fails = "bench"
