008 ECO of release 1.1: THROTTLE_GAP
=====================================

Release 1.1 adds the ``CONTROL`` field ``THROTTLE_GAP`` (bits [4:3]), which spaces the groups on ``iq_*`` *G* + 2
cycles apart under ``THROTTLE``. We made it as a functional ECO on the routed database of release 1.0, as the core's
top would need once it is built around the block. The 1.0 RTL, scripts and database are unchanged and ``make`` still
rebuilds them. ``eco/throttle_gap.patch`` changes a copy of the RTL (``prn_regs`` and ``prn_top``, 26 lines) and the
bench, and ``flow/eco_throttle_gap.tcl`` edits the routed 1.0 database. Runs eco-1 to eco-3 found the placement of the
new logic. Run signoff-5, the first clean run, failed five faults of release 1.0 on a copy of the project that
lacked the files they read; run signoff-6 is the closing run.

The change
----------

In the patched RTL the rename condition of R1 reads ``~(throttle & (r2_valid | (quiet < throttle_gap)))`` where 1.0
had ``~(throttle & r2_valid)``. ``quiet`` is a new 2-bit count, and ``CONTROL`` and its read path take two more bits.
With ``THROTTLE_GAP`` = 0 the condition is 1.0's.

Synthesis of the patched RTL is the reference for equivalence and for sign-off. Its difference from 1.0, which the
goals of ``signoff/prn_eco.toml`` are derived from, counts 17 cells on 33 nets:

- 4 new registers (``quiet[1:0]``, ``u_regs.throttle_gap[1:0]``),
- 5 cells of their next state that no 1.0 register shares,
- 8 cells from the new registers up to and including the first gates where they meet 1.0 logic.

Layout adds a clock leaf and two scan links for each new register, 12 nets, so we expect about 45 nets to be routed
again. The ECO maps the logic by hand onto the gates that 1.0's netlist already has, and its flops have only an
inverted output, so we allow twice the synthesized cells (``cells_added`` ≤ 34) and a third more nets
(``nets_rerouted`` ≤ 60). No start cell may move, go or change size (``cells_moved``, ``cells_removed`` and
``cells_resized`` at 0).

The ECO stage
-------------

``flow/eco_throttle_gap.tcl`` runs in the router on 1.0's ``6_final.odb``. It finds the 1.0 logic by query and
checks what it finds before it edits:

- the rename gate, the one OA211 that both ``THROTTLE`` and ``r2_valid`` reach through buffers, with ``r2_valid`` on
  its OR input. A new AND puts ``quiet >= THROTTLE_GAP`` beside ``~r2_valid`` there.
- ``THROTTLE``'s next-state AO32. The new field copies it with ``wdata[4:3]``, on the same write and reset terms.
- the read byte's bits 3 and 4, which take the field when the address is 0 through one AO21 each.

Fill and decap cells come out, every start cell is locked, and the 25 new cells are legalized, the farthest 1.67 um
from where the script put it. Each new register joins the leaf net of the clk tree that clocks its nearest register,
and goes into the scan chain of that register, right after it. All four landed on leaf ``clknet_leaf_49_clk`` and in
chain 4, which is now 645 flops long. The nets whose pins changed lose their wires and are routed again by the
incremental global router and the detailed router, then the fill goes back. The flow's final report and GDS merge
then run on the result as ``FLOW_VARIANT`` eco. ``make eco`` takes about 30 s once 1.0 stands. Run twice at eight threads, once on cores
0 to 7 and once on 8 to 14, it wrote byte-identical DEF.

=================  =====  =================================================================================
Cells              Count  Use
=================  =====  =================================================================================
SDFHx2             4      ``quiet[1:0]``, ``u_regs.throttle_gap[1:0]``
INVx1, INVx2       7      true values of ``wdata[4:3]``, the field and the count
AO32x1             2      next state of the field
AND3x1, AO21x1     3      address 0 and the two read bits
OA21x2, XOR2x1,    6      next state of the count, with the reset through a buffer
AOI21x1, OAI21x1,
BUFx2
NAND2x1, MAJx2,    3      ``quiet >= THROTTLE_GAP`` and the new input of the rename gate
AND2x2
=================  =====  =================================================================================

Placement trials
----------------

Run eco-1 placed the field's registers beside ``THROTTLE`` at the register port, 68 um from the rename gate. Sign-off
failed setup at SS by 37.7 ps on 11 endpoints (220 ps in all)::

    fail setup/func/SS: -0.037712 ns (at least 0), u_regs.throttle_gap[0]$_DFFE_PP_/QN to u_free_list.free[105]$_SDFF_PP1_/D

The register's output drove 11.8 fF of wire with a x1 cell, so its clock-to-output was 154 ps, and the first gate
after it took 80 ps on the slow edge. From the rename gate the path spends another 740 ps in the free list.

Run eco-2 put the field's registers at the rename gate and left only the write path, which has a whole cycle, at the
register port. Setup rose to +1.2 ps. Hold at FF then missed by 0.24 ps from ``rst_n`` into ``quiet[0]``, since the
port has no minimum delay and the count's reset came straight from the port buffer.

Run eco-3 fed ``quiet[0]`` to the comparison through one NAND with a local inverter of the field in place of an
inverter and an OR, took x2 flops, and passed the count's reset through a buffer. Setup is +25.4 ps and hold
+13.1 ps; 1.0's worst hold path is again the worst.

Run signoff-5
-------------

``make signoff`` from a clean checkout of commit 686e259 rebuilt both databases and judged them side by side. The ECO
passed (``SIGNOFF PASS prn_eco: 31 passed``) and every own check passed on both, but release 1.0's faults check
failed on five of its twelve faults::

    ERROR faults       7 of 12 items passed, 603 s
            error floorplan_broken: the command fails without the fault: [ERROR ORD-0003] build/prn/placed/prn_top.def does not exist.

Sign-off plants each fault in a copy of the project and its build. Once the two databases took the project past
3 GB, the copy held only files up to 1 MB and those that the configuration names, and the placed DEF, the routed
netlist and the views that the own checks read were left out. ``signoff/prn.toml`` now names them under
``[vars]``. A faults run on the working build then passed 12 of 12, and the whole run was repeated as signoff-6.

Run signoff-6
-------------

``make signoff`` from a clean checkout of commit 8b2c50f, with ``build/`` an empty link, and ``make release`` beside
it once the ECO database stood. Cores 0 to 14 were shared by the runs, at eight threads a layout tool. Both
databases were byte-identical to signoff-5's. ``make signoff`` took 80 minutes, 5 of them to build both databases,
and ended::

    PASS  faults       12 of 12 items passed, 749 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks of base: 8 passed, 0 failed
    PASS  frozen       7 of 7 items passed, 314 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 323 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS prn_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own checks of eco: 8 passed, 0 failed
    release 1.0: passed
    release 1.1 (ECO): passed

``make release`` ran the ECO's configuration under ``--release`` (``SIGNOFF PASS prn_eco: 31 passed``, report
``"release": true``) and the DRC deck with seeds 2, 3 and 4. Each draw covers 48 of the die's 238 windows, and the
draws overlap::

    build/signoff-release-eco: pass, 48 windows (48 not checked before), 0 violations, 41286 stock markers
    build/signoff-drc-eco-2: pass, 48 windows (28 not checked before), 0 violations, 41227 stock markers
    build/signoff-drc-eco-3: pass, 48 windows (17 not checked before), 0 violations, 39875 stock markers
    build/signoff-drc-eco-4: pass, 48 windows (10 not checked before), 0 violations, 41509 stock markers
    103 distinct windows checked

The deck found no violation in any of the 103 windows. The markers are of the rules that stock blocks break too,
which sign-off does not judge. 135 windows were not checked in any run.

Own checks on the ECO database:

==============================  ===============================================================  ========
Own check                       Figure                                                           Verdict
==============================  ===============================================================  ========
equivalence                     patched RTL to its synthesis, that to the ECO netlist, both       pass
                                EQUIVALENT
floorplan and scan              the 1.0 floorplan; 4,510 flops on chains, chain 4 of 645         pass
clock skew at port registers    insertion 237.8 ps SS, 138.9 ps FF; worst 16.3 ps from the mean  pass
scan shift                      every chain, chain 4 with the four new flops                     pass
known after reset               patched RTL and ECO netlist                                      pass
instance count                  38,874 synthesized against 40,000 ± 10%, SLVT 3.1%               pass
views                           14 files, 767 ports in every model, slack equal to sign-off's    pass
abstract                        routed in the test top, 0 router violations                      pass
==============================  ===============================================================  ========

Before and after
----------------

==============================  ========================  ========================
Figure                          1.0 (signoff-4, -6)       1.1 (signoff-6)
==============================  ========================  ========================
Setup WNS at SS, ``func``       +76.1 ps                  +25.4 ps
Setup WNS at TT / FF            +221.9 / +294.9 ps        +219.2 / +286.0 ps
Hold WNS at FF                  +12.2 ps                  +13.1 ps
Hold WNS at SS                  +32.3 ps                  +31.7 ps
Placed cells                    45,994                    46,019
Cell area                       5,999.6 um²               6,002.9 um²
Wire length                     374,500 um                374,913 um
Vias                            571,749                   572,099
Clock insertion, skew (SS)      237.8 ps, 22.8 ps         237.8 ps, 22.8 ps
Skew at port registers          16.3 ps                   16.3 ps
Power at the workload (TT)      56.3 mW                   57.1 mW (full-rate stretch)
Static IR drop                  1.88%                     1.88%
Cells added, removed, moved     —                         25, 0, 0 (goals 34, 0, 0)
Cells resized                   —                         0 (goal 0)
Nets routed again               —                         48 (goal 60)
Mutants caught                  29 of 30, 20 of 20        30 of 30, 20 of 20
==============================  ========================  ========================

Of the 48 nets routed again, 25 are new, 16 had their pins changed by the script, and 7 are neighbours whose wires
the detailed router moved; we compared every net's wiring in the two DEFs.

Throttle figures from the workload run::

    FIGURE ops_per_cycle 8.000
    FIGURE throttle_off_gap3_ops_per_cycle 8.000
    FIGURE throttle_gap0_ops_per_cycle 4.000
    FIGURE throttle_gap1_ops_per_cycle 2.667
    FIGURE throttle_gap2_ops_per_cycle 2.000
    FIGURE throttle_gap3_ops_per_cycle 1.600

Worst setup paths at SS in mode ``func`` all start at the new field and end on the free vector through the rename
gate:

=========================================  =========================================  ========
Start                                      End                                        Slack
=========================================  =========================================  ========
``u_regs.throttle_gap[0]``                 ``u_free_list.free[105]``                  +25.4 ps
``u_regs.throttle_gap[0]``                 ``u_free_list.free[97]``                   +30.1 ps
``u_regs.throttle_gap[0]``                 ``u_free_list.free[109]``                  +38.3 ps
``u_regs.throttle_gap[0]``                 ``u_free_list.free[81]``                   +41.9 ps
``u_regs.throttle_gap[0]``                 ``u_free_list.free[101]``                  +44.4 ps
=========================================  =========================================  ========

The field's register reaches the rename gate's new input 246 ps after the clock edge at its pin (114 ps of it the
flop's own delay), through an inverter, the NAND, the majority gate and the AND.

What went unchecked
-------------------

- The DRC deck checked 103 of the 238 windows over four draws; the other 135 were not checked.
- The bench cannot see from the ports that ``rst_n`` sets the count to 3 (a copy that sets it to 0 passes) or that
  ``cfg_rst_n`` keeps it. Where it cannot tell whether a group was renamed in the cycle of a flush, it checks the
  first group after the flush against an upper bound only.
- Hold paths through the new logic were not listed on their own: sign-off's hold reports show the worst paths of the
  block, which are 1.0's decode-stage paths at +13.1 ps.
- The ECO's script edits gates of 1.0's netlist that it finds by query; it was run only on this netlist.
- The register files' view is typical only, so paths and power that touch them are estimates, as in 1.0.
