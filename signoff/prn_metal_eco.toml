include = [
  "signoff/prn_1ghz.limits.toml", "signoff/prn_common.toml", "signoff/prn_1000mhz.toml",
  "signoff/prn_revision_1.toml",
  "signoff/prn_config_reset_pin.toml", "signoff/prn_modes_1000mhz.toml",
]
design = "build/metal_eco/design.json"

[files]
synth = "build/metal_eco/synth/prn_top.v"
def = "build/metal_eco/orfs/results/asap7/prn/metal_eco/6_final.def"
gds = "build/metal_eco/orfs/results/asap7/prn/metal_eco/6_final.gds"

# The ECO starts from the routed 2.1 base and builds the change from its spare cells alone: every
# cell stays where the base has it, and only wires and vias below M8 change.
[frozen]
start = "build/spares/orfs/results/asap7/prn/spares/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: 13 spare cells of the base are rewired, and 34 nets are routed again on M2 to M5"

# Bounds from the ECO's netlist edit (runs/010): no cell added, moved or resized, and the 34 nets
# whose pins change. The tie cell that drove cfg_rdata[16] stays in place with its output open,
# which the netlist comparison counts as one cell removed; base_layers finds the layout's cells
# unchanged.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

# FAULTS
# The bench must catch a patched copy whose slot check ignores SNAPSHOT_FF, and one whose ID reads
# the revision of release 2.0.
[[fault]]
patch = "tests/cases/snapshot_ff_slot_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/snapshot_ff_revision_zero.patch"
fails = "bench"
