include = [
  "signoff/prn_1ghz.limits.toml", "signoff/prn_common.toml", "signoff/prn_1000mhz.toml",
  "signoff/prn_revision_0.toml",
  "signoff/prn_config_reset_pin.toml", "signoff/prn_modes_1000mhz.toml",
]
design = "build/1ghz/design.json"

[files]
synth = "build/1ghz/synth/prn_top.v"
def = "build/1ghz/orfs/results/asap7/prn/1ghz/6_final.def"
gds = "build/1ghz/orfs/results/asap7/prn/1ghz/6_final.gds"

[vars]
placed_def = "build/1ghz/placed/prn_top.def"
final_netlist = "build/1ghz/orfs/results/asap7/prn/1ghz/6_final.v"
cell_models = "build/1ghz/cells/cells.v"
views = "build/1ghz/views/*"
