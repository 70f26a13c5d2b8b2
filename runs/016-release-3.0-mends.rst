016 Release 3.0: the pick's reload and the sampled configuration reset
======================================================================

Two defects were found in the RTL that release 3.0 shared with 2.2, and that releases 1.0 to 2.2 all have. Release
3.0 now has its own copy of the sources, 2.2's with two patches, and was laid out afresh once for both (run
compact-8). No ECO was made. The older releases stay as they are. The same runs also judged every configuration
against the new static drop bar of the locked limits, 2.7% of 0.7 V (18.9 mV).

The pick's reload
-----------------

A group with tags to spare waited a cycle when few tags below the pool limit were free. With ``POOL_LIMIT`` at 33
after both resets, tags 17 to 32 sit in staging and the pick, and the free vector holds none below the limit. Group A
takes four staged tags, so four pick tags land and four go back to the free vector. The first pick stage chose from
the free vector as it stood before that edge, so the four were not candidates and the pick reloaded empty. After B,
staging held four tags and the pick none, and C, which needs eight, waited an edge in the input stage. Release 2.2's
merge covers only the edge at which staging is full and R1 takes no tag.

In 3.0 every pick tag that does not land at the edge is a candidate (``unlanded`` in ``prn_free_list``). A pick tag
lands when its rank is below the room in staging. The rooms with and without the take are computed from registers,
so the take only selects between two compares, where 2.2 had ``pick_merge``.

The bench's model now checks every group presented with tags to spare, counted by the interface note's table of
freed tags, and requires it on ``iq_*`` four cycles after it was taken, with ``dec_ready`` high behind it. On 2.2's
RTL (``make compact-fixes``)::

    CHECK FAIL pick_reload_take cycle 196: groups of 4, 4 and 8 destinations with 16 tags free: taken in a+0 a+1 a+2 a+3 a+5 a+6, expected a+0 a+1 a+2 a+3 a+4 a+5
    CHECK FAIL pick_reload cycle 196: groups of 4, 4 and 8 destinations with 16 tags free: presented in a+4 a+5 a+7 a+8 a+9 a+10, expected a+4 a+5 a+6 a+7 a+8 a+9
    CHECK FAIL pick_reload_ready cycle 196: groups of 4, 4 and 8 destinations with 16 tags free: dec_ready low in a+4
    CHECK FAIL tags_to_spare cycle 152: group taken in cycle 144 with 5 destinations and 5 tags to spare is presented in cycle 152, expected 151

The random test at pool limits of 25 to 48, run alone with seed 1 at 1.0 ns, checked 3,099 groups on 3.0's RTL,
2,899 of them with fewer than eight tags beyond their need, and found none late. Seeds 1 to 12 of that test failed on
2.2's RTL and passed on 3.0's, at both periods.

The configuration reset
-----------------------

``prn_regs`` took the ``cfg_rst_n`` pin straight into the ``clk`` domain's synchronizer, so ``clk`` sampled it between
``cfg_clk`` edges. A low pulse from 37 ps to 2.3 ns after a ``cfg_clk`` edge, well inside the port's 4 ns budget,
reset ``CONTROL`` and ``POOL_LIMIT``::

    CHECK FAIL cfg_pulse_ignored cycle 283: address 0 reads 0x00000000, expected 0x00000019 under mask 0xffffffff
    CHECK FAIL register_read cycle 336: address 1 reads 0x00000080, expected 0x0000001e

In 3.0 a ``cfg_clk`` flop, ``config_reset_sampled``, samples the pin and the synchronizer takes its output. The
``cfg_clk`` side's request and acknowledge flops are still cleared by the pin at the same edge. The specification's
section Compact derivative gives why the handshake holds. The model no longer accepts a ``clk``-side reset before the
sampling edge, so the reset_cfg run now fails on 2.2's RTL as well, and it ends with twelve pulses under traffic, each
with an access under way.

The pin no longer reaches ``clk`` in 3.0, so the bound from ``cfg_rst_n`` to ``clk`` matched no path, and sign-off's
exceptions check failed on it in run compact-8::

    FAIL  exceptions   2 of 3 items passed, 1453 s
            fail paths: 2 of 12 exceptions match no path in any mode: set_max_delay at constraints/prn_func.sdc:90, set_max_delay at constraints/prn_shift.sdc:89

The constraints now leave that bound out when the environment names the sampled reset, which ``VARIANT=compact`` and
3.0's sign-off modes do. The layout came out byte for byte the same (``6_final.def`` bc0107f6..).

Twelve runs
-----------

Sign-off's design check takes at most twelve bench runs, and 2.2's description has twelve. The first try listed the
new tests as four more runs and failed (``fail bench/runs: 16 runs (at most 12)``). The tests now close the limits,
random and reset_cfg runs, and remain runnable alone, as ``make compact-fixes`` runs them.

Runs
----

* compact-7, in the working build: the mended netlist to GDS in 192 s on cores 9 to 14 at eight threads. Placement
  read -32.5 ps with ideal clocks, on the path from the pick through the rank to staging; sign-off's timing run gave
  +47.7 ps at SS and +12.2 ps hold at FF. The sign-off function checks on 3.0's copy passed, with 30 of 30 and 20 of
  20 mutants caught.
* compact-8, on a clean clone of 262855f: layout 223 s, own checks 9 of 9, and the whole sign-off with ``--record``
  (46 min), which failed only the exceptions check above. Its DEF equals compact-7's.
* signoff-11, on a clean clone of 1f7a110: the six older configurations against the new bar. 2.0, 2.1 and 2.2 passed
  with every own check; 1.0, 1.1 and the 2.1 base were stopped before their verdicts, since the closing run judges
  them again.
* signoff-12, on a clean clone of 18e0ab2: all seven layouts came out as below, but the views of 2.0, 2.1, 2.2 and
  3.0 stopped, since the hand-off SDC writer resolves only a one-line setting from the environment and refuses any
  other reference to it::

      Error: views_sdc.tcl, 83 a setting from the environment is left in prn_func.sdc

  The condition on ``PRN_CONFIG_RESET`` now reads a variable that one such line sets (commit ae1a7fc). The run was
  stopped after 2.0's verdict (SIGNOFF PASS, 7 of 8 own checks); the views of 2.2 and 3.0 then built from its
  databases with the new constraints and passed their check.
* signoff-13, the closing run, below.

Run signoff-13: the closing run
-------------------------------

``make signoff`` ran on a clean clone of commit ae1a7fc with an empty build link (``/var/cache/prn-rel12``). It built
the five layouts that start from a netlist side by side, each on three cores at eight threads, and judged the seven
configurations in four lanes, as in run signoff-10. The six older layouts came out byte for byte as in run
signoff-10, and 3.0's as in run compact-8 (``6_final.def`` sha256):

=============  ==========  =============
Release        sha256      As in run
=============  ==========  =============
1.0            9844e8bb..  signoff-10
1.1            ba9ff319..  signoff-10
2.0            673afb38..  signoff-10
2.1 base       b1665e98..  signoff-10
2.1            51d30d7d..  signoff-10
2.2            e2b67b99..  signoff-10
3.0            bc0107f6..  compact-8
=============  ==========  =============

``make signoff`` took 1 h 49 min 28 s and passed every configuration with every own check against the locked limits
with the static drop bar at 2.7% of 0.7 V::

    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prn_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prn_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prn_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prn_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks were 8 of 8 on 1.0, 1.1 and 2.0 and 9 of 9, with the spares report, on the 2.1 base, 2.1, 2.2 and 3.0. The
record check compared 25 of 3.0's figures with ``runs/signoff.csv`` and passed. The worst static drops against the
18.9 mV bar:

=============  ============================
Release        Worst rail, share of 0.7 V
=============  ============================
1.0, 1.1       13.19 mV, 1.88%
2.0, 2.1       15.07 mV, 2.15%
2.2            15.06 mV, 2.15%
3.0            12.48 mV, 1.78%
=============  ============================

3.0's worst setup path at SS runs from ``rst_n`` to the pick's clock gate (+47.7 ps), and the path from
``stage_count`` through the take's select into the free vector keeps +49.9 ps. CI ran on a clean clone of the same
commit beside the last three lanes (below).

2.0's lane ended after 43 min, 2.1's after 51 min, 2.2's after 61 min and 3.0's after 69 min; the second
configurations of the first three lanes ended after 90 min (1.1), 103 min (1.0) and 109 min (the 2.1 base). From
76 min on, two CI steps ran on cores 12 to 14 (compact-fixes in 9 s, compact-flow in 347 s), and from 87 min on the
whole of CI ran beside the last three lanes.

CI
--

``.ci/run`` ran on a clean clone of ae1a7fc with an empty HOME, beside run signoff-13's last lanes, and passed all
fourteen steps in 26 min 19 s:

==========================================================================  =======
Lane and steps                                                              Time
==========================================================================  =======
1: rev2-function (1,100 s), known-misses, compact-fixes, bench-sim,         1,579 s
bench-fails, ci-flow (425 s)
2: metal-eco-function (783 s), rev2-flow (352 s)                            1,135 s
3: signoff-function (555 s), compact-flow (335 s)                           890 s
4: eco-function (480 s), spares-flow (319 s)                                799 s
5: compact-function (979 s), grade-flow (334 s)                             1,313 s
==========================================================================  =======

ci-flow then moved to lane 4 (commit 10426d2). ``.ci/run`` then ran alone on a clean clone of e224206 with an empty
HOME and passed all fourteen steps in 20 min 43 s:

==========================================================================  =======
Lane and steps                                                              Time
==========================================================================  =======
1: rev2-function (746 s), known-misses, compact-fixes, bench-sim,           774 s
bench-fails
2: metal-eco-function (494 s), rev2-flow (360 s)                            854 s
3: signoff-function (430 s), compact-flow (347 s)                           777 s
4: eco-function (435 s), spares-flow (366 s), ci-flow (317 s)               1,118 s
5: compact-function (968 s), grade-flow (275 s)                             1,243 s
==========================================================================  =======

3.0 before and after
--------------------

=============================================  ======================  ======================
Figure                                         3.0 (signoff-10)        3.0 (signoff-12)
=============================================  ======================  ======================
Synthesized cells (without macros)             39,442                  39,878
Utilization on the L, at the start and placed  58.1%, 61.8%            58.7%, 62.8%
Cell area                                      6,099.0 um²             6,374.8 um²
Placed cells, spares among them                46,437, 1,300           48,729, 1,300
SLVT share, synthesized and placed             8.0%, 5.8%              11.5%, 13.2%
Wire length                                    357,231 um              367,390 um
Global route after repair                      5 gcell edges over the  1 gcell edge over the
                                               adjusted capacity       adjusted capacity
Setup WNS at SS, TT, FF (``func``)             +39.2, +167.5,          +47.7, +174.2,
                                               +229.3 ps               +239.0 ps
Hold WNS at SS, TT, FF                         +27.5, +22.4,           +37.6, +23.5,
                                               +13.9 ps                +12.2 ps
``clk`` insertion, skew at SS                  243.9, 39.1 ps          242.9, 17.3 ps
Skew at the port registers                     18.0 ps                 10.0 ps
Power at TT, macros, leakage                   65.1, 51.0, 0.95 mW     65.9, 50.9, 0.99 mW
Static drop, worst rail                        12.48 mV                12.48 mV
``clk`` links on one leaf of the tree          90.8%                   90.2%
Hold buffers on scan links, their area         93, 7.1 um²             142, 10.9 um²
``clk`` scan wire against the snake            0.836 x                 0.788 x
=============================================  ======================  ======================

The mended netlist has 436 more cells than 2.2's (78 um² more at the flops' scan size). Placement with ideal clocks
read -32.5 ps on the path from the pick through the rank to staging, against +16.5 ps in compact-6, and the repair
after the tree and after global route made it good: 1,026 and 581 buffers for setup, 1,188 and 386 for hold, against
1,047 and 249 hold buffers in compact-6 (whose setup buffers were not recorded). The layout gained 2,292 placed cells
and 275.8 um² of cell area over compact-6, and the SLVT share rose with them. Setup slack, the tree's skew and the
congestion after global route came out better than in compact-6, hold at FF 1.7 ps lower, and the static drop is
the same.

What was not checked
--------------------

* The bench's pool is fixed at the built 128 tags, so the new tests ran at that size only, not at 96.
* The model's check of tags to spare skips the first group after a flush or a recovery, whose restore it cannot time,
  and judges credits, history and snapshot slots with wide margins. Shortened by a cycle, the retire and flush rows
  of the table made 3.0's RTL fail, but the full flush's row did not, so that row is checked only by the limits run's
  ``tag_spare_sweep``.
* The handshake after a configuration reset rests on the clocks' ratio, which the specification argues; no proof
  covers it.
* ``make release`` was not run on the mended layout: neither the ``--release`` bars nor the three more DRC draws.
  Sign-off's own draw checked 36 of the 180 windows.
* ``make signoff`` was not timed alone; CI alone took 20 min 43 s, just over its aim of about 20 minutes.
