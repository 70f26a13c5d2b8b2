006 Notch pins, the clock-skew reading and the timing models
============================================================

Run signoff-3 passed sign-off, but the router's own count ended at 50 markers, the clock-skew script read the
insertion about 75 ps low, and the hand-off models stated 19 ps less setup slack than sign-off. This record covers the
causes, the fixes, and run pins-1: the layout rebuilt with the fixes at eight threads (``make gds place`` on the
working tree of commit 4fbb460) and a whole sign-off run on it, the first with the project's faults.

Router markers at the notch pins
--------------------------------

The router's last pass reported 50 violations between ports and the notch of the die, which it counts as an
obstruction, 16 end-of-line and 16 shorts on M4 and 9 of each on M5 (excerpt in ``tools/log_excerpts.rst``).

Each of the 16 flush pins (M4) and 9 retire pins (M5) was drawn up to the notch edge, at x = 68.418 or y = 81.270 um,
and touched the notch, which the router treats as an obstruction of wide metal. The kit's M4 and M5 spacing table
asks 72 nm between metal wider than 24 nm and any other shape. We moved the 25 pins back from the edge on the global
route database and ran only the detailed router:

==========  =========================================
Set-back    Router markers
==========  =========================================
0           50 (short and end-of-line at every pin)
25 nm       25 (metal spacing)
48 nm       25 (metal spacing)
72 nm       0
==========  =========================================

``flow/pins.tcl`` now places every notch pin 72 nm inside its edge. The rebuilt block routes with no marker. A top
must now reach those pins across 72 nm of the block, so the abstract leaves a slot open in front of each, and the new
abstract check routes them (``doc/integration.rst``). Slots of 0.096 um on each side of the pin routed clean in the
test top; 0 to 0.048 um left 82 to 112 violations at the slot walls.

Clock-skew script
-----------------

On the routed DEF the script read 163.3 ps of insertion at SS where sign-off reads 237.8 ps. Its extraction was the
same as sign-off's to the byte (SPEF written out and compared), and with sign-off's SPEF read into each corner it
read 237.8 ps. Extraction in a session with two corners annotated only one of them, and the slow corner then timed the
clock wires without their resistance. The script now writes its SPEF out and reads it back for each corner.

========================  ===============  ===============  ==========
Figure at SS              Before           After            Sign-off
========================  ===============  ===============  ==========
clk insertion, mean       163.3 ps         237.8 ps         237.8 ps
clk skew                  24.8 ps          22.8 ps          22.8 ps
clk insertion at FF       93.3 ps          138.9 ps         138.9 ps
========================  ===============  ===============  ==========

On the placed design, its bad input, it still fails (3,620 port registers outside the bound).

Timing models
-------------

On the signoff-3 database, func at SS, with the same derates, register-file view and clock settings:

=========================================================  ========  ========
Session                                                    Setup     Hold
=========================================================  ========  ========
Router's timer, flow's extraction, no port drivers (old)   +34.4     −0.8
Router's timer, sign-off's extraction, no port drivers     +44.1     −1.7
Router's timer, sign-off's extraction, drivers on          +42.0     +27.7
Sign-off's timer, sign-off's extraction, drivers on        +53.4     +30.8
=========================================================  ========  ========

The flow's SPEF carries a median 11% more wire capacitance per net than sign-off's (about 10 ps), and on identical
inputs the router's timer reads about 11 ps less setup. The views are now written by sign-off's timer from the
parasitics of a timing run of sign-off on the same database, and each of the six models states the internal slack
that sign-off finds.

Run pins-1
----------

::

    PASS  slack        36 of 36 items passed, 1146 s
    PASS  routing      6 of 6 items passed, 1525 s
    PASS  drc          3 of 3 items passed, 2028 s
    PASS  mutants      2 of 2 items passed, 2114 s
    FAIL  faults       6 of 10 items passed, 407 s
            error floorplan_broken: the command prints 'figures miss their targets' without the fault too
            error instance_count_broken: the command prints 'figures miss their targets' without the fault too
            fail scan_no_shift: the command exited with 2 and did not print 'SCAN FAIL'
            error clock_tree_missing: the command prints 'port registers outside the bound' without the fault too
    SIGNOFF FAIL prn (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed. Three faults were told to look for a phrase that the clean run prints too ("0 figures miss
their targets"); they now look for ``MISS``, which only a failing figure prints. The scan-shift target printed only
the first 20 error lines on a failure, which cut off the ``SCAN FAIL`` verdict; it now prints ten and then the
verdict. The bench faults, the cut scan link and the dropped reset were caught as planted.

The renewed record (``runs/signoff.csv``) comes from this database:

======================  ===========  ===========
Figure                  signoff-3    pins-1
======================  ===========  ===========
Setup WNS, SS           +53.4 ps     +76.1 ps
Hold WNS, FF            +11.4 ps     +12.2 ps
Clock latency, SS       239.0 ps     237.8 ps
Port skew               19.8 ps      16.3 ps
Router markers          50           0
Placed cells            45,650       45,994
Cell area               5,967 um²    6,000 um²
Wire length             373,204 um   374,500 um
Power (TT)              56.29 mW     56.31 mW
IR drop                 1.88%        1.88%
======================  ===========  ===========

The moved pins changed the placement's start, and the tree and repairs came out differently; the gain in setup
slack is not a design change. Mutants: 29 of 30 and 20 of 20, with the snapshot-slot survivor now caught by the
limits run.
