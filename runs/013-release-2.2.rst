013 Release 2.2: the merge on its own layout, and the closing run
=================================================================

Release 2.2's function changed twice after the layout runs of record 012, which laid out the first rule of the fix.
The review of the specification's section turned that rule down (R39 to R48), and the pick became a merge: while
staging is full and R1 takes no tag from it, the pick's own tags join the first stage's choice. The bench's directed
cases for the review's findings then found groups without destinations renamed back to back, which the merge left
out until its term read R1's destination count as well. Runs rev2-4 and rev2-5 laid out the two merges with the flow
of rev2-3, and run signoff-9 is the closing run.

Run rev2-4: the merge
---------------------

Commit 7abd72e, in the working build on cores 10 to 14. Synthesis met 1,000 ps by 0 ps of its estimate (39,772
cells), and placement reached +40.6 ps at SS with ideal clocks (+61.2 ps with the first rule). All nine own checks
passed, and the whole sign-off passed every check up to the DRC deck, where it was stopped by hand once the bench had
found the case above (``burst_after_plain_groups``). The run showed that the merge closes on the flow of rev2-3.

Run rev2-5: the merge with the take-count term
----------------------------------------------

Commit 5a2d08f, in a clean worktree with an empty build link, laid out at 8 threads (as ``make signoff`` does) on
cores 5 to 14. ``pick_merge`` is now ``stage_count[3] & ~(take & |take_count)``, which still comes from registers.
All nine own checks passed, and the whole sign-off, run with ``--record`` to write 2.2's figures into
``runs/signoff.csv``, passed::

    PASS  slack        36 of 36 items passed, 1358 s
    PASS  mutants      2 of 2 items passed, 1843 s
    PASS  faults       5 of 5 items passed, 360 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prn_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path at SS now runs through the new term, from ``r1_valid`` (R1's valid, which gates the take) to
``u_free_list.free[87]``, with +45.6 ps. The worst hold path at FF is a scan link, from the spare flop of cluster
r01c09 to ``iq_src_tag[32]``'s SI, with +12.8 ps. The ``cfg_clk`` spare flops stand beside r19c05, r19c03, r19c01 and
r17c03, 5.1 to 22.5 um from the register port's centre, and the largest distance from a ``cfg_clk`` register to one is
9.3 um.

Run signoff-9: the closing run
------------------------------

``make signoff`` ran on a clean clone of commit d8b99d2 with an empty build link (``/var/cache/prn-rel7``). It
rebuilt the six layouts and judged them in three lanes: 1.0 then the 2.1 base on cores 0 to 4, 1.1 then the 2.1 ECO on
cores 5 to 9, and 2.0 then 2.2 on cores 10 to 14. The five older layouts came out byte for byte as in run signoff-8,
and 2.2's as in run rev2-5 (``6_final.def`` sha256):

=============  ==========  =============
Release        sha256      As in run
=============  ==========  =============
1.0            9844e8bb..  signoff-8
1.1            ba9ff319..  signoff-8
2.0            673afb38..  signoff-8
2.1 base       b1665e98..  signoff-8
2.1            51d30d7d..  signoff-8
2.2            e2b67b99..  rev2-5
=============  ==========  =============

``make signoff`` took 159 min 4 s and passed every configuration with every own check::

    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prn_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prn_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prn_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks were 8 of 8 on 1.0, 1.1 and 2.0 and 9 of 9, with the spares report, on the 2.1 base, 2.1 and 2.2. On 2.2
the floorplan check held the chains to the rule (``clk`` scan wire 1.072 times the snake, 8 of 4,548 links stepping
back; ``cfg_clk`` 1.060 times, 1 of 28), and the record check found 2.2's figures within 2% of those that run rev2-5
wrote. CI (``.ci/run`` on a clean clone of d8b99d2 with an empty HOME) passed all eleven steps in 33 min 19 s beside
the lanes.

``make release``, the release bars on ``prn_rev2`` and the DRC deck on three more draws of windows, ran in the
worktree of run rev2-5, brought to the same commit (d8b99d2), on cores 8 to 14 beside the lanes. Its database is the
one above. It took 69 min 43 s and passed (``"release": true`` in its report)::

    SIGNOFF PASS prn_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    build/signoff-release-rev2: pass, 48 windows (48 not checked before), 0 violations, 39867 stock markers
    build/signoff-drc-rev2-2: pass, 48 windows (26 not checked before), 0 violations, 40841 stock markers
    build/signoff-drc-rev2-3: pass, 48 windows (20 not checked before), 0 violations, 38576 stock markers
    build/signoff-drc-rev2-4: pass, 48 windows (11 not checked before), 0 violations, 40909 stock markers
    105 distinct windows checked

The four draws checked 105 of the die's 238 windows and found no violation. 133 windows were never checked.

Release 2.2 against release 2.1 and its base, from sign-off and, for the chains, ``make scan-measure`` on the placed
design and the routed netlist of each:

=============================================  ==================  ==================  ==================
Figure                                         2.1 base            2.1                 2.2
=============================================  ==================  ==================  ==================
Setup WNS at SS, TT, FF (``func``)             +43.0, +186.8,      +43.0, +186.8,      +45.6, +172.8,
                                               +244.5 ps           +244.1 ps           +241.3 ps
Hold WNS at SS, TT, FF                         +36.3, +22.2,       +36.3, +22.2,       +33.0, +21.9,
                                               +13.8 ps            +13.8 ps            +12.8 ps
Synthesized cells (sign-off's figure)          38,669              39,731 (reference)  39,442
Placed cells, spares among them                46,267, 1,242       46,267, 1,242       47,580, 1,246
Cell area                                      6,074.9 um²         6,074.9 um²         6,190.8 um²
Wire length                                    382,286 um          382,627 um          375,458 um
``clk`` insertion, skew at SS                  241.1, 22.0 ps      241.1, 21.8 ps      244.3, 23.3 ps
Port register skew                             15.3 ps             15.3 ps             15.8 ps
Power at TT, leakage                           65.4, 0.93 mW       65.4, 0.93 mW       65.4, 0.94 mW
Static drop, worst rail                        15.1 mV (2.15%)     15.1 mV (2.15%)     15.1 mV (2.15%)
Scan wire on the placed design                 17,034.5 um         as the base         14,363.4 um
``clk`` scan wire against the snake            1.246 x             as the base         1.068 x
Longest, shortest chain                        651, 25 flops       651, 25 flops       651, 29 flops
Hold buffers on scan links, their area         72, 5.5 um²         as the base         582, 43.7 um²
=============================================  ==================  ==================  ==================

The chains now follow the placement, and the scan wire is 16% shorter. Repair put eight times as many hold buffers on
the scan links. In the 2.1 base the placer had pulled the flops of each netlist-ordered chain together, and 76% of
the links joined flops on one leaf of the clock tree. A chain by location runs along its band and crosses leaf
clusters, and in a layout of the first rule (the same flow before the cfg_clk spares) only 41% of the links stayed on
one leaf, so more hops see skew and take a buffer. That share was not measured again on 2.2's final layout. They cost 38 um² and no
setup, and hold at FF is still set by a scan link (+12.8 ps, from the spare flop of cluster r01c09 to
``iq_src_tag[32]``'s SI). The ``cfg_clk`` chain's steps back across the bands (1 of 28 links) sit at the floorplan
check's bound of one.

What was not checked
--------------------

* 133 of the die's 238 DRC windows, and antenna rules, which the kit does not have.
* The register-file macros have a typical view only, so the macro paths, the power and the IR drop are estimates, as
  in every release.
* The bench reaches the merge's cases by counting tags, since it cannot see the pick. No mutant fell in the merge
  logic, and a copy that reloads the pick more often than needed would pass, since which tag a destination takes is
  free.
* The chains' hold buffers were counted, and not reduced.
