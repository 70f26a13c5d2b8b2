include = [
  "signoff/prn_1ghz.limits.toml", "signoff/prn_common.toml", "signoff/prn_1000mhz.toml",
  "signoff/prn_revision_0.toml",
  "signoff/prn_config_reset_pin.toml", "signoff/prn_modes_1000mhz.toml",
]
design = "build/spares/design.json"

[files]
synth = "build/spares/synth/prn_top.v"
def = "build/spares/orfs/results/asap7/prn/spares/6_final.def"
gds = "build/spares/orfs/results/asap7/prn/spares/6_final.gds"

[vars]
placed_def = "build/spares/placed/prn_top.def"
final_netlist = "build/spares/orfs/results/asap7/prn/spares/6_final.v"
cell_models = "build/spares/cells/cells.v"
views = "build/spares/views/*"

# FAULTS
# The spares report must fail on a layout whose first cluster has a gate input cut from its tie and
# its flop cut from the clock and the chain. Make is told not to remake the layout file that the
# build step replaces.
[[fault]]
name = "spare_cut"
build = "tclsh tests/cases/spares_break.tcl build/spares/orfs/results/asap7/prn/spares/6_final.def build/spares/orfs/results/asap7/prn/spares/6_final.def"
command = "make VARIANT=spares -o build/spares/orfs/results/asap7/prn/spares/6_final.def spares-report"
says = "is not in a scan chain: nothing shifts into SI"
