015 Release 3.0: the closing run
================================

Release 3.0 is laid out with the flow of run compact-6 (record 014), which has not changed since. Run signoff-10 is
its closing run: every release rebuilt from a clean checkout and judged, with the release bars on ``prn_compact``.

Run signoff-10: the closing run
-------------------------------

``make signoff`` ran on a clean clone of commit d762f3a with an empty build link (``/var/cache/prn-rel8``). It built
the five layouts that start from a netlist side by side, each on three cores at eight threads (1.0 and the ECO on it,
the speed grade, the 2.1 base and the ECO on that, 2.2, and 3.0), which took 6 minutes, and then judged the seven
configurations in four lanes: 2.2 then the 2.1 base on cores 0 to 3, 2.1 then 1.0 on cores 4 to 7, 2.0 then 1.1 on
cores 8 to 11, and 3.0 alone on cores 12 to 14. The six older layouts came out byte for byte as in run signoff-9
(``6_final.def`` sha256):

=============  ==========  =============
Release        sha256      As in run
=============  ==========  =============
1.0            9844e8bb..  signoff-9
1.1            ba9ff319..  signoff-9
2.0            673afb38..  signoff-9
2.1 base       b1665e98..  signoff-9
2.1            51d30d7d..  signoff-9
2.2            e2b67b99..  signoff-9
3.0            f920bb3f..  compact-6, by its figures
=============  ==========  =============

Run compact-6 recorded no hash of its DEF. Its 23 figures in ``runs/signoff.csv`` equal this run's at every digit
that the file holds (setup +39.202 ps at SS, 46,437 placed cells, 357,231 um of wire among them), and the sign-off
command's record check passed 25 of 25 on them.

``make signoff`` took 3 h 18 min 47 s and passed every configuration with every own check. 3.0's lane ended after
1 h 43 min and the other three after 3 h 7 min to 3 h 13 min; from the end of 3.0's lane on, ``make release`` ran
beside them on cores 8 to 14, which it shared with the lane on cores 8 to 11::

    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prn_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prn_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prn_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks were 8 of 8 on 1.0, 1.1 and 2.0 and 9 of 9, with the spares report, on the 2.1 base, 2.1, 2.2 and 3.0. On
3.0 they were equivalence from 2.2's RTL to its synthesized netlist and from that to the routed netlist, the
floorplan check, the port-register skew, scan shift through all eight chains, known outputs after reset, the instance
count, the views, the abstract in the test top with the notch blocked, and the spares report.

``make release`` (the release bars on ``prn_compact`` and the DRC deck on three more draws of windows) ran in the same
clone once 3.0's lane had passed, on cores 8 to 14, beside the last three lanes. Its database is the one above. It
took 1 h 31 min 18 s and passed (``"release": true`` in its report)::

    SIGNOFF PASS prn_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    build/signoff-release-compact: pass, 36 windows (36 not checked before), 0 violations, 35502 stock markers
    build/signoff-drc-compact-2: pass, 36 windows (21 not checked before), 0 violations, 34920 stock markers
    build/signoff-drc-compact-3: pass, 36 windows (14 not checked before), 0 violations, 34410 stock markers
    build/signoff-drc-compact-4: pass, 36 windows (7 not checked before), 0 violations, 34577 stock markers
    78 distinct windows checked

The smaller die has 180 windows, against 2.2's 238, and the deck samples 36 of them a run. The four draws checked 78
of the 180 and found no violation; 102 windows were never checked.

CI alone
--------

``.ci/run`` ran alone on the machine's 15 cores, on a clean clone with an empty HOME, once on commit d762f3a after the
release run and once on commit 9683fc4, which changes only documents and records. Both passed all twelve steps, in
five lanes of three cores:

==========================================================  ===========  ===========
Lane and steps                                              d762f3a      9683fc4
==========================================================  ===========  ===========
1: rev2-function, known-misses, bench-sim, bench-fails      1,288 s      1,294 s
2: metal-eco-function, rev2-flow                            1,606 s      1,598 s
3: signoff-function, compact-flow                           1,400 s      1,318 s
4: eco-function, spares-flow                                1,484 s      1,473 s
5: ci-flow, grade-flow                                      1,401 s      1,401 s
``.ci/run``, wall                                           26 min 45 s  26 min 38 s
==========================================================  ===========  ===========

The run of commit a262f6e in the layout work (record 014's flow, with the same steps and lanes) took 10 min 34 s on
this kind of machine before a restart. Its log was not kept, and nothing that CI builds or checks changed between
a262f6e and d762f3a, so the difference lies in the host, which was not measured then. Today's two runs agree within
7 s. The lanes end within 5 min 20 s of each other, and 2.2's function checks with their mutants take 21 minutes
alone, so no arrangement of these lanes brings CI under the 20 minutes it aims at on this host. That stays open.

3.0 against 2.2
---------------

From sign-off, the floorplan check, ``make scan-measure`` on the routed design and the route logs, all of this run:

=============================================  ======================  ======================
Figure                                         2.2                     3.0
=============================================  ======================  ======================
Die (bounding box)                             136.836 x 162.540 um,   119.232 x 149.040 um,
                                               22,241 um²              17,770 um²
Core of the L                                  16,039 um²              12,753 um²
Utilization on the L, at the start and placed  46.2%, 49.3%            58.1%, 61.8%
Cell area                                      6,190.8 um²             6,099.0 um²
Placed cells, spares among them                47,580, 1,246           46,437, 1,300
Wire length                                    375,458 um              357,231 um
Global route after repair                      no edge over capacity   5 gcell edges over the adjusted
                                                                       capacity by one track, free
                                                                       tracks left
Router violations                              0                       0
Setup WNS at SS, TT, FF (``func``)             +45.6, +172.8,          +39.2, +167.5,
                                               +241.3 ps               +229.3 ps
Hold WNS at SS, TT, FF                         +33.0, +21.9,           +27.5, +22.4,
                                               +12.8 ps                +13.9 ps
``clk`` insertion, skew at SS                  244.3, 23.3 ps          243.9, 39.1 ps
``clk`` insertion, skew at FF                  144.0, 20.8 ps          141.0, 21.7 ps
Skew at the port registers                     15.8 ps                 18.0 ps
Power at TT, macros, leakage                   65.4, 51.0, 0.94 mW     65.1, 51.0, 0.95 mW
Static drop, worst rail                        15.1 mV, 2.39% of       12.5 mV, 1.98% of
                                               0.63 V                  0.63 V
``clk`` links on one leaf of the tree          1,929 of 4,548 (42.4%)  4,133 of 4,551 (90.8%)
Hold buffers on scan links, their area         582, 43.7 um²           93, 7.1 um²
``clk`` scan wire against the snake, routed    1.068 x (14,225 um)     0.836 x (10,656 um)
=============================================  ======================  ======================

The worst setup path at SS runs from ``rst_n`` to ``u_free_list.free[106]`` (+39.2 ps); the worst hold path at FF
is a scan link. 3.0 keeps 2.2's cells within 1.5% of area with 1,143 fewer placed cells, since the shorter wires need
fewer repair buffers, and 5% less wire. Its clock tree spreads wider at SS (39.1 against 23.3 ps), while the port
registers stay within 18.0 ps of the mean arrival, against the bound of 5% of the period (50 ps).

The chains of 2.2 join flops of one leaf in 42.4% of the ``clk`` links, and repair put 582 hold buffers on its scan
links, 580 of them on ``clk`` chains and only 7 on links within one leaf. 3.0 orders each ``clk`` chain by leaf once
the tree is built: 90.8% of the links stay on one leaf, the scan links take 93 hold buffers (at most 291 was the
goal), and the ``clk`` scan wire is 0.836 times the snake (at most 1.15).

What was not checked
--------------------

* 102 of the die's 180 DRC windows, and antenna rules, which the kit does not have.
* The register-file macros have a typical view only, so the macro paths, the power and the drop are estimates, as in
  every release.
* CI misses its aim of about 20 minutes on today's host (26 min 38 s alone).
* The abstract was routed only in the test top, with the notch blocked. No core top has been built against it.
* The floorplan check judges the chains as stitched, on the placed design; the chains as reordered after the tree are
  measured by ``make scan-measure`` and bounded by the flow's own step, not by the floorplan check.
