Libourne-PRN integration notes
==============================

``prn`` is the predicate and FFR renamer of one core, hardened as a single block with top module ``prn_top``. It
is an L-shaped macro of 136.836 x 162.540 um whose north-east quarter belongs to the vector-register renamer. What is
seen at the ports is specified in the interface note, *Libourne-PRN interface*, and the port budgets are derived in
the specification, *Libourne-PRN specification* (section Timing budgets). These notes repeat only the figures that
the top works to.

Unless a row names another source, figures come from ``make views`` on the routed database of run signoff-3
(commit 4c5ecae, whose layout equals that of run signoff-2), and the file named in each table.

Views
-----

``make views`` writes the views into ``$(BUILD)/views`` (``build/prn/views`` by default) and then checks that each is
present and not empty, that each timing model has cell ``prn_top`` with a pin for every port of the netlist and an arc
on every ``dec_``, ``iq_``, ``wk_`` and ``rob_`` pin, and that the abstract has every port. ``make views-fails`` runs
the same check on a damaged copy and must see it fail. Session logs and the port reports stay in ``logs/``.

=====================  ===============================================================================
File                   Contents
=====================  ===============================================================================
``prn_top.gds``        the final merged GDS, top cell ``prn_top``, boundary as an L on layer 235/0
``prn_top.v``          the routed netlist, flat, without supply connections and without fill, tap and
                       decap cells. It matches the SPEF and serves flat timing and gate-level simulation
``prn_top.lef``        the abstract with pins, supply pins and obstructions, described under Floorplan
``prn_top.spef``       the router's extraction of the final database. The kit's extraction rules hold one
                       model, so this file serves SS, TT and FF alike
``prn_top_ss.lib``     timing model at SS (0.63 V, 100 C), mode ``func``
``prn_top_tt.lib``     timing model at TT, mode ``func``
``prn_top_ff.lib``     timing model at FF, mode ``func``
``prn_top_func.sdc``   constraints of mode ``func``
``prn_top_shift.sdc``  constraints of mode ``shift``
=====================  ===============================================================================

Each timing model is written in a session that has only its own corner loaded, with the SPEF above and the
functional constraints without their ``set_driving_cell`` lines. Writing all three from one session would give the
fast model the slow clock-to-output and hide hold misses at the top.

The two SDC files are the block's own constraint files with two changes. Port budgets count from the register
nearest each clock's mean arrival, which the block's files find with a procedure of the sign-off command. In the
hand-off copies that call is replaced by the register it picks on the routed block at SS
(``u_free_list.g_stamp[25].group_number[3]$_DFF_P_`` for ``clk``, ``u_regs.rdata_byte[4]$_DFF_P_`` for
``cfg_clk``), and the clocks are set propagated. We read both files without errors or warnings in OpenSTA on
``prn_top.v`` and ``prn_top.spef``.

Clocks and resets
-----------------

The top supplies ``clk`` (1.143 ns), ``cfg_clk`` (10 ns, asynchronous to ``clk``), ``rst_n`` and ``cfg_rst_n``, and
10 ns on both clocks in mode ``shift``. Reset polarity, synchronism and the behaviour of each reset alone are in the
interface note. Both clock-domain crossings are inside the block, so the top adds no synchronizer on the register
port. The top must treat ``clk`` and ``cfg_clk`` as asynchronous, with the crossing bounds of the hand-off SDC.

Port budgets and clock latency
------------------------------

Every port meets a register inside the block. The top's share of each budget counts from the mean clock arrival at
the block's registers, so the top balances its own port registers to that arrival, measured from the block's clock
pin.

=======================================  ==============  ==================================
Interface                                Outside budget  Clock
=======================================  ==============  ==================================
``dec_*``, both directions               515 ps          ``clk``
``iq_*`` outputs, ``iq_credit_return``   570 ps          ``clk``
``wk_*``                                 625 ps          ``clk``
``rob_*``                                460 ps          ``clk``
``cfg_*``                                4 ns            ``cfg_clk``
``rst_n``, ``scan_*``                    571 ps          ``clk`` (``scan_in[7]``,
                                         (5 ns in        ``scan_out[7]``: ``cfg_clk``)
                                         ``shift``)
=======================================  ==============  ==================================

===========  ======  ============  =================  ==========================
Clock        Corner  Mean arrival  Earliest and       Sources
                                   latest register
===========  ======  ============  =================  ==========================
``clk``      SS      230.4 ps      213.9 to 256.0 ps  ``logs/ports_ss.rpt``,
                                                      ``prn_top_ss.lib``
``clk``      TT      169.6 ps      156.7 to 188.6 ps  ``logs/ports_tt.rpt``,
                                                      ``prn_top_tt.lib``
``clk``      FF      134.9 ps      124.2 to 150.1 ps  ``logs/ports_ff.rpt``,
                                                      ``prn_top_ff.lib``
``cfg_clk``  SS      73.3 ps       70.6 to 75.8 ps    as for ``clk``
``cfg_clk``  TT      54.0 ps       51.1 to 55.9 ps    as for ``clk``
``cfg_clk``  FF      43.0 ps       40.2 to 44.8 ps    as for ``clk``
===========  ======  ============  =================  ==========================

The mean is taken midway between early and late arrival with the 5% OCV, as the budgets are. The earliest and latest
register are the models' clock-tree arcs at a clock slew of 0, without derates. On its own extraction, sign-off
reports a clock latency of 239.0 ps (run signoff-3).

We compared the slow model with the block's own timing report from the same session. For an input, the report's
equivalent setup constraint is the period less the uncertainty, the slack and the port arrival. For an output, the
model's clock-to-output is read at the 4 fF load plus the pin's own wire.

=====================  ===============  ============================  ============  =========
Port at SS             Arc              Model                         Block report  Agreement
=====================  ===============  ============================  ============  =========
``dec_valid``          setup            111.44 ps                     111.44 ps     exact
``dec_src_arch[0]``    setup            -23.58 ps                     -23.58 ps     exact
``iq_credit_return``   setup            -84.36 ps                     -84.36 ps     exact
``wk_valid[0]``        setup            -44.59 ps                     -44.59 ps     exact
``wk_tag[0]``          setup            -48.28 ps                     -48.28 ps     exact
``rob_flush_valid``    setup            -75.72 ps                     -75.72 ps     exact
``rob_retire_valid``   setup            -62.37 ps                     -62.37 ps     exact
``dec_ready``          clock to output  408.8 ps, 429.2 ps with 5%    429.0 ps      0.2 ps
``iq_valid``           clock to output  403.7 ps, 423.9 ps with 5%    423.8 ps      0.1 ps
``iq_src_ready[0]``    clock to output  395.6 ps, 415.4 ps with 5%    415.3 ps      0.1 ps
``iq_dst_tag[0]``      clock to output  421.4 ps, 442.5 ps with 5%    442.1 ps      0.4 ps
=====================  ===============  ============================  ============  =========

The model figures are from ``prn_top_ss.lib`` at a clock and data slew of 0, and the report figures from
``logs/ports_ss.rpt``.

The models' setup and hold arcs already hold the block's 5% OCV. Their delay arcs (clock to output and the clock
tree) are nominal, and each is written twice, the early copy in a timing group with an ``sdf_cond``. The top must
apply its 5% cell derate to the ``prn_top`` instance as to every other cell, and must not derate the checks again.
With that, clock-to-output matches the block's report within 0.4 ps at SS, TT and FF, the setup arcs within
0.01 ps, and the FF hold arcs of ``wk_valid[0]``, ``rob_flush_valid`` and ``iq_credit_return`` within 0.01 ps. Of
the ports compared, ``dec_valid`` needs the most setup, because it ends at the enable of the decode stage's clock
gate.

Floorplan, pins and keep-out
----------------------------

The block is placed R0 with its origin on a multiple of 0.048 um in x and y, the M4 and M5 track pitch. At an origin
of (10.0, 10.0) um the router found no access point on two notch pins, and at (10.8, 10.8) um every pin routed.

The north-east quarter, x 68.418 to 136.836 um and y 81.270 to 162.540 um in block coordinates, is the vector-register
renamer's, and the GDS has no shapes there. The kit's technology LEF has no overlap layer, so the abstract is the
whole bounding box. Its obstructions cover the L only, and the notch is left free because the reorder buffer's pins
face it and can only be reached from it. A top placer still sees the bounding box as the block's footprint, so the
vector-register renamer must be placed with that overlap allowed, and it must leave a routing channel in front of the
``rob_`` pins.

=====================================  ==========================  =====  =====  ===============================
Interface                              Edge                        Layer  Pins   Position (block coordinates)
=====================================  ==========================  =====  =====  ===============================
``dec_*``                              west                        M4     202    y 8.56 to 56.17 um
``iq_*``                               south                       M5     377    x 16.52 to 106.19 um
``wk_*``                               south                       M5     72     x 109.26 to 125.58 um
``rob_retire_*``                       notch, horizontal edge      M5     9      x 68.94 to 71.24 um
``rob_flush_*``                        notch, vertical edge        M4     16     y 118.67 to 122.99 um
``cfg_*``, ``cfg_clk``, ``cfg_rst_n``  north                       M5     72     x 0.78 to 59.34 um
``scan_*``                             north                       M5     17     x 7.50 to 62.41 um
``rst_n``, ``clk``                     north                       M5     2      x 62.12 and 64.43 um
=====================================  ==========================  =====  =====  ===============================

Positions are pin centres from ``prn_top.lef``. The block's signals route on M2 to M7, which the abstract obstructs
over the L, so the top routes no signals over the block.

Power
-----

The supply pins are the block's M9 straps, vertical and 1.6 um wide, at a pitch of 10.8 um for each net. A VSS strap
and a VDD strap form a pair 1.6 um apart. The west leg's straps run from y 1.071 to 161.469 um, and those of the
south-east leg from y 1.071 to 80.270 um, ending below the notch.

=====  ======  =======================================  ======================
Net    Straps  x of the straps (left edges, um)         Source
=====  ======  =======================================  ======================
VSS    13      2.98, then every 10.8 up to 132.58       ``prn_top.lef``
VDD    12      6.18, then every 10.8 up to 124.98       ``prn_top.lef``
=====  ======  =======================================  ======================

Below M9 the grid has M8 straps at the same pitch, M7 straps, a mesh on M5 and M6 at 5.4 um and rails on M1 and M2.
The top must feed every M9 strap. The straps stop 1.07 um inside the die edge, so the top joins them from above
through V9. The abstract leaves the Pad layer open over the L for this, and on M9 the gaps between strap pairs.

The block's own static drop is 13.2 mV (1.88%) per rail at TT (0.70 V), with every M9 strap taken as a source and
each register file at 1.5 mW (run signoff-3). The top's drop above the M9 straps adds to it. To keep the
specification's 3% at the cells, the top may lose at most 7.8 mV (1.12%) between its own sources and the block's
straps.

Scan
----

Every flop is a scan flop (``SDFH``, whose chains invert). There are eight chains, one per ``scan_in`` and
``scan_out`` bit, and no chain crosses a clock domain. Each chain ends on a flop that a reset sets, so
``scan_out`` is known after reset in mode ``func``. ``scan_en`` is also the test enable of every clock gate.

=====  ===========  =====  =======================================================  =============================================
Chain  Clock        Flops  First flop                                               Last flop
=====  ===========  =====  =======================================================  =============================================
0      ``clk``      641    ``u_decode.skid_src_arch[6]``                            ``u_scoreboard.g_block[5].ready_bits[8]``
1      ``clk``      641    ``u_deps.g_src_select[10].g_pred.register_select[3]``    ``u_scoreboard.g_block[0].ready_bits[14]``
2      ``clk``      641    ``u_scoreboard.g_block[1].ready_bits[14]``               ``u_deps.first_fault[3]``
3      ``clk``      641    ``u_decode.skid_dst_ffr[3]``                             ``u_map.g_map[7].committed_entry[4]``
4      ``clk``      641    ``u_deps.last_writer[76]``                               ``u_checkpoint.check_valid``
5      ``clk``      641    ``u_checkpoint.restore_data[22]``                        ``u_free_list.stage_count[3]``
6      ``clk``      635    ``u_deps.dst_count[1]``                                  ``u_regs.inject_history``
7      ``cfg_clk``  25     ``u_regs.rdata_byte[2]``                                 ``u_regs.cfg_ack``
=====  ===========  =====  =======================================================  =============================================

Flop names are given without the synthesis suffix (``$_DFF_P_`` and the like). Chain lengths and last flops are
from the scan shift check on the routed netlist (run signoff-3), the first flops from ``prn_top.v``. Every chain
inverts from ``scan_in`` to ``scan_out``.

``scan_en`` is held by case analysis in both modes (0 in ``func``, 1 in ``shift``), so neither mode times it and the
models give it no arc. The top must let it settle before the first shift edge and before capture.

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``, with the protocol, registers and reset
rules in the interface note. The block synchronizes both directions itself. Its pins are on the north edge, west of
the notch, and its outside budget is 4 ns in both directions. Write data bits 8 to 31 are not read, and read data
bits 8 to 11 and 13 to 31 are constant, so the models give those pins no arc.

Known limits
------------

- The block is not signed off. The sign-off command passes (run signoff-3), but the project's instance count
  misses the specification's 48,000 and stands in ``signoff/pending``.
- The register-file macros have a typical view only. Every model times them with that view and a 10% derate, so
  their macro paths are estimates. Their cells in the GDS are empty, so the top's DRC and LVS see them as black
  boxes.
- The timing models are of mode ``func`` only. The top times mode ``shift`` flat, from ``prn_top.v``,
  ``prn_top.spef`` and ``prn_top_shift.sdc``.
- The models leave out exceptions that name a ``-to``, among them the bound of 5,143 ps on ``cfg_rst_n`` into the
  ``clk`` domain. Their arc from ``cfg_rst_n`` to ``clk`` ends at the first stage of the reset synchronizer, and
  the top must give that crossing its own bound, as the hand-off SDC does.
- The views rest on the flow's extraction, one model for every corner. The slow model gives ``clk`` a minimum
  period of 1,108.6 ps, a setup WNS of +34.4 ps inside the block, against +53.4 ps on sign-off's own extraction
  (run signoff-3).
- The block's hold margin was set for a top that reads hold a few ps worse in flat timing than the block alone.
  Sign-off's hold WNS is +11.4 ps at FF (run signoff-3).
- The abstract was tried only in a small test top with four nets, two of them on the notch pins, which routed with
  no violation on the block. No core top has been built against it, and its placement with the vector-register
  renamer in the notch is untried.
- ``prn_top.v`` has no supply connections. A top that runs LVS against a flat netlist must add them.
- The reference pins of the hand-off SDC are the slow corner's choice. Sign-off picks them again at each corner.
