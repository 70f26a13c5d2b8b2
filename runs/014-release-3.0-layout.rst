014 Release 3.0 layout: the compact L
=====================================

Release 3.0 (``VARIANT=compact``) lays out release 2.2's netlist afresh at 1.000 ns on an L of 119.232 x 149.040 um
(17,770 um²), against 2.2's 22,241 um². The netlist is 2.2's byte for byte (its synthesis reads 2.2's copy of the
sources), and the flow is 2.2's with the settings of ``flow/config_compact.mk``. Runs compact-1 to compact-6 were made
in the working build on cores 0 to 7 at eight threads, each judged at placement and global route before the next
change. The specification's section "Compact derivative" gives the floorplan and its estimates.

=======  =====================================================  ==========  ====================  =============  ==========
Run      Change                                                 Setup,      Edges over capacity   Setup after    Routed
                                                                placement   after repair          global route
=======  =====================================================  ==========  ====================  =============  ==========
1        new L, pins scaled by edge, density 0.70               +40.5 ps    4                     +25.5 ps       not run
2        density 0.64                                           +23.3 ps    3                     +24.0 ps       not run
3        density 0.70, clk chains in leaf order after the tree  +40.5 ps    1                     +24.7 ps       0 violations
4        south pins off the retire slots' walls                 -62.1 ps    8                     +30.2 ps       not judged
5        south pins at release 1.0's steps                      +20.2 ps    3                     +25.1 ps       0 violations
6        south pins also off the notch edge's line              +16.5 ps    5                     +24.5 ps       0 violations
=======  =====================================================  ==========  ====================  =============  ==========

Setup is at SS, at placement with ideal clocks and after global route as the flow's repair reports it (with its
10 ps margin). An edge over the adjusted capacity exceeds the 75% that the router leaves on a layer by one track; in
every run each such edge had free tracks, and no edge was short of tracks.

Placement density: compact-1 and compact-2
------------------------------------------

At 58.1% utilization and a placement density of 0.70, the placer gathered the whitespace at the die's corners and
east of the history macros. Global route left four edges over the adjusted capacity after repair, and the tightest
area was in the west leg at the height of the notch's corner::

    [INFO GRT-9011] Tightest area (23.9, 74.1) (26.2, 76.4) um: 107% of what detailed routing can fill; 0.7% of the die is above 100%.

At 0.64 the cells spread into the corners, but the tightest area only moved along the free list, to (25.1, 119.7) um
at 109%, three edges were left, and setup at placement fell by 17.2 ps. Release 3.0 keeps 0.70 and sets no density
screen.

Scan links in leaf order: compact-3
-----------------------------------

``flow/scan_leaf_order.tcl`` reorders each ``clk`` chain once the tree is built, ahead of the repair after it, so that
the flops of one leaf buffer follow each other. Each chain keeps its flops, its ports and its last flop, and each link
keeps the net and cells of its source flop, so the chains keep their inversions. The step stops the flow if the
``clk`` scan wire would exceed 1.15 times the snake; with the bound set to 0.70 in a trial it stopped with "scan wire
of clk in leaf order is 0.782 x the snake, over 0.70". In compact-3 the share of ``clk`` links on one leaf rose from
45.7% to 90.7%, the scan wire fell from 13,930 to 10,064 um (0.784 times the snake), and the tree's repair put 1,308
hold buffers into the block against 1,655 in compact-1.

Compact-3 routed with no violation. Sign-off's timing, electrical, placement, routing, clock, power and drop checks
passed on it: setup +37.3 ps at SS, hold +11.4 ps at FF, 12.48 mV of drop (1.98% of 0.63 V), 65.28 mW of power at
TT, 13.6 ps of skew at the port registers. Its abstract failed the test top::

    FAULT router violation Metal Spacing on M5 at (77.856 17.280) - (77.904 17.364), net:iq_src_tag[36] inst:u_block
    abstract top: 767 of 767 signal nets connected, 4 router violations, VDD 11 of 11 M9 straps, VSS 11 of 11 M9 straps

The four pins lay 0.024 or 0.048 um beside the lines of the walls of the slots that the abstract cuts in front of the
retire pins, which run down the south-east leg over the south edge. Cutting the slots from the obstructions as
full-width bands (``flow/views_abstract.tcl``) changed nothing, since the top's router merges the obstructions again.
In 2.2 no south pin happened to lie beside such a line. ``flow/pins_compact.tcl`` now moves a south pin east by a
track until it clears every wall (compact-4). The same test top of 2.2's abstract, with the new cut, routed clean.

South pins: compact-4 and compact-5
-----------------------------------

In compact-4 placement read -62.1 ps on one path, which the tree's repair cleared (+32.1 ps), and global route left
eight edges, five of them just above the issue-queue pins (x 71 to 82 um, y 7 to 11 um). The review of the section
(R50) had found that scaling the south pins by the widths closes the gaps between release 1.0's pin groups: 378 of 448
steps at the two-track minimum against 352, the longest group 97 pins against 62. From compact-5 the south edge keeps
release 1.0's steps and moves west by 9.168 um as a row. Compact-5 left three edges, none above the pins, and routed
with no violation. Eight of nine own checks passed; the abstract failed on one pin::

    FAULT router violation Metal Spacing on M5 at (76.896 17.280) - (76.944 17.364), net:iq_src_tag[38] inst:u_block

That pin lay 0.048 um beside the line of the notch's vertical edge (x 59.616 um), which the router also carries down
the leg. The line joins the walls that the south pins keep clear of (compact-6).

The layout of record: compact-6
-------------------------------

Commit d95ed9b's flow (the flow files are unchanged since). Placement +16.5 ps at SS; the tree's repair +29.1 ps with 1,047 hold buffers, global route
+24.5 ps with 249 more and 459,564 um of wire. Five edges stayed over the adjusted capacity by one track, at (81.5,
12.0) and (87.2, 8.6) just above the south pins, at (104.3, 31.4) and (109.4, 25.7) by the scoreboard, and at (22.8,
70.1) in the band of the west leg; the tightest area was (74.1, 27.4) to (76.4, 29.6) um at 106%. Detailed routing
ended with no violation, and all nine own checks passed, the test top of the abstract among them::

    abstract top: 767 of 767 signal nets connected, 0 router violations, VDD 11 of 11 M9 straps, VSS 11 of 11 M9 straps
    abstract top routed clean

What was not checked
--------------------

* Compact-1, compact-2 and compact-4 were not routed or signed off; compact-4's placement path of -62.1 ps was not
  read.
* The edges over the adjusted capacity were not removed. Their places change from run to run, and detailed routing
  ended clean in every run that reached it.
