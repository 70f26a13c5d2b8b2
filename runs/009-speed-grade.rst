009 Speed grade at 1.000 ns: release 2.0
=========================================

Release 2.0 lays out release 1.1's RTL afresh for ``clk`` at 1.000 ns, 12.5% faster than 1.1, on the same L and with
the same pin edges. The specification's section Speed grade at 1.000 ns derived the budgets and, from a re-timing of
1.1's routed database at 1.000 ns, found 246 endpoints at SS that would miss, by up to 117.6 ps (WNS), in families
from the ``THROTTLE_GAP`` ECO's rename gate to the wakeups and the free-list pick. The review of that section added
R21 to R30 to ``doc/design_review.rst``, all minor. Runs grade-1 to grade-3 built and judged the grade in the working
build; run signoff-7 is the closing run from a clean checkout.

The grade is ``VARIANT=1ghz``. The constraints are 1.x's files, which now take the period from ``PRN_CLK_PERIOD``
and derive each port budget as its share of 1,143 ps, rounded up: ``dec_*`` 451 ps, ``iq_*`` 499 ps, ``wk_*``
547 ps and ``rob_*`` 403 ps. ``rst_n`` and the scan ports keep half the period, 500 ps. Releases 1.0 and 1.1 rebuilt
from the changed files gave byte-identical netlists and DEFs (sha256 of ``6_final.def`` 9844e8bb... for 1.0 and
ba9ff319... for 1.1, as in run signoff-6).

Run grade-1: the flow as it stood
---------------------------------

Synthesis of the patched RTL at 1,000 ps gave 38,669 cells (38,874 at 1,143 ps) and met the period by its own
layout estimate; 5.4% of the cells are SLVT. Floorplan, macros, grid and every flow setting were release 1.0's.
Placement reached +35.9 ps at SS with ideal clocks, and after routing the slack run of the sign-off command passed
setup (+32.2 ps at SS) and hold. The failing families of the study had closed through the Vt mix and sizing that
synthesis and repair chose at 1.000 ns, with no setting changed.

The pin placer, however, chose again from the new placement. Against release 1.1's DEF, 717 of the 769 pins had
moved along their edges, by up to 46 um: 377 of the ``iq_*`` pins, 201 ``dec_*``, 72 ``wk_*``, 51 ``cfg_*``, 15
``scan_*`` and ``rst_n``. Only the pins that ``flow/pins.tcl`` places by rule stayed.

A moved pin changes the core's top floorplan, and the ports had margin to spare at 1.000 ns, so the grade keeps
1.x's pins. ``scripts/pin_positions.py`` writes a ``place_pin`` command for each pin that the pin placer chose in
release 1.0's placed DEF into ``flow/pins_release1.tcl`` (committed, remade by ``make pin-positions``), and
``flow/pins_grade.tcl`` sources it after ``flow/pins.tcl``, which places the rest by rule. The pin placer then has
no pin left to place.

Run grade-2: 1.x's pins
-----------------------

All 769 pins now have 1.x's layer, shape and place (compared on the DEFs). Placement reached +51.1 ps at SS, TNS 0
and +0.1 ps of hold, and the floorplan check read 45.8% utilization at the floorplan and 47.6% after placement. The
tree builder reported 12.6 ps of skew. Global routing ended with one gcell edge one track over its adjusted capacity
and free tracks on it, and detailed routing with no violation. The whole sign-off then passed every check except
``record``, which had no row for the new configuration yet::

    PASS  slack        36 of 36 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1690 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prn_1ghz: run once with --record, and commit it
    SIGNOFF FAIL prn_1ghz (not signed off): 28 passed; failed: record; ...

The own checks passed on the grade's database, as did the views (14 files, 767 ports in every model) and the test
top of the abstract. Reading the views for the integration notes showed one fault of the hand-off itself: the
mode SDC copies read the period from the environment, as the block's constraints do, and without it fell back to
1,143 ps. ``flow/views_sdc.tcl`` now writes the value in
(``set func_period 1000``) and stops if any setting from the environment is left.

Nothing was left for an ECO stage to mend, so the grade has none.

Run grade-3 repeated the whole sign-off with ``--record`` and wrote the grade's 23 figures into
``runs/signoff.csv``: ``SIGNOFF PASS prn_1ghz: 28 passed``.

Run signoff-7
-------------

``make signoff`` from a clean checkout of commit 3aa8713, with ``build/`` an empty link, then ``make release`` with
cores 0 to 14. The layouts ran on cores 0 to 7 at eight threads, then the three judgements side by side on five
cores each. The three databases were byte-identical to those of the working build: 1.0's and 1.1's to run
signoff-6's, which commit 8b2c50f built, and 2.0's to runs grade-2 and grade-3's. ``make signoff`` took 68 minutes,
11 of them for the three layouts, and ended::

    PASS  faults       12 of 12 items passed, 707 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks of base: 8 passed, 0 failed
    PASS  frozen       7 of 7 items passed, 142 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 292 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS prn_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own checks of eco: 8 passed, 0 failed
    PASS  slack        36 of 36 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 1899 s
    PASS  mutants      2 of 2 items passed, 2146 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS prn_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks of 1ghz: 8 passed, 0 failed
    release 1.0: passed
    release 1.1 (ECO): passed
    release 2.0 (speed grade): passed

``make release`` ran the grade's configuration under ``--release`` (``SIGNOFF PASS prn_1ghz: 29 passed``, report
``"release": true``) and the DRC deck with seeds 2, 3 and 4, in 36 minutes. Each draw covers 48 of the die's 238
windows, and the draws overlap::

    build/signoff-release-1ghz: pass, 48 windows (48 not checked before), 0 violations, 41021 stock markers
    build/signoff-drc-1ghz-2: pass, 48 windows (27 not checked before), 0 violations, 40972 stock markers
    build/signoff-drc-1ghz-3: pass, 48 windows (18 not checked before), 0 violations, 39064 stock markers
    build/signoff-drc-1ghz-4: pass, 48 windows (8 not checked before), 0 violations, 41116 stock markers
    101 distinct windows checked

The deck found no violation in any of the 101 windows; 137 windows of the grade were not checked in any run.

Own checks on the grade's database:

==============================  ===============================================================  ========
Own check                       Figure                                                           Verdict
==============================  ===============================================================  ========
equivalence                     patched RTL to its synthesis at 1000 ps, that to the placed      pass
                                netlist, both EQUIVALENT
floorplan and scan              utilization 47.6% placed; 769 pins on their edges; 4,510 flops   pass
                                on chains of 641 (six), 639 and 25
clock skew at port registers    insertion 237.2 ps SS, 138.3 ps FF; worst 10.8 ps from the mean  pass
                                (bound 50 ps)
scan shift                      every chain                                                      pass
known after reset               patched RTL and the grade's routed netlist                       pass
instance count                  38,669 synthesized against 40,000 ± 10%, SLVT 5.4%               pass
views                           14 files, 767 ports in every model, slack equal to sign-off's    pass
abstract                        routed in the test top, 767 of 767 nets, 0 router violations     pass
==============================  ===============================================================  ========

Release 2.0 against release 1.1
-------------------------------

=========================================  ============================  ============================
Figure                                     1.1 (signoff-6)               2.0 (signoff-7)
=========================================  ============================  ============================
``clk`` period                             1.143 ns                      1.000 ns
Setup WNS, ``func``, SS / TT / FF          +25.4 / +219.2 / +286.0 ps    +29.4 / +170.2 / +234.8 ps
Setup WNS, ``shift``, SS / TT / FF         +4,499.7 / +4,647.2 /         +4,540.8 / +4,670.2 /
                                           +4,714.0 ps                   +4,734.8 ps
Hold WNS, both modes, SS / TT / FF         +31.7 / +21.2 / +13.1 ps      +36.2 / +24.4 / +14.2 ps
TNS, failing endpoints                     0, 0                          0, 0
Synthesized cells                          38,874 (reference only)       38,669
Placed cells                               46,019                        44,856
RVT, LVT, SLVT of placed cells             89.8, 8.0, 2.2%               82.3, 14.6, 3.2%
Cell area                                  6,002.9 um²                   5,911.0 um²
Utilization on the L                       46.0% at the start            45.8% at the start, 47.6% placed
Wire length, vias                          374,913 um, 572,099           374,206 um, 566,817
``clk`` insertion at SS / FF               237.8 / 138.9 ps              237.2 / 138.3 ps
Skew, all registers / port registers       22.8 / 16.3 ps                18.4 / 10.8 ps
Clock slew at the pins (TT)                32.4 ps                       27.1 ps
Power at TT, full-rate stretch             57.1 mW                       65.0 mW
Leakage share                              0.92 mW, 1.6%                 0.93 mW, 1.4%
Macros, clock tree                         44.6 mW, 2.3 mW               51.0 mW, 2.5 mW
Static IR drop                             13.2 mV, 1.88%                15.1 mV, 2.15%
Pins moved against 1.x                     0                             0
=========================================  ============================  ============================

Power counts the workload run's full-rate stretch at TT (2,571.9 ns in 1.1, 2,253.1 ns in 2.0, the same 2,253
cycles) with the macros at the specification's 1.5 and 1.72 mW on top of their typical view. The power, the IR drop
and every slack on a macro path rest on that typical-only view and are estimates.

Worst paths
-----------

We timed the study's families again on the routed 2.0 database with OpenSTA, one corner a session, with sign-off's
parasitics, libraries and constraints. At every corner it gave sign-off's endpoints and slacks to within 0.001 ps.
Every family passes at SS, and no endpoint of the block is below +20 ps; 34 are below +50 ps, 30 of them from the
pool limit register ``u_regs.limit``.

==================================================  =======================  =================================================
Family, by source                                   1.1 at 1.000 ns (study)  2.0 (signoff-7), worst path
==================================================  =======================  =================================================
Rename gate (``throttle_gap``, ``quiet``)           -117.6 ps, 89 endpoints  +72.5 ps, ``throttle_gap[0]`` to ``free[81]``
``r2_valid``                                        -73.7 ps, 24             +90.9 ps, to a scoreboard clock gate
Wakeups (``wake_tag``, ``wake_valid``)              -61.0 ps, 32             +53.6 ps, ``wake_tag[39]`` to ``iq_src_ready[26]``
``u_history.head``                                  -45.2 ps, 3              +61.9 ps, to ``group_count[7]``
R2 tags                                             -42.3 ps, 11             +71.1 ps, ``new_tag[28]`` to a scoreboard clock gate
Free-list pick (free, pick, stage, ``limit``)       -42.2 ps, 118            +32.9 ps, ``u_regs.limit[2]`` to ``free[111]``
Snapshot parity (estimate)                          -39.8 ps, 2              +71.7 ps, map to ``wdata_in[63]``
History macros (estimate)                           -33.6 ps, 17             +29.4 ps, ``u_bank2`` to ``live_count[7]``
Flush and restore control                           -33.1 ps, 8              +88.5 ps, ``flush_valid_port`` to ``free[81]``
Reset                                               -0.3 ps, 1               +40.8 ps, ``rst_n`` to ``free[87]``
Restore data (estimate)                             +46.4 ps                 +190.0 ps, ``bank_bad[3]`` to ``free[13]``
Ports, closest (``dec_op_valid``)                   +127.7 ps                +88.7 ps, to ``u_decode.head_has_branch``
==================================================  =======================  =================================================

The 1.1 rows were timed through the ECO's cells; in 2.0 synthesis built the rename gate with ``THROTTLE_GAP`` in it.
The ``dec_*`` inputs lost 39 ps against 1.1 at 1.000 ns and keep 88.7 ps. On the worst 100 setup paths at SS the
data cells are 24.0% RVT, 51.1% LVT and 24.9% SLVT, against 82.3%, 14.6% and 3.2% over the block: synthesis and repair
spent the faster cells where the study found the misses.

Setup at SS::

    u_history.u_bank2.u_macro/rdata_out[49] -> u_checkpoint.live_count[7]/D   +29.4 ps (macro path, estimate)
    u_regs.limit[2]                         -> u_free_list.free[111]/D        +32.9 ps
    u_regs.limit[2]                         -> u_free_list.free[109]/D        +34.8 ps
    u_regs.limit[2]                         -> u_free_list.free[106]/D        +38.4 ps
    u_regs.limit[2]                         -> u_free_list.pick[101]/D        +39.8 ps

At TT the five worst start at ``rst_n`` (+170.2 ps into ``u_map.g_map[14].spec_entry[1]``), whose 500 ps budget is
the same at every corner. Hold at FF is set by scan hops with no cell in them::

    u_deps.dst_valid[1]      -> u_deps.dst_valid[2]/SI     +14.2 ps
    iq_src_tag[202]          -> iq_src_tag[203]/SI         +14.4 ps
    iq_src_tag[142]          -> iq_src_tag[143]/SI         +14.9 ps
    u_scoreboard.wake_tag[28] -> u_scoreboard.wake_tag[29]/SI  +15.3 ps

What failed or went unchecked
-----------------------------

- The grade's configuration lists no faults: its own checks are the scripts whose bad inputs release 1.0's
  configuration plants, and its bench fault would be the ECO configuration's.
- The worst setup path starts at a history macro, so its slack is an estimate like every macro figure.
- Hold at FF rests on bare scan hops between registers that are not SLVT (R27).
- CI runs the grade's lock, design description and flow through placement, not its function checks, which are the
  ECO configuration's on the same sources.
- The DRC deck checked 101 of the grade's 238 windows over four draws; 137 were never checked.
