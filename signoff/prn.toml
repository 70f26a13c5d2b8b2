include = [
  "signoff/prn.limits.toml", "signoff/prn_common.toml", "signoff/prn_875mhz.toml",
  "signoff/prn_revision_0.toml",
  "signoff/prn_config_reset_pin.toml",
]
design = "design.json"

[files]
synth = "build/prn/synth/prn_top.v"
def = "build/prn/orfs/results/asap7/prn/base/6_final.def"
gds = "build/prn/orfs/results/asap7/prn/base/6_final.gds"

# Of a project this large, a fault's copy holds only the small files and those that the
# configuration names, so the large files that the own checks read are named here.
[vars]
placed_def = "build/prn/placed/prn_top.def"
final_netlist = "build/prn/orfs/results/asap7/prn/base/6_final.v"
cell_models = "build/prn/cells/cells.v"
views = "build/prn/views/*"

# FAULTS
# The broken copies of the RTL from the review of overlapping requests, each caught by the bench.
[[fault]]
patch = "tests/cases/overlap_recovery_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/overlap_restore_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/overlap_credit_spent.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/consistency_staged_miscount.patch"
fails = "bench"

# The project's own checks, each on its bad input. Make is told not to remake the layout file
# that a build step replaces. Make echoes each recipe, so a phrase to look for must not stand in
# the recipe itself.
[[fault]]
name = "floorplan_broken"
build = "cp tests/cases/floorplan_bad.def build/prn/placed/prn_top.def"
command = "make -o build/prn/placed/prn_top.def check-floorplan"
says = "MISS"

[[fault]]
name = "scan_link_cut"
build = "tclsh tests/cases/scan_break.tcl build/prn/orfs/results/asap7/prn/base/6_final.v build/prn/orfs/results/asap7/prn/base/6_final.v SI"
command = "make scan-shift SCAN_NETLIST=build/prn/orfs/results/asap7/prn/base/6_final.v"
says = "faults in the scan chains"

[[fault]]
name = "scan_no_shift"
build = "tclsh tests/cases/scan_break.tcl build/prn/orfs/results/asap7/prn/base/6_final.v build/prn/orfs/results/asap7/prn/base/6_final.v SE"
command = "make scan-shift SCAN_NETLIST=build/prn/orfs/results/asap7/prn/base/6_final.v"
says = "SCAN FAIL"

[[fault]]
name = "reset_dropped"
patch = "tests/cases/reset_dropped.patch"
command = "make reset-known-rtl"
says = "KNOWN FAIL"

[[fault]]
name = "clock_tree_missing"
build = "cp build/prn/placed/prn_top.def build/prn/orfs/results/asap7/prn/base/6_final.def"
command = "make clock-skew"
says = "MISS"

[[fault]]
name = "instance_count_broken"
build = "cp tests/cases/instance_count_bad.v build/prn/synth/prn_top.v"
command = "make instance-count"
says = "MISS"

[[fault]]
name = "views_broken"
build = "tclsh tests/cases/views_break.tcl build/prn/views build/prn/views_bad && rm -rf build/prn/views && mv build/prn/views_bad build/prn/views"
command = "tclsh scripts/check_views.tcl build/prn/views build/signoff-views/report.json"
says = "faults in the views"

[[fault]]
name = "abstract_broken"
build = "tclsh tests/cases/abstract_break.tcl build/prn/views/prn_top.lef build/prn/views/prn_top.lef"
command = "make -o build/prn/views/prn_top.lef abstract-check"
says = "FAULT pin rob_flush_valid"
