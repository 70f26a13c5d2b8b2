include = [
  "signoff/prn_compact.limits.toml", "signoff/prn_common.toml", "signoff/prn_1000mhz.toml",
  "signoff/prn_revision_2.toml",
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
