Runs
====

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) with 5% derates (10% on the macros),
uncertainty, scan flops and clock gates in. Placed timing has ideal clocks. Area is standard cells plus macros.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - count-96
     - e913a71 (RTL before the history injection bit)
     - synthesis
     - +2 (estimate)
     - —
     - —
     - —
     - —
     - 6,136
     - 001
   * - count-112
     - same
     - synthesis
     - +3 (estimate)
     - —
     - —
     - —
     - —
     - 6,591
     - 001
   * - count-128
     - same
     - synthesis
     - +4 (estimate)
     - —
     - —
     - —
     - —
     - 6,936
     - 001
   * - place-112
     - e913a71
     - global and detailed placement
     - +71.1
     - 0
     - +21.1
     - 0 (27.6% of tracks)
     - —
     - 6,591 synthesized
     - 002
   * - place-128
     - 54de7f8
     - global and detailed placement
     - +89.0
     - 0
     - +20.8
     - 0
     - —
     - 6,955 synthesized
     - 002
   * - signoff-1
     - e6b2efc (RTL), flow before 287ae1c
     - routed, GDS, whole sign-off
     - +46.8 (SS)
     - 0
     - +12.3 (FF)
     - 0 after detailed routing
     - 0
     - 5,989 cells + 1,966 macros
     - 003
   * - signoff-2
     - 63bba62 (RTL of e6b2efc)
     - routed, GDS, whole sign-off: PASS
     - +53.4 (SS)
     - 0
     - +11.4 (FF)
     - 0 after detailed routing
     - 0
     - 5,967 cells + 1,966 macros
     - 004
   * - signoff-3
     - 4c5ecae (RTL of e6b2efc), clean checkout
     - routed, GDS, whole sign-off: PASS, views
     - +53.4 (SS)
     - 0
     - +11.4 (FF)
     - 0 after detailed routing
     - 0
     - 5,967 cells + 1,966 macros
     - 005
   * - pins-1
     - 4fbb460 (layout), working tree with the views and faults
     - routed, GDS, whole sign-off: FAIL on faults only
     - +76.1 (SS)
     - 0
     - +12.2 (FF)
     - 0 after detailed routing
     - 0, router count 0
     - 6,000 cells + 1,966 macros
     - 006
   * - signoff-4
     - d9f0070, clean checkout
     - routed, GDS, whole sign-off, views, release run: PASS, release PASS
     - +76.1 (SS)
     - 0
     - +12.2 (FF)
     - 0 after detailed routing
     - 0, router count 0
     - 6,000 cells + 1,966 macros
     - 007
   * - eco-1
     - working copy before ef0ee83
     - ECO on the 1.0 database, routed, sign-off
     - -37.7 (SS)
     - -220
     - —
     - 0 after detailed routing
     - 0
     - 6,003 cells + 1,966 macros
     - 008
   * - eco-2
     - same
     - ECO, routed, timing only
     - +1.2 (SS)
     - 0
     - -0.2 (FF)
     - 0 after detailed routing
     - —
     - 6,003 cells + 1,966 macros
     - 008
   * - eco-3
     - ef0ee83
     - ECO, routed, whole sign-off with the figures recorded
     - +25.4 (SS)
     - 0
     - +13.1 (FF)
     - 0 after detailed routing
     - 0
     - 6,003 cells + 1,966 macros
     - 008
   * - signoff-5
     - 686e259, clean checkout
     - both releases routed, whole sign-off of both: the ECO PASS, 1.0 FAIL on five faults whose copies lacked files
     - +25.4 (SS)
     - 0
     - +13.1 (FF)
     - 0 after detailed routing
     - 0, router count 0
     - 6,003 cells + 1,966 macros
     - 008
   * - signoff-6
     - 8b2c50f, clean checkout
     - both releases routed, whole sign-off of both, views, release run of the ECO and three more DRC draws
     - +25.4 (SS)
     - 0
     - +13.1 (FF)
     - 0 after detailed routing
     - 0, router count 0
     - 6,003 cells + 1,966 macros
     - 008
   * - grade-1
     - 0312500 without the pin file (working tree)
     - speed grade at 1.000 ns, routed, slack and electrical checks; the pin placer moved 717 pins
     - +35.9 placed, +32.2 routed (SS)
     - 0
     - +16.8 (FF)
     - —
     - —
     - 6,972 synthesized + 1,966 macros
     - 009
   * - grade-2
     - 0312500
     - speed grade with 1.x's pins, routed, whole sign-off: all pass but ``record`` (no row yet), own checks, views
     - +51.1 placed, +29.4 routed (SS)
     - 0
     - +14.2 (FF)
     - 1 gcell edge one track over its adjusted capacity, with free tracks; 0 after detailed routing
     - 0, router count 0
     - 5,911 cells + 1,966 macros
     - 009
   * - grade-3
     - 0312500 (the same design inputs)
     - whole sign-off of the grade with its figures recorded: PASS
     - +29.4 (SS)
     - 0
     - +14.2 (FF)
     - as grade-2
     - 0, router count 0
     - 5,911 cells + 1,966 macros
     - 009
   * - signoff-7
     - 3aa8713, clean checkout
     - all three releases routed, whole sign-off of each, views, release run of the grade and three more DRC draws
     - +29.4 (SS, 2.0)
     - 0
     - +14.2 (FF, 2.0)
     - as grade-2
     - 0, router count 0
     - 5,911 cells + 1,966 macros (2.0)
     - 009
   * - spares-1
     - 526f687 with the spares stage (working tree)
     - 2.1 base routed; tie nets named as their tie cells, which the sign-off netlist reader refuses
     - +43.0 (SS)
     - 0
     - +13.8 (FF)
     - —
     - 0, router count 0
     - 6,075 cells + 1,966 macros
     - 010
   * - spares-2
     - 526f687 with the spares stage (working tree)
     - 2.1 base, tie nets renamed, whole sign-off: all pass but ``record`` (no row yet), own checks
     - +43.0 (SS)
     - 0
     - +13.8 (FF)
     - 0 after detailed routing
     - 0, router count 0
     - 6,075 cells + 1,966 macros
     - 010
   * - spares-3
     - 1758dba (working tree)
     - whole sign-off of the base with its figures recorded: PASS
     - +43.0 (SS)
     - 0
     - +13.8 (FF)
     - as spares-2
     - 0, router count 0
     - 6,075 cells + 1,966 macros
     - 010
   * - eco-1
     - working tree
     - ECO on the 2.1 base: register by the register port; placement-estimated timing
     - +120.0 (SS, new path)
     - —
     - —
     - —
     - 0 in the ECO's routing
     - —
     - 010
   * - eco-2
     - working tree
     - the OAI21 by the head group's registers; placement-estimated timing
     - +37.5 (SS, new path)
     - —
     - —
     - —
     - 0 in the ECO's routing
     - —
     - 010
   * - eco-3
     - working tree
     - register by the slot check, NOR2 by the head group; placement-estimated timing
     - +117.2 (SS, new path)
     - —
     - +59.5 (FF, new endpoints)
     - —
     - 0 in the ECO's routing
     - —
     - 010
   * - eco-4
     - working tree, mapping of eco-3
     - whole sign-off of the ECO: all pass but ``record`` (no row yet); own checks
     - +43.0 (SS)
     - 0
     - +13.8 (FF)
     - —
     - 0, router count 0
     - 6,075 cells + 1,966 macros
     - 010
   * - eco-5
     - 1758dba (working tree)
     - whole sign-off of the ECO with its figures recorded: PASS
     - +43.0 (SS)
     - 0
     - +13.8 (FF)
     - —
     - 0, router count 0
     - 6,075 cells + 1,966 macros
     - 010
   * - signoff-8
     - c19de86, clean checkout
     - all five configurations routed, whole sign-off of each, views, release run of 2.1 and three more DRC draws
     - +43.0 (SS, 2.1)
     - 0
     - +13.8 (FF, 2.1)
     - 0 after detailed routing
     - 0, router count 0
     - 6,075 cells + 1,966 macros (2.1)
     - 010
   * - rev2-1
     - 5e73d70
     - 2.2 routed, GDS, timing, electrical and clock checks: ``port_buffers`` fails on ``scan_out[6]`` and ``[7]``
     - +61.2 placed, +38.8 routed (SS)
     - 0
     - +9.4 (FF)
     - 2 gcell edges 2 tracks over their adjusted capacity, with free tracks; 0 after detailed routing
     - 0, router count 0
     - 6,046 cells + 1,966 macros
     - 012
   * - rev2-2
     - 3381d04
     - 2.2 with spare flops on ``cfg_clk`` and scan port buffers, routed, timing, electrical and clock checks pass;
       chain 6 ends on a synchronizer's first stage, which ``crossings`` fails
     - +60.9 placed, +41.9 routed (SS)
     - 0
     - +13.4 (FF)
     - as rev2-1
     - 0, router count 0
     - 6,119 cells + 1,966 macros
     - 012
   * - rev2-3
     - 925f70a
     - 2.2 with chain ends kept off synchronizer first stages, routed, GDS, own checks, whole sign-off: all pass but
       ``record`` (no row yet); a second run with ``--record``: PASS
     - +58.8 placed, +39.9 routed (SS)
     - 0
     - +12.5 (FF)
     - as rev2-1
     - 0, router count 0
     - 6,061 cells + 1,966 macros
     - 012
   * - refill-1
     - 44d44ee
     - synthesis of 2.2's first rule beside 2.1 at 1000 ps
     - +1 (estimate)
     - —
     - —
     - —
     - —
     - 7,008 synthesized (2.1: 7,047)
     - 011
   * - refill-2
     - 44d44ee
     - the first rule's gate modelled on the routed 2.1 base of signoff-8, sign-off parasitics plus the
       placement-estimated change
     - +55.0 (SS, new path, estimate)
     - —
     - —
     - —
     - —
     - —
     - 011
   * - refill-3
     - 44d44ee
     - the first rule as a metal-only fix on the 2.1 base's spares (20 spares from 6 clusters; per-tag gates counted)
     - -47.6 (SS, new path, estimate)
     - —
     - —
     - —
     - —
     - —
     - 011
   * - refill-4
     - 8e00af3 (working tree)
     - synthesis of 2.1 and of 2.2's merge at 1000 ps; 2.1 byte-identical to signoff-8
     - 0 (estimate, 2.2), +1 (estimate, 2.1)
     - —
     - —
     - —
     - —
     - 7,056 synthesized (2.2)
     - 011
   * - refill-5
     - 8e00af3 (working tree)
     - 2.2's merge modelled on the routed 2.1 base of signoff-8 as a gate a tag
     - -254.3 into the free vector, -250.5 into the pick register (SS, estimate); ``pick_take`` +55.5
     - —
     - —
     - —
     - —
     - —
     - 011
   * - refill-6
     - 8e00af3 (working tree)
     - the merge as a metal-only fix on the same base: ``pick_take`` from spares, per-tag gates counted (357 spares)
     - -81.5 through ``pick_refill``, +18.4 through ``pick_hold`` (SS, estimate)
     - —
     - —
     - —
     - —
     - —
     - 011
   * - refill-7
     - 8e00af3 (working tree)
     - 2.2's merge placed (``make VARIANT=rev2 place``, ``pick-merge-placed``)
     - +40.8 placed (SS); through ``pick_merge`` +75.4
     - 0
     - -5.0 placed (FF)
     - —
     - —
     - 7,708 design area at placement
     - 011
   * - rev2-4
     - 7abd72e
     - 2.2's merge with the layout of rev2-3, routed; own checks 9 of 9; the whole sign-off stopped by hand in the DRC
       deck, every check before it passing, once the bench found groups without destinations keeping a short pick
     - +40.6 placed (SS)
     - 0
     - +2.6 placed (FF)
     - as rev2-1
     - 0, router count 0
     - —
     - 013
   * - rev2-5
     - 5a2d08f, clean worktree
     - 2.2 with the merge's take-count term, routed at 8 threads; own checks 9 of 9; whole sign-off with its figures
       recorded: PASS
     - +45.6 (SS)
     - 0
     - +12.8 (FF)
     - as rev2-1
     - 0, router count 0
     - 6,191 cells + 1,966 macros
     - 013
   * - signoff-9
     - d8b99d2, clean checkout
     - all six configurations routed, whole sign-off of each, views; release run of 2.2 and three more DRC draws in
       rev2-5's worktree at the same commit
     - +45.6 (SS, 2.2)
     - 0
     - +12.8 (FF, 2.2)
     - 0 after detailed routing
     - 0, router count 0
     - 6,191 cells + 1,966 macros (2.2)
     - 013
   * - compact-1
     - bb1402b, working build
     - 3.0's L, pins scaled by edge, density 0.70, to global route
     - +40.5 placed, +25.5 after global route
     - 0
     - —
     - 4 gcell edges by one track, free tracks left
     - —
     - 5,439 cells + 1,966 macros (synthesized)
     - 014
   * - compact-2
     - bb1402b with density 0.64, working build
     - to global route
     - +23.3 placed, +24.0 after global route
     - 0
     - —
     - 3 gcell edges by one track
     - —
     - as compact-1
     - 014
   * - compact-3
     - c13334d, working build
     - density 0.70, clk chains in leaf order after the tree, to GDS; sign-off of timing, layout, power and drop:
       PASS; abstract's test top: 4 violations
     - +37.3 (SS)
     - 0
     - +11.4 (FF)
     - 1 gcell edge by one track
     - 0, router count 0
     - 6,178 cells + 1,966 macros
     - 014
   * - compact-4
     - e7876e3, working build
     - south pins off the retire slots' walls, to global route
     - -62.1 placed (one path), +30.2 after global route
     - -62.1 placed
     - —
     - 8 gcell edges by one track
     - —
     - as compact-1
     - 014
   * - compact-5
     - 697bb13, working build
     - south pins at release 1.0's steps, to GDS; own checks 8 of 9 (abstract's test top: 1 violation)
     - +20.2 placed, +25.1 after global route
     - 0
     - —
     - 3 gcell edges by one track
     - 0, router count 0
     - as compact-1
     - 014
   * - compact-6
     - d95ed9b, working build
     - south pins also off the notch edge's line, to GDS; own checks 9 of 9; whole sign-off with its figures
       recorded: PASS
     - +39.2 (SS)
     - 0
     - +13.9 (FF)
     - 5 gcell edges by one track, free tracks left
     - 0, router count 0
     - 6,099 cells + 1,966 macros
     - 014
   * - signoff-10
     - d762f3a, clean checkout
     - all seven configurations routed, whole sign-off of each, views; release run of 3.0 and three more DRC draws
       in the same clone
     - +39.2 (SS, 3.0)
     - 0
     - +13.9 (FF, 3.0)
     - 5 gcell edges by one track, free tracks left (3.0)
     - 0, router count 0
     - 6,099 cells + 1,966 macros (3.0)
     - 015
   * - compact-7
     - working build, 3.0's patched copy before its bench was final (the RTL as in 262855f)
     - 3.0's mended netlist to GDS; sign-off's timing, electrical and clock checks: PASS
     - -32.5 placed, +47.7 (SS)
     - 0
     - +12.2 (FF)
     - 1 gcell edge by one track, free tracks left
     - 0, router count 0
     - 6,375 cells + 1,966 macros
     - 016
   * - compact-8
     - 262855f, clean checkout; constraints of 18e0ab2 after it
     - to GDS, own checks 9 of 9, whole sign-off recording 3.0's figures: FAIL (exceptions only); the layout again
       with 18e0ab2's constraints, byte for byte the same, and the exception figures recorded
     - +47.7 (SS)
     - 0
     - +12.2 (FF)
     - 1 gcell edge by one track, free tracks left
     - 0, router count 0
     - 6,375 cells + 1,966 macros
     - 016
   * - signoff-11
     - 1f7a110, clean checkout
     - the six older configurations against the new static drop bar; 2.0, 2.1 and 2.2 PASS, the other three stopped
       before their verdicts for the closing run
     - as signoff-10
     - 0
     - as signoff-10
     - as signoff-10
     - 0, router count 0
     - as signoff-10
     - 016
   * - signoff-12
     - 18e0ab2, clean checkout
     - all seven layouts as before, byte for byte; the views of 2.0, 2.1, 2.2 and 3.0 stopped on the constraints'
       environment setting; 2.0 SIGNOFF PASS with 7 of 8 own checks; stopped for signoff-13
     - as signoff-13
     - 0
     - as signoff-13
     - as signoff-13
     - 0, router count 0
     - as signoff-13
     - 016
   * - signoff-13
     - ae1a7fc, clean checkout
     - all seven configurations routed, whole sign-off of each with the static drop bar at 18.9 mV, views: PASS;
       no release run
     - +47.7 (SS, 3.0)
     - 0
     - +12.2 (FF, 3.0)
     - 1 gcell edge by one track, free tracks left (3.0)
     - 0, router count 0
     - 6,375 cells + 1,966 macros (3.0)
     - 016
   * - release-3.0
     - d611034, clean checkout
     - 3.0 to GDS (DEF as in signoff-13), views, ``--release`` run of 3.0 and three more DRC draws: PASS, 80 of 180
       windows checked
     - +47.7 (SS, 3.0)
     - 0
     - +12.2 (FF, 3.0)
     - 1 gcell edge by one track, free tracks left (3.0)
     - 0, router count 0
     - 6,375 cells + 1,966 macros (3.0)
     - 017
   * - compact-9
     - 53cfefe, clean checkout
     - 3.0 with the acknowledge synchronizer cleared, to GDS (the working build gave the same DEF), own checks 9 of
       9, whole sign-off with ``--record``: PASS
     - +32.3 (SS, 3.0)
     - 0
     - +13.4 (FF, 3.0)
     - 9 gcell edges by one track each, free tracks left (3.0)
     - 0, router count 0
     - 6,374 cells + 1,966 macros (3.0)
     - 018
   * - signoff-14
     - 026ee88, clean checkout
     - 3.0 to GDS (DEF as in compact-9), own checks 9 of 9, views, ``--release`` run of 3.0 and three more DRC draws:
       PASS, 79 of 180 windows checked
     - +32.3 (SS, 3.0)
     - 0
     - +13.4 (FF, 3.0)
     - 9 gcell edges by one track each, free tracks left (3.0)
     - 0, router count 0
     - 6,374 cells + 1,966 macros (3.0)
     - 018
