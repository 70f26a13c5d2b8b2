#!/usr/bin/env python3
"""Windows that the DRC deck checked over several sign-off runs, and what it found there.

  drc_windows.py RUN_FOLDER...

Each run leaves one GDS a window in drc/, which also holds the die's outline. A window is named by
its lower left corner, the median over the layers cut to the window, to the micron.
"""
import glob
import json
import os
import sys

import klayout.db as kdb

seen = set()
for folder in sys.argv[1:]:
    report_file = os.path.join(folder, "report.json")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not os.path.exists(report_file) or not windows:
        sys.exit(f"{folder}: no report or no DRC windows")
    with open(report_file) as handle:
        drc = json.load(handle)["checks"]["drc"]
    squares = set()
    for path in windows:
        layout = kdb.Layout()
        layout.read(path)
        cell = layout.top_cell()
        lefts = []
        bottoms = []
        for index in layout.layer_indexes():
            box = cell.dbbox(index)
            if not box.empty() and box.width() < 20 and box.height() < 20:
                lefts.append(box.left)
                bottoms.append(box.bottom)
        if not lefts:
            sys.exit(f"{path}: no layer cut to a window")
        middle = len(lefts) // 2
        squares.add((round(sorted(lefts)[middle]), round(sorted(bottoms)[middle])))
    new = len(squares - seen)
    seen |= squares
    figures = drc["figures"]
    print(f"{folder}: {drc['status']}, {len(squares)} windows ({new} not checked before), "
          f"{figures['drc_violations']['value']} violations, {figures['drc_stock_markers']['value']} stock markers")
print(f"{len(seen)} distinct windows checked")
