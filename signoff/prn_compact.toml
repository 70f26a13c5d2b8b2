include = [
  "signoff/prn_compact.limits.toml", "signoff/prn_common.toml", "signoff/prn_1000mhz.toml",
  "signoff/prn_revision_2.toml",
  "signoff/prn_config_reset_sampled.toml", "signoff/prn_modes_compact.toml",
]
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/prn_top.v"
def = "build/compact/orfs/results/asap7/prn/compact/6_final.def"
gds = "build/compact/orfs/results/asap7/prn/compact/6_final.gds"

[vars]
placed_def = "build/compact/placed/prn_top.def"
final_netlist = "build/compact/orfs/results/asap7/prn/compact/6_final.v"
cell_models = "build/compact/cells/cells.v"
views = "build/compact/views/*"

# FAULTS
# The spares report must fail on a layout whose first cluster has a gate input cut from its tie and
# its flop cut from the clock and the chain, and whose first cfg_clk spare flop is cut from cfg_clk
# and shifts from scan_in[0]. Make is told not to remake the layout file that the build step
# replaces.
[[fault]]
name = "spare_cut"
build = "tclsh tests/cases/spares_break.tcl build/compact/orfs/results/asap7/prn/compact/6_final.def build/compact/orfs/results/asap7/prn/compact/6_final.def"
command = "make VARIANT=compact -o build/compact/orfs/results/asap7/prn/compact/6_final.def spares-report"
says = "is in chain 0, not in a chain of cfg_clk (7)"
