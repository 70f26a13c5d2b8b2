002 First placement on the L
============================

The first full flow took the synthesized netlist through the floorplan, scan flop swap, macro and pin placement, taps,
the M8/M9 grid, scan stitching by location and timing-driven global and detailed placement (``make ci-flow``).

=================================  ================  ================
Figure                             place-112         place-128
=================================  ================  ================
Synthesized cells, with macros     35,760            38,383
Placed instances, no taps or fill  39,266            42,452
Bounding box                       132.8 x 158.2 um  136.4 x 162.0 um
Core area of the L                 15,139 um²        15,933 um²
Utilization at the floorplan       45.9%             46%
Utilization after placement        47.5%             47.8%
WNS at SS, ideal clocks            +71.1 ps          +89.0 ps
TNS                                0                 0
Hold WNS                           +21.1 ps          +20.8 ps
SLVT share                         1.7%              2.1%
=================================  ================  ================

The outline follows the netlist's area, so the L grew with the pool. The bounding box is taller than wide (1.19), which
gives the notch's vertical inner edge about 81 um, enough for two checkpoint macros stacked with their halos. All
seven macros stand R0 with their pins to the west and a channel of 3.5 um in front of each pin edge.

The worst setup paths at place-128 run from the free list's pick register into the staging registers and through the
pool-limit compare, with 89 ps to spare, so no RTL path needed shortening at this stage. The register port's
crossings, bounded by a maximum delay of one ``clk`` period, have over 600 ps of slack.

Two faults were found and fixed on the way. The first stitch ended the ``cfg_clk`` chain on the first stage of the
acknowledge synchronizer, because the stitch did not trace through an inverter, and the floorplan check caught it. A
single equivalence proof of the placed netlist straight against the RTL was undecided after 14 minutes, so the check
now runs two proofs: the RTL against the synthesized netlist, then that netlist against the placed one register by
register with ``scan_en`` held at 0. Each takes about 15 s.

Not judged here: clock tree, routing, hold at the fast corner and anything after placement. The placed instance count
includes the buffers of placement repair, so the cell target is judged on the synthesized count.
