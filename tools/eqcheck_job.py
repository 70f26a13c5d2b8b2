#!/usr/bin/env python3
"""Lay out an eqcheck run: inputs one folder below the job, no links, scan outputs removed.

  eqcheck_job.py RUN_DIR rtl REFERENCE NETLIST STAGES    the RTL against the synthesized netlist
  eqcheck_job.py RUN_DIR paired GOLDEN CANDIDATE         two netlists, register by register
"""
import os
import re
import shutil
import sys

run, kind, golden, candidate = sys.argv[1:5]
run = os.path.realpath(run)
inputs = os.path.join(run, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)

library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libraries = sorted(
    os.path.join(library_dir, name) for name in os.listdir(library_dir)
    if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_S?[LR]?VT_SS_nldm_\d+\.lib", name))
libraries.append(os.path.join(library_dir, "fakeregfile_128x64.lib"))


def copy_netlist(source, target):
    """The chains own scan_out after stitching and the reference has no such port, so the copy
    keeps the nets and drops the port."""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"(\(|,)\s*scan_out\s*,", r"\1", text, count=1)
    text = re.sub(r"\boutput\s+(wire\s+)?(\[7:0\]\s*)?scan_out\s*;", r"wire \2scan_out;", text, count=1)
    with open(os.path.join(inputs, target), "w") as handle:
        handle.write(text)


common = f"""verilog_design1_top: 'prn_top'
verilog_design2_top: 'prn_top'
liberty_files: [{", ".join(repr(path) for path in libraries)}]
clock: [clk, cfg_clk]
control_rule: off
threads: 8
report_json: report.json
log_file: eqcheck.log
"""

if kind == "rtl":
    stages = sys.argv[5]
    # An x in the RTL (a read past an array's end, say) allows any value in the netlist.
    with open(golden + ".findings") as handle:
        open_values = [line for line in handle if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
    golden_x = "dont_care" if open_values else "free"
    print(f"{len(open_values)} findings leave values open in the RTL; golden_x: {golden_x}")
    shutil.copy(golden, os.path.join(inputs, "reference.v"))
    shutil.copy(golden + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    copy_netlist(candidate, "netlist.v")
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
{common}mode: replace
reset: {{rst_n: 0, cfg_rst_n: 0}}
reset_cycles: 4
golden_x: {golden_x}
coarse_cells: true
hints: ['in/stages']
budget_wall_s: 600
"""
else:
    copy_netlist(golden, "golden.v")
    copy_netlist(candidate, "candidate.v")
    job = f"""input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
{common}registers: paired
constants: {{scan_en: 0}}
budget_wall_s: 600
"""

with open(os.path.join(run, "job.yaml"), "w") as out:
    out.write(job)
