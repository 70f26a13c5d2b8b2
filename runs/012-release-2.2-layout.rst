012 Release 2.2 layout: chains by location and spare flops on cfg_clk
=====================================================================

Release 2.2 (``VARIANT=rev2``) lays out release 2.1's copy of the sources with ``eco/pick_refill.patch`` afresh at
1.000 ns, on the 2.1 base's settings, pins and spare pattern. The layout fixes two faults of the 2.x line: the chains
were stitched in netlist order, and no spare flop sat on ``cfg_clk``. Runs rev2-1 to rev2-3 were made in the working
build, each from synthesis to GDS.

Chains by location
------------------

With every pin fixed, the flow skips its first global placement, so in 2.0 and the 2.1 base the chains were stitched
before any flop had a place. In 2.2 ``flow/scan_stitch.tcl`` runs in the hook after the timing-driven global
placement. On the database as the hook leaves it (``3_3_place_gp``), every chain follows the snake of 10 um bands
with at most one step back, to the flop that was moved to the chain's end. Legalization then shuffles neighbours: in the
placed DEF of rev2-3, 1,522 of the 4,580 flop-to-flop steps go back along their band, by 0.32 um at the median and
0.70 um at the 90th percentile.

The chains measured from flop centre to flop centre in the placed DEFs:

==================================  ============================  ============================
Figure                              2.1 base (run signoff-8)      2.2 (rev2-3)
==================================  ============================  ============================
Flop-to-flop length, all chains     16,871 um                     14,234 um
Longest step                        256.1 um (chain 6)            62.3 um (chain 5)
Steps over 20 um                    136                           14
Chain lengths                       651 x 6, 648, 25              652 x 6, 647, 29
Spare flops by chain                69 in chain 6                 9, 11, 5, 15, 9, 7, 13; 4 on
                                                                  ``cfg_clk`` in chain 7
==================================  ============================  ============================

The scan measure takes the placed DEF and netlist of each. Their sha256 are ``59892ee9...`` and ``3bb65d1c...`` for
the 2.1 base, and ``4209d614...`` and ``a352dba6...`` for rev2-3.

Run rev2-1: the flow as it stood
--------------------------------

Placement reached +61.2 ps at SS with ideal clocks, and routing ended with no violation. The sign-off run of
timing, electrical checks and clocks passed setup (+38.8 ps at SS) and hold (+9.4 ps at FF), and failed one item::

    FAIL  electrical   12 of 13 items passed, 383 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]

The flow buffers its ports at the start of the global placement step, ahead of the hook. At that point the scan
inputs had no load and the scan outputs hung on their tie cells, so the stitching later removed the output buffers
with the ties and left the inputs bare. Repair put slew buffers on six of the outputs and hold buffers on the inputs,
but ``scan_out[6]`` and ``[7]`` came straight from the last flops of their chains. ``flow/scan_port_buffers.tcl``
now puts a ``BUFx3_ASAP7_75t_SL``, the cell of the flow's own port buffering, at each of the 16 scan ports once the
chains stand.

Spare flops on cfg_clk: run rev2-2
----------------------------------

The register port's ``cfg_clk`` side had no spare flop, so a fix there, such as a read-back field above bit 15,
would have needed a base change. ``flow/spares_cfg_clk.tcl`` adds one ``SDFHx1`` on ``cfg_clk`` beside each of the
four clusters nearest the centre of the register port's logic (the cells of ``u_regs``, which hold every ``cfg_clk``
flop, and the 72 ``cfg_*`` pins). Four flops hold a four-bit field such as ``REVISION``. That logic has a place only
after the global placement, so the flops are added in the same hook, before the stitching, which takes them into
chain 7. Each flop's D hangs on its cluster's tie, its scan enable on ``scan_en``, and it is fixed in place.
``SPARE_CFG_CLK_FLOPS`` in ``flow/config_rev2.mk`` sets the count, and no other configuration reads the script.

The spares report now lists each spare with its clock, holds every spare flop to its clock and to a link from that
clock's chains, and gives for each clock its registers and the largest distance from one of them to a spare flop on
the same clock (rev2-3)::

    clock      registers spare flops    chains  largest distance to a spare flop
    clk             4490          69       0-6  19.2 um, from r2_ckpt[5]$_DFF_P_
    cfg_clk           25           4         7  9.1 um, from u_regs.rdata_byte[0]$_DFF_P_

======================  ==========================  ==================================
Cluster                 Place of the flop (um)      From the register port's centre
======================  ==========================  ==================================
r19c05                  37.69, 154.71               4.1 um
r19c03                  26.24, 154.71               7.7 um
r17c05                  37.69, 138.51               20.0 um
r19c01                  11.34, 154.71               22.6 um
======================  ==========================  ==================================

On its bad input the report names five faults: the three of the 2.1 base, and a ``cfg_clk`` spare flop cut from
its clock and moved to the head of chain 0. On the 2.1 base's DEF it still names exactly its three.

Run rev2-2 passed setup (+41.9 ps at SS), hold (+13.4 ps at FF), every electrical item and the clocks. The scan
trace, however, showed chain 6 ending on ``u_regs.u_request_sync.sync_first``, which now also drove
``scan_out[6]``, and sign-off's crossings check failed it::

    fail synchroniser/u_regs.request: u_regs.request to u_regs.u_request_sync.sync_first: stage 1 of 2
    (u_regs.u_request_sync.sync_first) must feed one flip-flop of its own clock and nothing else, and feeds
    scan_out[6], u_regs.u_request_sync.sync_out

The stitching ends each chain on its last reset flop that is no first stage, and finds a first stage by following D
back through buffers and inverters. The synchronizer's first stage takes ``request`` through its reset gate (an
``AND2``), so the rule passed it. In netlist order no chain had ended there. The floorplan check's chain end
figure follows the same rule and passed it too. Where ``SCAN_END_LOGIC_DEPTH`` is set, the stitching now also looks
through that many logic gates for another clock's flop, and ``flow/config_rev2.mk`` sets it to 1. Chain 6 then ends
on ``u_regs.inject_bank[0]``.

Run rev2-3: the sign-off
------------------------

Rev2-3 is the layout of commit 925f70a. The project's own checks and the whole sign-off ran on it with
``make VARIANT=rev2 CPUS=0-4 THREADS=5 signoff-level``::

    own checks: 9 passed, 0 failed
    SIGNOFF FAIL prn_rev2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

``record`` had no row for the new configuration. A second whole run with ``--record`` wrote its 23 figures into
``runs/signoff.csv``::

    SIGNOFF PASS prn_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks on the 2.2 database:

* Equivalence: the RTL to the synthesized netlist, and that netlist to the placed one register by register, with the
  1,246 unused spares and their 73 flops taken out (``EQUIVALENT`` in both). The same proof against a copy of the
  routed netlist passed too, and the scan trace and shift of that stripped routed copy found every chain whole
  (4,515 flops, chain 7 with its 25 registers) with ``SCAN PASS``.
* Floorplan and pins: 0 figures miss, 48.7% on the L, chains 652 x 6, 647 and 29, each of one clock.
* Scan shift through every chain of the routed netlist: ``SCAN PASS``. Chain 6 ends on ``u_regs.inject_bank[0]``
  and chain 7 on ``u_regs.request``.
* Known outputs after reset, RTL and routed netlist: ``KNOWN PASS``.
* Clock skew at the port registers: ``clk`` 16.3 ps at SS and 11.0 ps at FF from the mean, ``cfg_clk`` under 2 ps,
  0 outside the bound.
* Instance count and SLVT share: 4.9% of 44,271 cells.
* Views: 14 files, 767 ports in every model, each model's slack equal to sign-off's.
* Abstract: 769 pins, equal to release 2.1's pin for pin (name, direction, layer and shape) on the same
  136.836 x 162.54 um outline; the test top routed clean with 767 of 767 signal nets.
* Spares report: 0 faults, and ``spares-report-fails`` names its five.

=============================================  ==================  ==================
Figure (sign-off)                              2.1 (signoff-8)     2.2 (rev2-3)
=============================================  ==================  ==================
Setup, ``func``, SS / TT / FF                  +43.0 / +186.8 /    +39.9 / +172.9 /
                                               +244.1 ps           +239.1 ps
Setup, ``shift``, SS / TT / FF                 +4,575.6 /          +4,550.1 /
                                               +4,686.8 /          +4,672.9 /
                                               +4,744.1 ps         +4,739.1 ps
Hold, SS / TT / FF                             +36.3 / +22.2 /     +35.2 / +23.1 /
                                               +13.8 ps            +12.5 ps
``clk`` insertion at SS, tree skew             241.1 ps, 22.0 ps   261.7 ps, 39.0 ps
Port register skew at SS                       15.3 ps             16.3 ps
Power at TT, full-rate stretch                 65.4 mW             65.0 mW
Static drop, worst rail                        2.15% (15.1 mV)     2.15% (15.1 mV)
Wire length, vias                              382,627 um          368,695 um, 562,737
Placed cells, cell area                        46,267, 6,075 um²   46,023, 6,061 um²
Router violations, DRC deck                    0, 0                0, 0
Bench: ops a cycle, restore, recovery          8.000, 3, 7         8.000, 3, 7
=============================================  ==================  ==================

The tree's skew at SS grew to 39.0 ps, above the 30 ps that the tree builder is given, while the registers on port
paths stay within 16.3 ps of the mean, well inside sign-off's bound.

The worst setup path at SS runs from ``u_free_list.pick[24]`` through the pick's rank adders into
``u_free_list.stage[42]`` (+39.9 ps), ahead of ``quiet[0]`` into ``u_checkpoint.live_count[7]`` (+43.2 ps) and the
wakeup bypass from ``u_scoreboard.wake_tag[37]`` into ``iq_src_ready[23]`` (+47.2 ps). The refill's new register
``free_count`` ends its worst path with +74.7 ps, from ``u_regs.limit[2]``. Hold at FF is set by scan hops such as
``iq_op_valid[6]`` to ``u_decode.head_src_arch[49]``.

The three runs
--------------

=====================================  ==================  ==================  ==================
Figure                                 rev2-1              rev2-2              rev2-3
=====================================  ==================  ==================  ==================
Setup at SS, placed (ideal clocks)     +61.2 ps            +60.9 ps            +58.8 ps
Setup at SS, sign-off; TNS             +38.8 ps; 0         +41.9 ps; 0         +39.9 ps; 0
Hold at FF, sign-off                   +9.4 ps             +13.4 ps            +12.5 ps
Global route overflow                  2 gcell edges 2     as rev2-1           as rev2-1
                                       tracks over, free
                                       tracks on them
Router violations                      0                   0                   0
Placed cells, cell area                45,826, 6,046.4 um² 46,578, 6,118.8 um² 46,023, 6,060.7 um²
Utilization on the L, placed           48.7%               48.7%               48.7%
Sign-off items                         electrical failed   crossings failed    all but ``record``
=====================================  ==================  ==================  ==================

Releases 1.0, 2.0 and the 2.1 base rebuilt to placement from the changed scripts gave the same ``3_place.def`` as
their clean builds of run signoff-8 (sha256 ``b3ccf29b...``, ``c1e40be9...`` and ``59892ee9...``).

What was not checked: the DRC deck's windows outside its one draw of 48; antenna rules, which the kit lacks; the
macros' timing, power and drop beyond their typical view, so every macro figure is an estimate. The cfg_clk spare
flops are untried by any fix, as are the clk ones.
