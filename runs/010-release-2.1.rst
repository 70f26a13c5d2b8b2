010 Spare cells and a metal-only ECO: release 2.1
=================================================

Release 2.1 adds ``CONTROL[5]`` ``SNAPSHOT_FF`` and ``ID[19:16]`` ``REVISION`` as a metal-only ECO on a new base:
release 2.0 laid out again with spare cells. The specification's section Spare cells and release 2.1 derives the mix,
the pattern and the mapping, and its review added R31 to R38 to ``doc/design_review.rst``. Runs spares-1 to spares-3
built and judged the base, and runs eco-1 to eco-5 the ECO, in the working build; run signoff-8 is the closing run
from a clean checkout.

The base: runs spares-1 to spares-3
-----------------------------------

The base is ``VARIANT=spares``: release 2.0's netlist, constraints, flow settings and pins, with ``flow/spares.tcl``
in the hook after the first global placement. It places 69 clusters of 18 cells, fixed, and seven grid points on the
macros find no place within 8.1 um. Release 2.0 rebuilt beside it gave byte-identical netlists and DEFs.

Run spares-1 named each cluster's tie net as its tie cell (``spare_r01c01_tie``), and the sign-off command's netlist
reader refused the routed netlist::

    error run: yosys exited with 1: .../layout/final.v:228906: ERROR: Cannot add cell `\spare_r01c01_tie' because a
    signal with the same name was already created

Run spares-2 names the nets ``spare_<cluster>_low``. It placed, routed with no violation and passed every check of the
whole sign-off but ``record``, which had no row for the new configuration. Run spares-3 repeated it with ``--record``.
No spare was resized, moved or removed from placement to GDS, and the tree builder hung the 69 spare flops on 28 leaf
nets. Hold repair put 11 ``BUFx2`` and 4 inverters on scan links into spare flops, as on any scan hop.

=============================================  ======================  ======================
Figure (sign-off)                              2.0 (signoff-7)         2.1 base (spares-3)
=============================================  ======================  ======================
Setup, ``func``, SS / TT / FF                  +29.4 / +170.2 /        +43.0 / +186.8 /
                                               +234.8 ps               +244.5 ps
Setup, ``shift``, SS / TT / FF                 +4,540.8 / +4,670.2 /   +4,575.7 / +4,686.8 /
                                               +4,734.8 ps             +4,744.5 ps
Hold, SS / TT / FF                             +36.2 / +24.4 /         +36.3 / +22.2 /
                                               +14.2 ps                +13.8 ps
Placed cells, cell area                        44,856, 5,911.0 um²     46,267, 6,074.9 um²
Utilization on the L, placed                   47.6%                   48.6%
Wire length, vias                              374,206 um, 566,817     382,286 um (+2.2%),
                                                                       572,981
``clk`` insertion SS / FF, skew, port skew     237.2 / 138.3, 18.4,    241.1 / 141.9, 22.0,
                                               10.8 ps                 15.3 ps
Power at TT, static drop                       65.0 mW, 2.15%          65.4 mW, 2.15%
=============================================  ======================  ======================

The worst setup path at SS runs from ``r2_dst_arch[26]`` into the history macro ``u_bank1`` (+43.0 ps, an estimate,
like every macro figure); the worst without a macro has +45.8 ps. No path runs through a spare.

The spares report of the base::

    spare cells: 1242 of 46267 standard cells (2.68%), 156.9 of 6074.9 um2 of cell area (2.58%)
    spare leakage at TT: 1.05 uW of 26.12 uW in standard cells (4.02%), 928.42 uW with the macros (0.11%)
    largest distance to a cluster, west leg: 24.6 um, from (57.9, 147.0)
    largest distance to a cluster, elbow: 16.6 um, from (32.9, 1.2)
    largest distance to a cluster, south leg: 23.9 um, from (81.5, 57.9)

Each kind has one cell a cluster (the inverter, NAND2 and NOR2 two), and the clusters split 16 in the west leg, 37 in
the elbow and 16 in the south leg. The report failed as it must on a copy of the DEF with one NAND2 input cut from its
tie and one spare flop cut from the clock and the chain (``3 faults in the spare cells``), and ``prn_spares.toml``
plants that copy as a fault.

The project's equivalence proof compares the synthesized netlist with the placed one register by register, and the
69 spare flops left it without an answer (``INCONCLUSIVE: unmatched-registers``). It now takes a copy of the placed
netlist without the unused spares (``scripts/spares_strip.py``), which still fails on a copy with a spare inverter
wired into ``u_free_list.free[101]``'s D input. Sign-off's own ``equiv`` reads the real netlist.

The ECO: runs eco-1 to eco-5
----------------------------

The ECO stage takes the routed base's database. ``flow/eco_snapshot_ff.tcl`` traces the logic that the change meets
from the registers' names, checks each term, takes the nearest free spare of each kind, rewires it and writes the
patched DEF with the changed nets unrouted. ``flow/eco_route.tcl`` reads that DEF in a scratch session, turns every
other net into special wiring (46,067 nets as 1,161,348 fixed shapes), and routes the 34 changed nets on M2 to M5 in
about 10 seconds with no violation. ``scripts/def_splice.py`` puts their wiring into the patched DEF, from which the
routed database is read back, and the flow's fill, final report and GDS steps follow. On release 2.0's database,
which has no spares, the script stops with ``ECO: the base has no spare cells``.

The first three runs chose where the register and the request gates sit, judged on the base's placement with
estimated wires at SS:

======  ===================================================  ====================  ====================
Run     Mapping                                              First-fault path      ``SNAPSHOT_FF`` path
======  ===================================================  ====================  ====================
eco-1   register by the register port, OAI21 and NAND2 by    +120.0 ps             +136.7 ps
        the slot check
eco-2   the same, OAI21 by the head group's registers        not taken             +37.5 ps
eco-3   register by the slot check, NOR2 by the head         +117.2 ps             +160.5 ps
        group's registers, OAI21 and INVx2 by the slot
        check
======  ===================================================  ====================  ====================

In eco-1 the NAND4 drove the 45 um wire to the slot check itself (82.6 ps). In eco-2 the register's output crossed the
block twice, 100 um down to the head group and back up to the slot check. Run eco-3 keeps the register beside the
request gate, so only its configuration terms cross the block, with most of a cycle to do so, and lets the NOR2 send
the first-fault OR down to the slot check. Its estimate at FF gave at least +59.5 ps of hold on every new endpoint
and +29.1 ps into ``read_byte[5]``, whose worst is the base's own path from ``limit[5]``.

Run eco-4 signed off eco-3's database: every check passed but ``record``, and ``frozen`` found no change in the base
layers, ports, pins, pin order, outline, clock tree or V7 to M9. The goals first read ``cells_removed: 1 (at most
0)``: the tie cell that drove ``cfg_rdata[16]`` stays in place with its output open, and the netlist comparison drops
a cell with no connection, while ``base_layers`` finds every cell of the base where it was. The goal now allows that
one. The project's equivalence proof read the ECO netlist's copy with the spare flop that holds ``SNAPSHOT_FF`` named
after the patched RTL's register, and proved it register by register. Run eco-5 repeated the whole sign-off with
``--record``.

The review's R31 added a check to the script: every load of ``SNAPSHOT_ALL`` is its own next state, the CONTROL read
mux, a scan link, the slot check or R1's mux, or the script stops. The base's five loads are exactly those, and the
patched DEF was byte-identical before and after.

The change
~~~~~~~~~~

The 13 spares and the nets they tap (``build/metal_eco/eco/edit.log``)::

    ECO: spare_r09c07_flop (SDFHx1_ASAP7_75t_R) at 56.30 73.84 um
    ECO: spare_r17c05_inv_1 (INVx2_ASAP7_75t_L) at 41.53 138.65 um
    ECO: spare_r17c05_nand3 (NAND3x1_ASAP7_75t_L) at 39.66 138.91 um
    ECO: spare_r17c05_nand2_0 (NAND2x1_ASAP7_75t_L) at 43.20 138.65 um
    ECO: spare_r17c05_nand2_1 (NAND2x1_ASAP7_75t_L) at 39.20 138.91 um
    ECO: spare_r17c05_aoi21 (AOI21x1_ASAP7_75t_L) at 41.42 138.91 um
    ECO: spare_r17c05_inv_0 (INVx2_ASAP7_75t_L) at 41.31 138.65 um
    ECO: spare_r19c05_buf (BUFx4f_ASAP7_75t_L) at 40.99 154.84 um
    ECO: spare_r05c03_nand4 (NAND4xp75_ASAP7_75t_L) at 25.54 41.45 um
    ECO: spare_r04c02_nand4 (NAND4xp75_ASAP7_75t_L) at 18.74 33.34 um
    ECO: spare_r05c03_nor2_0 (NOR2x1_ASAP7_75t_L) at 23.00 41.72 um
    ECO: spare_r09c07_oai21 (OAI21x1_ASAP7_75t_L) at 58.43 74.11 um
    ECO: spare_r09c07_inv_0 (INVx2_ASAP7_75t_L) at 57.89 73.84 um
    ECO: slot check _40435_, R1 mux _71248_, CONTROL decode _61209_
    ECO: 13 spares taken, 34 nets to route again

=============  ==========  =====  =========  ==========  =====
Spares         West leg    Elbow  South leg  Total       Left
=============  ==========  =====  =========  ==========  =====
Taken          7           6      0          13
Left           265         623    272        1,160
=============  ==========  =====  =========  ==========  =====

The goals come from this edit: no cell added, moved or resized, the one tie cell counted as removed, and the 34 nets
whose pins change (11 new nets, the eight first-fault flags, nine nets of the base's logic, the spare flop's scan
link and five clusters' tie nets).

Paths through the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA on the routed ECO database with sign-off's extraction, one corner a session, the constraints of mode ``func``
at 1.000 ns:

=================================================================  ===========  ===========  ==========
Path                                                               Estimate     Setup, SS    Hold, FF
                                                                   (eco-3)
=================================================================  ===========  ===========  ==========
``u_decode.head_first_fault[7]`` through the NAND4, NOR2, OAI21    +117.2 ps    +173.5 ps    +81.2 ps
and INVx2, the slot check and ``advance`` to
``u_decode.u_head_gate`` (hold: ``head_first_fault[0]`` to
``r1_snapshot_all``)
``SNAPSHOT_FF`` through the OAI21 and the same path                +160.5 ps    +197.8 ps    +78.3 ps
``SNAPSHOT_ALL`` through the OAI21 and the same path               +182.3 ps    +228.3 ps    +63.8 ps
Into ``SNAPSHOT_FF`` (the CONTROL write's terms; hold: the         +378.6 ps    +432.6 ps    +103.7 ps
configuration reset)
Read-back through the AOI21 into ``read_byte[5]`` (hold: from      +620.2 ps    +627.8 ps    +48.0 ps
``limit[5]``)
``rdata_id`` to ``cfg_rdata[16]``                                  +5,791.5 ps  +5,798.5 ps  +54.9 ps
=================================================================  ===========  ===========  ==========

The block's worst paths stay the base's: +43.0 ps of setup at SS into a history macro, and +13.8 ps of hold at FF on a
scan hop.

Masks
~~~~~

The new wiring lies on M1 to M5 with V1 to V4. Five of the changed nets (the CONTROL decode, the configuration reset,
``wdata[5]`` in true polarity, ``read_byte[5]``'s next state and ``~SNAPSHOT_ALL``) had wiring on M6, one of them on
M7, which their reroute removes. The ECO therefore changes M1 to M7 and V1 to V6, and sign-off's ``frozen`` holds V7,
M8, V8 and M9 and every base layer unchanged.

Run signoff-8: the closing run
------------------------------

A clean checkout of commit c19de86 with an empty build link, ``make signoff`` and then, once release 2.0's lane had
ended, ``make release CPUS=10-14`` beside the other two lanes. All five databases came out byte-identical to the
working build's (``6_final.def`` sha256 9844e8bb... for 1.0, ba9ff319... for 1.1 and 673afb38... for 2.0, as in run
signoff-7; b1665e98... for the base and 51d30d7d... for the ECO, as in runs spares-3 and eco-5)::

    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks of base: 8 passed, 0 failed
    SIGNOFF PASS prn_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own checks of eco: 8 passed, 0 failed
    SIGNOFF PASS prn_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks of 1ghz: 8 passed, 0 failed
    SIGNOFF PASS prn_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks of spares: 9 passed, 0 failed
    SIGNOFF PASS prn_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own checks of metal_eco: 9 passed, 0 failed

``make signoff`` took 115 min 34 s, of which 10 for the five layouts. The 2.1 base and ECO run the spares report as a
ninth own check. The ECO's ``frozen`` check found 0 changes in the base layers, ports, pins, pin order, outline, clock
tree and on V7, M8, V8 and M9, and its goals read 0 cells added, 1 removed (the tie cell), 0 resized, 0 moved and 34
nets rerouted. The views of 2.1 (14 files, 767 ports in every model) passed their check, and the abstract, equal to
the base's and 2.0's pin for pin (769 pins with the supply straps), routed clean in the test top.

``make release`` (63 min on cores 10 to 14, beside the two other lanes) ran ``prn_metal_eco`` under ``--release``,
which passed (``"release": true`` in its report), and the DRC deck on three more draws of windows::

    SIGNOFF PASS prn_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    build/signoff-release-metal_eco: pass, 48 windows (48 not checked before), 0 violations, 40609 stock markers
    build/signoff-drc-metal_eco-2: pass, 48 windows (27 not checked before), 0 violations, 41331 stock markers
    build/signoff-drc-metal_eco-3: pass, 48 windows (19 not checked before), 0 violations, 38440 stock markers
    build/signoff-drc-metal_eco-4: pass, 48 windows (10 not checked before), 0 violations, 40760 stock markers
    104 distinct windows checked

The four runs checked 104 of the die's 238 windows and found no violation; 134 windows were never checked.

Release 2.1 against release 2.0 and its base, from sign-off:

=============================================  ==================  ==================  ==================
Figure                                         2.0 (signoff-7)     2.1 base            2.1
=============================================  ==================  ==================  ==================
Setup, ``func``, SS / TT / FF                  +29.4 / +170.2 /    +43.0 / +186.8 /    +43.0 / +186.8 /
                                               +234.8 ps           +244.5 ps           +244.1 ps
Setup, ``shift``, SS / TT / FF                 +4,540.8 /          +4,575.7 /          +4,575.6 /
                                               +4,670.2 /          +4,686.8 /          +4,686.8 /
                                               +4,734.8 ps         +4,744.5 ps         +4,744.1 ps
Hold, SS / TT / FF                             +36.2 / +24.4 /     +36.3 / +22.2 /     +36.3 / +22.2 /
                                               +14.2 ps            +13.8 ps            +13.8 ps
Port register skew at SS                       10.8 ps             15.3 ps             15.3 ps
Power at TT, full-rate stretch                 65.0 mW             65.4 mW             65.4 mW
Static drop VDD, VSS (share of 0.7 V)          2.15% worst         1.95%, 2.15%        1.95%, 2.15%
                                                                   (13.7, 15.1 mV)     (13.7, 15.1 mV)
Wire length                                    374,206 um          382,286 um          382,627 um
Placed cells, cell area                        44,856, 5,911 um²   46,267, 6,075 um²   46,267, 6,075 um²
Bench: ops a cycle, restore, recovery          8.000, 3, 7         8.000, 3, 7         8.000, 3, 7
Mutants, coverage                              30/30, 20/20;       (1.1's copy)        30/30, 20/20;
                                               100%, 100%                              100%, 100%
=============================================  ==================  ==================  ==================

In the 2.1 bench, 26 flushes to a fault-only-first snapshot were measured exactly, each restoring the map in 3
cycles (24 in ``test=ffr``, one each in ``test=regs`` and ``test=random+seed=2``), for example::

    RESTORE flush flush_cycle=2109 group=5 snapshot=first_fault latency=3
    RESTORE flush flush_cycle=13172 group=74 snapshot=first_fault latency=3
    SUMMARY first_fault_snapshots=738 first_fault_groups_without=317 first_fault_restores=24 first_fault_restore_max=3

Where tags ran short the bench prints only a bound (``latency<=3``). With ``SNAPSHOT_FF`` clear, the workload run gives
``FIGURE ops_per_cycle 8.000`` as in 2.0.

What was not checked: the DRC deck's windows outside the four draws; antenna rules, which the kit lacks; the macros'
timing, power and drop beyond their typical view, so every macro figure is an estimate.
