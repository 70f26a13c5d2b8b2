018 Release 3.0: the acknowledge across a configuration reset
=============================================================

Release 3.0's mend of the configuration reset broke the register port's four-phase rules after a reset of one
``cfg_clk`` cycle. Releases 1.0 to 2.2 keep the rules in the same case. 3.0's RTL was mended again in its own copy of
the sources, laid out afresh once (run compact-9), and signed off (run signoff-14). The older releases stay as they
are.

The defect
----------

In 3.0 the ``clk`` side takes the configuration reset from ``config_reset_sampled``, so it drops the acknowledge of an
access about three ``clk`` cycles after the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low. The ``cfg_clk``
side's acknowledge synchronizer ``u_ack_sync`` was never cleared. With a write taken at edge E1 and acknowledged on the
``clk`` side before E2, a reset that E2 alone samples, and a new request raised just after E2, the synchronizer's
first flop held the old acknowledge at E2 while its second flop still showed 0. The new request went out at E3, the
old acknowledge reached ``ack_seen`` at E4 and raised ``cfg_ack`` for the new request, and at E5 ``ack_seen`` showed
the gap before the new acknowledge, so ``cfg_ack`` fell while ``cfg_req`` was still high. The specification's
argument had missed an acknowledge held in the synchronizer's first flop at the reset edge.

The bench had not seen it: after each reset its master waited for an edge that samples ``cfg_rst_n`` high before it
raised a request, one ``cfg_clk`` cycle later than the case needs, and the twelve pulses of the reset_cfg run are
sampled by no edge.

The mend
--------

``eco/config_reset.patch`` now wires ``cfg_rst_n`` to the reset of ``u_ack_sync``, so both of its flops hold 0 at every
edge that samples the reset low, and the synchronizer samples the acknowledge again only from the first edge that
samples the reset high, 10 ns or more after the first low one. The ``clk`` side's old acknowledge has fallen by then,
within four ``clk`` cycles of that first edge, since the request flop falls at it. A request raised in the first
``cfg_clk`` cycle after the reset goes out at once, and ``cfg_ack`` rises only for its own acknowledge. The
specification's section Compact derivative, Pick reload and configuration reset, gives the argument, and 3.0's
interface note states what a request raised after the reset gets. Holding the request and ``cfg_ack`` cleared for
one more edge after the reset would also have removed the failure; the clear mends the cause, the synchronizer's
memory of the time before the reset, and lets the request out one edge sooner.

The path from ``cfg_rst_n`` to the two synchronizer flops is a ``cfg_clk`` path with the port's 4 ns input budget, so
the constraints are unchanged. The crossing entry of ``cfg_rst_n`` in ``signoff/prn_config_reset_sampled.toml`` names
the two flops beside the request, acknowledge and sampling flops.

The tests
---------

3.0's bench adds ``test_cfg_ack``, which closes the reset_cfg run and runs alone as ``+test=cfg_ack``. It drives each
access edge by edge, 100 ps after each ``cfg_clk`` edge, and raises the new request in the ``cfg_clk`` cycle in which
the reset ends:

* the reported case, with ``CONTROL`` = 0x19 and ``POOL_LIMIT`` = 30 in force, a write of ``CONTROL`` = 0x02 dropped
  by a reset that the edge after the one that took it alone samples, then a write of ``POOL_LIMIT`` = 40 or a read of
  ``POOL_LIMIT``, with rename idle and under traffic, each followed by reads of both registers;
* a one-cycle reset at each edge of an access under way, from the edge after the one that takes the request to the
  one at which its acknowledge has left the synchronizer, each followed by a read and by a write, idle and under
  traffic;
* eight resets of two to four cycles at random edges, idle and under traffic.

The model checks the four-phase rules at every ``cfg_clk`` edge of every run (check ``cfg_protocol``), each value read
against the values in force, and each write from its acknowledge on. It had let a configuration reset hide a write
raised in the cycle in which the reset ends, since the reset's entries lay after the write's start in the register's
timeline: run on the mended RTL at 1.0 ns, the first version of the test failed 78 ``ready_no_stall``, ``latency_3``
and ``tags_to_spare`` checks after such a write of ``POOL_LIMIT`` = 40, which the model held at 128. A write now takes
effect at the earliest from the reset's last entry on. The reset_cfg run grew to about 32,400 ``clk`` cycles at 1.0
ns, so its watchdog is 60,000 cycles; the other runs keep 30,000.

``tests/cases/ack_sync_uncleared.patch`` takes the clear out of 3.0's RTL. ``make compact-fixes`` runs the test on that
copy and on 3.0's RTL at both ``clk`` periods, and also with the ``cfg_clk`` edges at 3.037, 3.237, 3.537, 3.737 and
3.937 ns after time zero (the bench's new ``+cfg_phase_ns``), since at 1.0 ns every ``cfg_clk`` edge otherwise falls
at the same point of the ``clk`` cycle. Without the clear each of the twelve runs fails eight or nine times::

    cfg_ack at 1.0 ns: 3.0 without the clear gives BENCH FAIL 8 check failures in test cfg_ack with 5 cfg_protocol failures, 3.0 gives BENCH PASS
    CHECK FAIL cfg_protocol cycle 314: cfg_ack falls while cfg_req is still high

and with it each passes. The model prints five failures of a kind; its summary counts all eight. The port's samples
around the first failure, with ``+cfg_trace`` (``t`` in ps at each ``cfg_clk`` edge; the edge that samples the reset
prints no line)::

    CFG t=263337 req=1 write=1 addr=0 ack=0 rdata=00000080
    CFG t=283337 req=1 write=1 addr=1 ack=0 rdata=00000080
    CFG t=293337 req=1 write=1 addr=1 ack=0 rdata=00000080
    CFG t=303337 req=1 write=1 addr=1 ack=1 rdata=00000080
    CFG t=313337 req=0 write=1 addr=1 ack=0 rdata=00000080
    CHECK FAIL cfg_protocol cycle 314: cfg_ack falls while cfg_req is still high

Ten phases from 3.037 to 3.987 ns were first run as a probe on a copy of the bench, with the same outcome at both
periods, before the plusarg was added to 3.0's bench. On release 2.2's RTL the test raises no ``cfg_protocol`` failure; it fails there on the pick's reload
and on registers that 2.2 resets before the sampling edge, which 3.0's model no longer accepts.

All fifteen runs of 3.0's bench (the twelve of the design description and the pick_reload, pick_random and cfg_pulse
tests alone) passed on the mended RTL at 1.0 and 1.143 ns.

Run compact-9: the layout
-------------------------

``make compact`` laid the mended netlist out in the working build in 198 s on cores 8 to 14 at eight threads, and
again in 189 s on a clean clone of commit 53cfefe, with the same DEF (``6_final.def`` sha256 a6a2b359..). On that
clone every own check passed (9 of 9), and the whole sign-off with ``--record`` took 2,553 s and gave ``SIGNOFF PASS
prn_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record``. It wrote 23 figures to
``runs/signoff.csv``, six of them changed (commit 026ee88). No ECO was made.

Synthesis gave 40,494 cells against 39,878 for run compact-8, and the layout 49,342 placed cells against 48,729;
what made the 616 more cells was not traced. The
cell area and wire length fell a little. After repair, global route left nine gcell edges over the adjusted capacity
by one track each, all with free tracks, near the south edge at x 76 to 78 um (one edge in compact-8); detailed
routing ended with no violation. Setup slack at SS is +32.3 ps on a path from ``u_deps.dst_count[0]`` to
``u_free_list.free[95]``; the worst paths from ``stage_count`` keep +40.9 ps into ``pick_count`` and +44.6 ps into
the pick.

=============================================  ======================  ======================
Figure                                         3.0 (compact-8)         3.0 (compact-9)
=============================================  ======================  ======================
Synthesized cells (without macros)             39,878                  40,494
Utilization on the L, at the start and placed  58.7%, 62.8%            58.9%, 62.9%
Cell area                                      6,374.8 um²             6,373.7 um²
Placed cells, spares among them                48,729, 1,300           49,342, 1,300
SLVT share, synthesized and placed             11.5%, 13.2%            10.5%, 12.1%
Wire length                                    367,390 um              364,505 um
Global route after repair                      1 gcell edge over the   9 gcell edges over the
                                               adjusted capacity       adjusted capacity
Setup WNS at SS, TT, FF (``func``)             +47.7, +174.2,          +32.3, +182.8,
                                               +239.0 ps               +244.3 ps
Hold WNS at SS, TT, FF                         +37.6, +23.5,           +38.7, +24.1,
                                               +12.2 ps                +13.4 ps
``clk`` insertion, skew at SS                  242.9, 17.3 ps          240.5, 20.9 ps
Skew at the port registers                     10.0 ps                 11.3 ps
Power at TT, macros, leakage                   65.9, 50.9, 0.99 mW     65.7, 50.9, 0.99 mW
Static drop, worst rail                        12.48 mV                12.48 mV
``clk`` links on one leaf of the tree          90.2%                   90.6%
Hold buffers on scan links, their area         142, 10.9 um²           129, 10.0 um²
``clk`` scan wire against the snake            0.788 x                 0.808 x
=============================================  ======================  ======================

The compact-8 column is run signoff-13's, on the same database. The picture ``doc/images/prn_layout.png`` is compact-9's
routed database.

A second look at the handshake
------------------------------

The mend and the specification's argument were then checked again, by reasoning over the RTL and with a bench of
``prn_regs`` alone (``tests/regs/prn_regs_tb.sv``). Its synchronizers (``tests/regs/prn_sync_delayed.sv``) take each
change up to 0.95 ns after it leaves its flop, and a first flop takes the old or the new value within 0.1 ns of the
change. Each of 600 episodes cuts a write of ``POOL_LIMIT`` after 1 to 10 edges with a reset of 1 to 5 ``cfg_clk``
cycles. The master lowers ``cfg_req`` with the reset and drives data that it never requests, holds ``cfg_req``
through the reset, or lowers it and raises a new write during the reset, and in half the episodes a core reset of 1
to 40 ``clk`` cycles starts near the configuration reset. Besides the four-phase rules, the bench checks that the
registers hold their reset values four ``clk`` periods and 0.15 ns after the first edge that samples the reset.
``make compact-regs``, which ``make compact-fixes`` runs first, gives::

    register port of compact at 1.0 ns: REGS PASS episodes=600 errors=0 served_again=76 stray_writes=3 ack_in_core_reset=3
    register port of compact at 1.143 ns: REGS PASS episodes=600 errors=0 served_again=76 stray_writes=2 ack_in_core_reset=7
    register port of rev2 at 1.0 ns: REGS PASS episodes=600 errors=0 served_again=76 stray_writes=0 ack_in_core_reset=1
    register port of rev2 at 1.143 ns: REGS PASS episodes=600 errors=0 served_again=76 stray_writes=0 ack_in_core_reset=4
    register port of noclear at 1.0 ns: REGS FAIL episodes=600 errors=13 served_again=76 stray_writes=3 ack_in_core_reset=6
    register port of noclear at 1.143 ns: REGS FAIL episodes=600 errors=13 served_again=76 stray_writes=2 ack_in_core_reset=7
    register port of late at 1.0 ns: REGS FAIL episodes=600 errors=287 served_again=76 stray_writes=3 ack_in_core_reset=2
    register port of late at 1.143 ns: REGS FAIL episodes=600 errors=232 served_again=76 stray_writes=3 ack_in_core_reset=6

The noclear copy fails only on ``cfg_ack falls while cfg_req is high``, and the late copy, whose configuration reset
passes one more ``clk`` flop (``tests/cases/config_reset_late.patch``), only on the reset's latency. The model of the
whole bench accepts the reset values up to five ``clk`` cycles after that edge, so only this bench checks the
four-cycle bound.

No case let an acknowledge from before a reset through on 3.0's RTL. The argument had missed the acknowledge's fall
crossing back, one more ``clk`` period (5.7 ns after *E* at 1.143 ns against 10 ns), and had counted some edges
loosely; the specification now gives both. The three counts are cases in which the RTL does not do what the documents
say, which we left as they are:

* A request that the master holds high through a configuration reset goes out again at the first edge after it and
  is served a second time (``served_again``), and a request raised while ``cfg_rst_n`` is low is served once the
  reset ends. The interface note says that the access under way is dropped; it does not say that a request still high
  after the reset is taken as a new one. The specification now says so. Every release behaves alike.
* ``cfg_ack`` can rise while ``rst_n`` is low (``ack_in_core_reset``), when the ``clk`` side raised its acknowledge
  just before the core reset began. The interface note's row on a register access during ``rst_n`` says that it does
  not rise. The model checks the weaker rule that no acknowledge rises when ``rst_n`` was low from the request until
  it. Every release behaves alike.
* With ``rst_n`` low, an access that a configuration reset drops is served again at each ``clk`` edge until the
  ``clk`` side's reset, since no acknowledge can rise. The port registers sample ``cfg_wdata`` at every ``cfg_clk``
  edge, so where the master changes ``cfg_wdata`` with the reset, that value is written at the first one or two
  ``clk`` edges after *E* and stays in force until the reset takes it back two or three edges later
  (``stray_writes``). Release 2.2's RTL gives no such write in the same bench, since its ``clk`` side's reset follows
  the pin and starts before *E*. Rename is held in reset unless ``rst_n`` rises within those edges.

Run signoff-14: the closing run
-------------------------------

On a clean clone of commit 026ee88 with only ``HOME`` (an empty folder) and ``PATH`` set, ``make compact`` built the
layout in 219 s (``6_final.def`` a6a2b359.., as in run compact-9), the nine own checks passed, and ``make release``
ran the ``--release`` run of 3.0 beside three more draws of the DRC deck, all at eight threads on the machine's 15
cores. The whole run took 59 min 9 s. Its last lines::

    PASS  mutants      2 of 2 items passed, 2609 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS prn_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    build/signoff-release-compact: pass, 36 windows (36 not checked before), 0 violations, 36078 stock markers
    build/signoff-drc-compact-2: pass, 36 windows (22 not checked before), 0 violations, 36945 stock markers
    build/signoff-drc-compact-3: pass, 36 windows (14 not checked before), 0 violations, 35580 stock markers
    build/signoff-drc-compact-4: pass, 36 windows (7 not checked before), 0 violations, 36574 stock markers
    79 distinct windows checked

The report has ``"release": true``, and its figures are those of run compact-9. The lock comparison, not applicable
in a clone, passed alone in the working tree (``PASS  lock  3 of 3 items passed``). The rtl check proved all but two
of 15,023 compare points, ``wdata_in[63]`` of checkpoint banks 0 and 1, which rest on 20,000 random cycles; the
equiv check proved the final netlist equal to the synthesized one. Commits after 026ee88 add the bench of ``prn_regs`` alone, its make target and documents; none of
them changes a file that sign-off reads.

CI
--

``.ci/run`` ran alone on a clean clone of ddeb306 with only ``HOME`` (an empty folder) and ``PATH`` set, and passed all
fourteen steps in 1,215 s (20 min 15 s):

==========================================================================  =======
Lane and steps                                                              Time
==========================================================================  =======
1: rev2-function (698 s), known-misses (3 s), compact-fixes with            734 s
compact-regs (21 s), bench-sim (9 s), bench-fails (3 s)
2: metal-eco-function (466 s), rev2-flow (306 s)                            772 s
3: signoff-function (417 s), compact-flow (331 s)                           748 s
4: eco-function (401 s), spares-flow (314 s), ci-flow (302 s)               1,017 s
5: compact-function (922 s), grade-flow (293 s)                             1,215 s
==========================================================================  =======

What was not checked
--------------------

* The master of the whole bench's test lowers ``cfg_req`` in the cycle in which it drives ``cfg_rst_n`` low and
  raises the new request only in the cycle that ends at *F*, and raises no core reset. The bench of ``prn_regs`` alone
  also holds a request through the reset or raises one during it, and puts a core reset beside half the resets, but
  it only counts held requests served again and acknowledges during a core reset. No bench raises a request later
  than *F* after a reset, and the model would book a request held through the reset as the access it began.
* One-cycle resets run at fixed edges, and resets of two to four cycles at sixteen random edges; none is longer, and
  no second reset meets the first request after a reset.
* In the bench of the whole block every synchronizer takes a change at the first edge after it. Only the bench of
  ``prn_regs`` alone simulates late crossings and late first flops, with one seed; the margins rest on the argument.
* CI alone was timed once, at 20 min 15 s, just over its aim of about 20 minutes.
* Each run used one seed. The handshake after a configuration reset rests on the clocks' ratio; no proof covers it.
* The four DRC draws of run signoff-14 checked 79 of the die's 180 windows; the other 101 were not checked.
