include = [
  "signoff/prn_1ghz.limits.toml", "signoff/prn_common.toml", "signoff/prn_1000mhz.toml",
  "signoff/prn_revision_2.toml",
  "signoff/prn_config_reset_pin.toml", "signoff/prn_modes_1000mhz.toml",
]
design = "build/rev2/src/design.json"

[files]
synth = "build/rev2/synth/prn_top.v"
def = "build/rev2/orfs/results/asap7/prn/rev2/6_final.def"
gds = "build/rev2/orfs/results/asap7/prn/rev2/6_final.gds"

[vars]
placed_def = "build/rev2/placed/prn_top.def"
final_netlist = "build/rev2/orfs/results/asap7/prn/rev2/6_final.v"
cell_models = "build/rev2/cells/cells.v"
views = "build/rev2/views/*"

# FAULTS
# The bench must catch a patched copy whose pick is held while staging is full, as in release 2.1,
# and one whose ID reads the revision of release 2.1.
[[fault]]
patch = "tests/cases/pick_refill_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/pick_refill_revision_one.patch"
fails = "bench"

# The limits run must catch a copy whose pick takes tags at or above the pool limit: more than 16
# destinations then take such tags after a lower limit is acknowledged.
[[fault]]
patch = "tests/cases/pick_limit_ignored.patch"
fails = "bench:run/test=limits"

# known-misses must fail when the same copy without the refill is run on the stimulus that showed
# the miss on release 2.1. Make is told not to remake the copy that the patch changes.
[[fault]]
name = "refill_removed_known_miss"
patch = "tests/cases/pick_refill_removed.patch"
command = "make VARIANT=metal_eco -o build/rev2/src/rtl/files.f known-misses"
says = "on release 2.2's RTL gives BENCH FAIL"

# The spares report must fail on a layout whose first cluster has a gate input cut from its tie and
# its flop cut from the clock and the chain, and whose first cfg_clk spare flop is cut from cfg_clk
# and shifts from scan_in[0]. Make is told not to remake the layout file that the build step
# replaces.
[[fault]]
name = "spare_cut"
build = "tclsh tests/cases/spares_break.tcl build/rev2/orfs/results/asap7/prn/rev2/6_final.def build/rev2/orfs/results/asap7/prn/rev2/6_final.def"
command = "make VARIANT=rev2 -o build/rev2/orfs/results/asap7/prn/rev2/6_final.def spares-report"
says = "is in chain 0, not in a chain of cfg_clk (7)"
