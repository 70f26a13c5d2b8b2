Libourne-PRN integration notes
==============================

``prn`` is the predicate and FFR renamer of one core, hardened as a single block with top module ``prn_top``. It
is an L-shaped macro of 136.836 x 162.540 um whose north-east quarter belongs to the vector-register renamer. What is
seen at the ports and registers is specified in the interface note, *Libourne-PRN interface*, and the port budgets
are derived in the specification, *Libourne-PRN specification* (section Timing budgets). These notes repeat only the
figures that the top works to.

Unless a row names another source, figures come from ``make views`` on the routed database of run signoff-4 and from
that run's sign-off report (``build/signoff/prn/report.json``), and the file named in each table.

Release 1.1
-----------

Release 1.1 is release 1.0 with the ``CONTROL`` field ``THROTTLE_GAP``, made as an ECO on the routed 1.0 database.
Sign-off's frozen check holds the ports, the pin shapes and their order, the outline, every placed cell and the clock
tree to 1.0's, apart from four new registers on one leaf of the ``clk`` tree. The abstract, the pin map, the clock
tree figures and the port budgets below therefore stand for both releases. ``make views-1.1`` builds 1.1's views into
``build/eco/views`` with the same checks, and ``make views-1.0`` builds 1.0's into ``build/prn/views``. In run
signoff-6 both sets were built and checked: 14 files each, 767 ports in every model, and every model's worst slacks
equal to sign-off's.

We compared every arc of 1.1's models with 1.0's, matched by pin, related pin, timing type and table. Ten arcs
differ by more than 1 ps at SS and six at FF, all on ``rst_n`` and on chain 4's ``scan_in`` and ``scan_out``; no
other arc moves by more than 0.3 ps. The differences come from the new logic:

- ``rst_n`` now also resets the throttle's count, through a buffer and one gate, a shorter path than 1.0's. Its
  hold constraint rises by 53.0 ps at SS and 25.4 ps at FF (rising input), and its setup constraint by up to 9.4 ps
  at FF. Sign-off's hold check from the port, with the budget of 0 ps, passes (worst hold +13.1 ps elsewhere).
- ``scan_out[4]`` leaves up to 5.9 ps later at SS, since chain 4 holds the four new registers and is now 645 flops
  long.

1.1's models state these slacks, each equal to sign-off's in run signoff-6:

======================  ==============  ==============
Model                   Setup           Hold
======================  ==============  ==============
``prn_top_func_ss``     +25.4 ps        +31.7 ps
``prn_top_func_tt``     +219.2 ps       +21.2 ps
``prn_top_func_ff``     +286.0 ps       +13.1 ps
``prn_top_shift_ss``    +4,499.7 ps     +31.7 ps
``prn_top_shift_tt``    +4,647.2 ps     +21.2 ps
``prn_top_shift_ff``    +4,714.0 ps     +13.1 ps
======================  ==============  ==============

Release 2.0
-----------

Release 2.0 is a speed grade for cores with DDR5-8000 memory, whose ``clk`` is locked 1:4 to the controller clock and
runs at 1.000 ns. It is release 1.1's RTL laid out afresh at that period on the same L, released beside 1.0 and 1.1,
which stay as they are. The ports, register map and behaviour are 1.1's, and the bench of run signoff-7 gives 8 ops a
cycle and a worst restore of 3 cycles at 1.000 ns. The budgets are derived in the specification, section Speed grade at
1.000 ns. Figures here are from run signoff-7 and its views, and 1.1's from run signoff-6.

``make views`` builds 2.0's views into ``build/1ghz/views``, the same 14 files as for 1.x. They pass the views check
with 767 ports in every model, and each model states sign-off's worst slacks for its mode and corner (in ``func``,
+29.4 ps of setup at SS and +14.2 ps of hold at FF). The block's own constraints take the ``clk`` period from the
environment variable ``PRN_CLK_PERIOD``, and the hand-off SDC files have it written in (``set func_period 1000``),
so the top reads them as they are. In mode ``shift`` the clocks stay at 10 ns, and the functional ports keep the
grade's budgets.

The 769 pins of ``prn_top.lef`` (767 signal pins, and ``VDD`` and ``VSS`` with their M9 straps) have the layer, shape
and place of 1.1's, and the abstract has the same size and origin, so the top keeps its floorplan, the neighbour in
the notch and the strips in front of the ``rob_`` pins. Only the obstructions differ. The abstract passes ``make
VARIANT=1ghz abstract-check`` (plain ``make abstract-check`` takes 1.0's). It follows the L, and in the test top the
router ends with no violation, 767 of 767 nets connected and every VDD and VSS strap reached.

Clock
~~~~~

``cfg_clk``, both clocks in mode ``shift`` (10 ns), the resets and the scan chains work as in 1.x. The crossings
between ``clk`` and ``cfg_clk`` are bounded by one ``clk`` period, now 1,000 ps, and ``cfg_rst_n`` by 5,000 ps in
place of the 5,143 ps given under What a model leaves out. The clock tree is built afresh, and its mean arrival, to
which the top balances its port registers, lies within 0.7 ps of 1.1's at every corner:

======  ============  ============  =====================  =====================
Corner  Mean arrival  Mean arrival  Clock pins, 2.0,       Model's clock tree
        1.1           2.0           earliest to latest     arcs, 2.0
======  ============  ============  =====================  =====================
SS      237.8 ps      237.2 ps      211.5 to 266.3 ps      215.1 to 245.3 ps
TT      174.7 ps      174.0 ps      154.5 to 197.3 ps      157.8 to 182.6 ps
FF      138.9 ps      138.3 ps      121.4 to 159.3 ps      124.5 to 148.1 ps
======  ============  ============  =====================  =====================

The columns are those of Clocks and resets, with the mean arrivals at SS and FF from sign-off and the rest from
``logs/ports_func_CORNER.rpt`` and the models. Sign-off reports 18.4 ps of clock skew (1.1: 22.8 ps) and 10.8 ps at
the port registers (1.1: 16.3 ps), whose bound is 50 ps. ``cfg_clk`` arrives 1.9 ps later than in 1.1 (110.9 ps at SS).

Port timing
~~~~~~~~~~~

Each outside budget keeps its share of the 1.143 ns period, rounded up to the picosecond, so the top's side of every
``clk`` port loses 57 to 78 ps, counted from the mean arrival as before. This is the change that the top must close.
``rst_n`` and the scan ports take half the period, 500 ps (5 ns in ``shift``), and ``cfg_*`` keeps 4 ns.

============================  ======  ======  ======  ======  ======  ======
Interface                     Budget  Budget  SS      SS      FF      FF
                              1.1     2.0     1.1     2.0     1.1     2.0
============================  ======  ======  ======  ======  ======  ======
``dec_*`` inputs              515     451     105.0   141.9   96.8    90.3
``dec_ready``                 515     451     424.8   452.7   224.8   237.1
``iq_*`` outputs              570     499     496.7   515.1   207.8   208.4
``iq_credit_return``          570     499     -90.4   -77.7   91.6    88.6
``wk_*``                      625     547     -53.0   -54.4   89.7    83.2
``rob_retire_*``              460     403     -63.9   -58.1   88.4    87.3
``rob_flush_*``               460     403     -36.3   -25.1   98.5    86.8
``rst_n``                     571     500     171.9   127.8   97.1    71.8
``scan_in[0]`` to ``[6]``     571     500     -30.1   -32.5   103.1   98.3
``scan_out[0]`` to ``[6]``    571     500     560.0   505.9   218.0   209.9
``cfg_*`` inputs              4,000   4,000   85.9    93.3    25.8    28.0
``cfg_ack``, ``cfg_rdata``    4,000   4,000   309.5   282.4   140.2   132.8
============================  ======  ======  ======  ======  ======  ======

Figures are in ps, from the ``func`` models. For an input, SS is the largest setup constraint and FF the largest hold
constraint. For an output, SS is the latest and FF the earliest clock to output at 4 fF, from the block's clock pin.
Read with the full outside budget, the top's port registers at the mean arrival and the SDC's uncertainty, the models
leave at least 100.0 ps of setup at SS (``rst_n``) and 32.0 ps of hold at FF (``scan_in[2]``) on every ``clk`` port,
where 1.1's leave 127.3 and 27.8 ps. The ``dec_*`` inputs lose the most setup, 115 ps, because their worst constraint
grows by 37 ps on top of the shorter period.

Single arcs move further, since the registers behind the pins are placed afresh (668 of the 2,090 values of each
``func`` model by more than 20 ps at SS, 144 at FF). The largest are ``iq_src_ready`` bits up to 102 ps later at SS,
the setup constraint of ``dec_op_valid[0]`` (90 ps larger) and ``scan_out[1]`` (149 ps earlier), none past its
interface's worst above. The models have the limits listed under What a model leaves out, so a port that must be
exact is timed flat.

Power and IR drop
~~~~~~~~~~~~~~~~~

===============================================  ===============  ===============
Figure, TT, workload's full-rate stretch         1.1              2.0
===============================================  ===============  ===============
Block (``power_mw``)                             57.1 mW          65.0 mW
Register files, view plus 1.5 or 1.72 mW each    44.6 mW          51.0 mW
Standard cells, clock tree included              12.5 mW          14.1 mW
Leakage                                          0.92 mW (1.6%)   0.93 mW (1.4%)
Block's static drop, worst rail (0.70 V)         13.2 mV (1.88%)  15.1 mV (2.15%)
Left for the top above the M9 straps             5.7 mV           3.8 mV
===============================================  ===============  ===============

The register files carry 78% of the power, through their typical-only view and the figure added for each, so every
figure that holds them is an estimate. The drop is the block's own, with every M9 strap as a source. The top's drop
adds to it, so the top is left 3% of 0.63 V less the block's drop, as under Power below.

Everything else in these notes is measured on release 1.0. The abstract's rules, the pin map, the supply straps, the
resets, the register port and the restore behaviour hold for 2.0 as well. Its scan chains are stitched afresh and hold
641 flops each on chains 0 to 5, 639 on chain 6 and 25 on chain 7, 4,510 in all (scan trace of run signoff-7).

Release 2.1
-----------

Release 2.1 adds two register fields, which the interface note of its patched copy states (``eco/snapshot_ff.patch``
changes the note with the RTL). ``CONTROL[5]`` ``SNAPSHOT_FF`` (RW, reset 0 by the configuration reset) gives every
group that holds a fault-only-first load a snapshot, as a branch does, so the core can flush to it. ``ID[19:16]``
``REVISION`` reads 1; it reads 0 in every earlier release. With ``SNAPSHOT_FF`` clear, 2.1 behaves as 2.0 in every
cycle, and only ``ID`` reads differently. Software that writes ones to the bits of ``CONTROL`` that 2.0 ignored now
sets ``SNAPSHOT_FF`` too, so bit 5 must be written 0 unless these snapshots are wanted, and a driver tells 2.1 from
the earlier releases by ``REVISION``.

The block is a metal-only ECO on its base, release 2.0 laid out again with spare cells. The core's top changes
nothing in its floorplan: the abstract has 2.0's size, origin and pins (layer, shape and place), and ``make
VARIANT=metal_eco abstract-check`` routes it in the test top with no violation. The ports and their edges are 2.0's.
The timing models change where the base was placed afresh, and ``cfg_rdata[16]`` is now driven from ``rdata_id``, as
``cfg_rdata[12]`` is, in place of a tie cell. Figures from run signoff-8:

==============================================  ===============  ===============
Figure                                          2.0              2.1
==============================================  ===============  ===============
Setup WNS at SS, hold WNS at FF                 +29.4, +14.2 ps  +43.0, +13.8 ps
``clk`` insertion at SS, skew, port registers   237.2, 18.4,     241.1, 22.0,
                                                10.8 ps          15.3 ps
Power at TT, full-rate stretch                  65.0 mW          65.4 mW
Static drop, worst rail (0.70 V)                15.1 mV (2.15%)  15.1 mV (2.15%)
Scan chains 0 to 5, 6, 7                        641, 639, 25     651, 648, 25
==============================================  ===============  ===============

The base's seven ``clk`` chains hold its 69 spare flops as well, which form the tail of chain 6, and every chain is cut
anew, so a pattern set for 2.0 does not fit 2.1: the chains must be traced again from the 2.1 netlist.

The base is a new layout, so 2.1 needs its own mask set once. The ECO on it changes the routing masks M1 to M7 and V1
to V6 and keeps every base layer (the cells and fill) and V7, M8, V8 and M9 as they are on the base, which sign-off's
``frozen`` check holds. A later metal-only fix on the same base takes the 1,160 spares that are left.

Release 2.2
-----------

Release 2.2 adds no field. ``ID[19:16]`` ``REVISION`` reads 2, and the free list's pick no longer stalls rename for a
cycle with tags to spare after staging filled while few tags were free, which the interface note of its patched copy
states (``eco/pick_refill.patch`` changes the note with the RTL). A driver tells 2.2 from 2.1 by ``REVISION``. Which
tag a destination takes can differ from 2.1's, and the interface note leaves it free in every release.

The block is laid out afresh, so every mask is new. The core's top changes nothing in its floorplan or pins: the
outline, the ports and their edges are 2.1's, the abstract equals 2.1's pin for pin (769 pins with the supply straps,
the same layer, shape and place), and ``make VARIANT=rev2 abstract-check`` routes it in the test top with no
violation. The top reads the new revision and times the block against 2.2's own views, since the timing models and
parasitics come from a new layout. Figures from sign-off of 2.2's database:

==============================================  ===============  ===============
Figure                                          2.1              2.2
==============================================  ===============  ===============
Setup WNS at SS, hold WNS at FF                 +43.0, +13.8 ps  +45.6, +12.8 ps
``clk`` insertion at SS, skew, port registers   241.1, 22.0,     244.3, 23.3,
                                                15.3 ps          15.8 ps
Power at TT, full-rate stretch                  65.4 mW          65.4 mW
Static drop, worst rail (0.70 V)                15.1 mV (2.15%)  15.1 mV (2.15%)
Scan chains 0 to 5, 6, 7                        651, 648, 25     651, 649, 29
==============================================  ===============  ===============

The chains of 2.2 are stitched by location, and chain 7 holds four spare flops on ``cfg_clk``, so a pattern set for
2.1 does not fit 2.2: the chains must be traced again from the 2.2 netlist. A later metal-only fix on 2.2 takes its
1,173 spare gates and flops on ``clk`` and its four on ``cfg_clk``.

Release 3.0
-----------

Release 3.0 is release 2.2's function on a smaller L, for the next core's floorplan, with two defects of 1.0 to 2.2
mended (the interface note as 3.0 reads it gives both). The ports and ``ID[19:16]`` ``REVISION`` (2) are 2.2's. It
is not a drop-in: the outline, the pin positions and the abstract are new, so the core's top takes a new floorplan for
the block, and times it against 3.0's own views.

3.0 samples ``cfg_rst_n`` in a ``cfg_clk`` flop ahead of the ``clk`` domain, so only a level that a ``cfg_clk`` edge
samples resets the configuration registers, which change no earlier than that edge and within four ``clk`` cycles of
it. Each ``cfg_clk`` edge that samples it low also clears the ``cfg_clk`` side's acknowledge synchronizer, so a request
raised in the first ``cfg_clk`` cycle after a reset of any length is served and acknowledged by the four-phase rules,
and no acknowledge of an access that the reset dropped is taken for it. The pin meets ``cfg_clk`` flops alone, within
its 4 ns budget, and the hand-off SDC of 3.0 has no bound from it to ``clk``.

=====================================  ==========================  ==========================
Figure                                 2.2                         3.0
=====================================  ==========================  ==========================
Bounding box                           136.836 x 162.540 um        119.232 x 149.040 um
Bounding box area                      22,241 um²                  17,770 um²
Notch (block coordinates)              x 68.418 to 136.836,        x 59.616 to 119.232,
                                       y 81.270 to 162.540 um      y 74.520 to 149.040 um
=====================================  ==========================  ==========================

Each interface keeps its edge and its pin order. The pins of the west, north and notch edges keep their layers and
sizes, and the south pins keep release 1.0's steps between them:

=============================  ==========================  ====  =====================
Interface                      Edge, layer                 Pins  3.0 span
=============================  ==========================  ====  =====================
``dec_*``                      west, M4                    202   y 6.97 to 51.32 um
``iq_*``, ``wk_*``             south, M5                   449   x 7.45 to 116.41 um
``cfg_*``, ``scan_*``, resets  north, M5                   90    x 0.68 to 53.63 um
``clk``                        north, M5                   1     x 55.60 um
``rob_flush_*``                notch vertical edge, M4     16    y 107.53 to 111.85 um
``rob_retire_*``               notch horizontal edge, M5   9     x 60.11 to 62.41 um
=============================  ==========================  ====  =====================

The abstract follows the rules under Abstract below with the new notch. The strips that the neighbour leaves free lie
at x 59.616 to 62.496 um, y 107.53 to 111.85 um in front of the flush pins, and at x 60.11 to 62.41 um, y 74.520 to
77.400 um in front of the retire pins. The supply pins are 11 M9 straps of each net. ``make abstract-check`` (release
3.0's views) routes the abstract in the test top with the notch blocked, with no violation. ``make views`` builds
3.0's hand-off, and ``make views-2.2`` and the older targets build the earlier releases'.

Figures from sign-off of each database (3.0: run signoff-14, whose database equals that of layout run compact-9):

==============================================  ===============  ===============
Figure                                          2.2              3.0
==============================================  ===============  ===============
Setup WNS at SS, TT, FF                         +45.6, +172.8,   +32.3, +182.8,
                                                +241.3 ps        +244.3 ps
Hold WNS at SS, TT, FF                          +33.0, +21.9,    +38.7, +24.1,
                                                +12.8 ps         +13.4 ps
``clk`` insertion at SS, skew, port registers   244.3, 23.3,     240.5, 20.9,
                                                15.8 ps          11.3 ps
Power at TT, full-rate stretch                  65.4 mW          65.7 mW
Static drop, worst rail (0.70 V)                15.1 mV (2.15%)  12.5 mV (1.78%)
Left for the top above the M9 straps            3.8 mV           6.4 mV
Scan chains 0 to 5, 6, 7                        651, 649, 29     652, 646, 30
==============================================  ===============  ===============

The chains of 3.0 are reordered by leaf after the clock tree, so a pattern set must be traced from 3.0's own routed
netlist. A later metal-only fix on 3.0 takes its spare cells, 72 clusters as in 2.2's pattern and four flops on
``cfg_clk`` beside the register port.

Views
-----

``make views`` (release 3.0) and ``make views-2.2``, ``views-2.1``, ``views-2.0``, ``views-1.1`` and ``views-1.0`` write a release's
views into ``views`` under its build folder, or into ``VIEWS``, once sign-off has run on the routed database. It reads
the database and sign-off's own parasitics, and stops with an error when sign-off's report lists the final DEF or GDS
with another checksum, so the views always describe the layout that sign-off judged.

The views are then checked. Each must be present and not empty. Each timing model must have cell ``prn_top`` with a
pin for every port of the netlist, an arc on every ``dec_``, ``iq_``, ``wk_``, ``rob_``, ``scan_in`` and ``scan_out``
pin, and a clock insertion delay, and its internal worst slacks must lie within 2 ps of sign-off's at the same mode
and corner. The abstract must have every port. ``make views-fails`` runs the same check on a damaged copy and must see
it name four faults. Session logs and the port reports stay in ``logs/``.

==============================  ======================================================================
File                            Contents
==============================  ======================================================================
``prn_top.gds``                 the final merged GDS, top cell ``prn_top``, boundary as an L on layer
                                235/0
``prn_top.v``                   the routed netlist, flat, without supply connections and without fill,
                                tap and decap cells. It matches the SPEF files and serves flat timing
                                and gate-level simulation
``prn_top.lef``                 the abstract, described under Abstract
``prn_top_ss.spef``             sign-off's extraction of the final layout for SS, with the hierarchy
                                divider ``/``
``prn_top_tt.spef``             the same for TT
``prn_top_ff.spef``             the same for FF
``prn_top_MODE_CORNER.lib``     six timing models, one for each mode (``func``, ``shift``) and corner
                                (``ss``, ``tt``, ``ff``), for example ``prn_top_func_ss.lib``. Every
                                model has cell ``prn_top``
``prn_top_func.sdc``            constraints of mode ``func``
``prn_top_shift.sdc``           constraints of mode ``shift``
==============================  ======================================================================

Sign-off extracts the layout afresh for each corner, with the kit's via resistance (17.2 ohm a cut on V1 to V3, 11.8
on V4 and V5, 8.2 on V6 and V7). ASAP7's extraction rules hold one model, so the three SPEF files hold the same
extraction. Each is handed over under its own corner's name because each model was timed with the file of its
corner, and a later kit with corner rules would give three different files.

The two SDC files are the block's own constraint files with two changes. Port budgets count from the register
nearest each clock's mean arrival, which the block's files find with a procedure of the sign-off command. In the
hand-off copies that call is replaced by the register it picks on the routed block at SS, and the clocks are set
propagated. The reference pins are in ``logs/sdc_func.log`` and ``logs/sdc_shift.log``.

We read both files in OpenSTA with ``prn_top.v``, ``prn_top_ss.spef`` and the kit's SS libraries, without errors or
warnings. Mode ``func`` then gives sign-off's worst slacks, +76.1 ps of setup and +32.3 ps of hold. Mode ``shift``
gives them (+4,504.1 and +32.3 ps) only with the clock gate's arc read as described under Timing models. With the
kit's library as shipped, the registers behind clock gates are untimed in ``shift`` and the top would read +4,817.2
and +42.4 ps, so a top that times the block flat in ``shift`` must read the gate in the same way.

Timing models
-------------

Each model is written by OpenROAD, the timer that sign-off uses, in a session of its own. The session reads one
corner's libraries, that corner's SPEF and one mode's constraints, and times the block as sign-off does: 5% derates
on cells and nets, 10% on the register files, propagated clocks, recovery, removal and clock-gating checks. Two
things differ from a plain session:

- The clock gate's conditional falling arc (``ICGx1_ASAP7_75t_R``, when ``ENA`` or ``SE``) is read from a copy of
  the kit's sequential library without its condition. The timer otherwise passes no rising edge through a gate whose
  enable or test enable is held at 1, and in mode ``shift`` every gated register would be untimed. Sign-off reads
  the gate in the same way.
- The model is written from the constraints without their ``set_driving_cell`` lines, because the writer would
  count the clock port's driving cell into every arc. The drivers are put back afterwards, and the block is timed
  once more for the slack that the model states in its ``comment``.

======================  ==============  ==============  ==============  ==============
Model                   Setup, model    Setup,          Hold, model     Hold,
                                        sign-off                        sign-off
======================  ==============  ==============  ==============  ==============
``prn_top_func_ss``     +76.1 ps        +76.1 ps        +32.3 ps        +32.3 ps
``prn_top_func_tt``     +221.9 ps       +221.9 ps       +24.4 ps        +24.4 ps
``prn_top_func_ff``     +294.9 ps       +294.9 ps       +12.2 ps        +12.2 ps
``prn_top_shift_ss``    +4,504.1 ps     +4,504.1 ps     +32.3 ps        +32.3 ps
``prn_top_shift_tt``    +4,649.9 ps     +4,649.9 ps     +24.4 ps        +24.4 ps
``prn_top_shift_ff``    +4,722.9 ps     +4,722.9 ps     +12.2 ps        +12.2 ps
======================  ==============  ==============  ==============  ==============

The model's figures are from its ``comment``, and sign-off's are ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of run signoff-4. In mode ``shift`` both clocks run at 10 ns. Hold is the same in both
modes because the worst hold path at each corner is timed in both: from ``scan_in[3]`` into the first flop of its
chain at SS and TT, and from ``dec_src_arch[28]`` into the decode stage at FF.

The models of run signoff-3 stated +34.4 ps of setup at SS against sign-off's +53.4 ps. Two causes added up, and both
are gone:

- They read the router's own extraction. Over all nets it gave a median of 11% more wire capacitance and 2% less
  resistance than sign-off's extraction of the same layout. On sign-off's parasitics the same session read about
  10 ps more setup slack.
- They were written by the router's own timer. Given sign-off's parasitics, libraries and constraints, it read
  +42.0 ps of setup and +27.7 ps of hold at SS where sign-off and OpenROAD read +53.4 and +30.8 ps (database of run
  signoff-3).

The derates, the register file's typical view and the clock settings were the same in both, since both read the
mode's SDC and the kit's files.

What a model leaves out
~~~~~~~~~~~~~~~~~~~~~~~

The writer drops the derates, so every arc of a model is nominal. The top must apply its own 5% to the ``prn_top``
instance as to every other cell. Even then a model differs from the block's own timing:

- The setup and hold arcs of the inputs hold no OCV of the inside share. They lack 5% of the data path and of the
  capturing clock's insertion, which at SS is 14 to 19 ps of setup and at FF about 10 ps of hold.
- Each output has one clock-to-output table for each edge, the late one, and the model's output pin carries the
  inside wire as a capacitance that the top's timer counts again. Read at 4 fF with the top's 5%, the latest
  output change is 13.6 to 15.0 ps later than the block's at SS, and the earliest is 10.8 to 15.5 ps later than the
  block's at FF.
- The input checks are scalars, taken at a clock and data slew of 0. A slow driver at the top does not lengthen them.
- The models hold no path exceptions. Their arc from ``cfg_rst_n`` to ``clk`` is a plain check at the first stage
  of the reset synchronizer, and the top must give that crossing its own bound of 5,143 ps, as the hand-off SDC
  does.
- ``scan_en`` has no arc (see Scan), and neither have the constant bits of ``cfg_rdata`` and the unread bits of
  ``cfg_wdata``.
- Paths through the register files rest on a typical-only view with a 10% derate, so their arcs are estimates.
- The models hold no power, noise or antenna data.

So the top holds its side of each port to the outside budget under Port budgets, which sign-off has closed inside the
block with OCV, and reads what a model shows beyond the budget as nominal. For hold at the ports, or to time a port
exactly, it times the block flat from ``prn_top.v``, the SPEF of the corner and the hand-off SDC.

=====================  ====================  =============  =================  ==========
Port                   Arc                   Block          Model in the top,  Difference
                                                            5% on the block
=====================  ====================  =============  =================  ==========
``dec_valid``          setup at SS, rise     110.7 ps       97.0 ps            -13.7 ps
``wk_valid[0]``        setup at SS, fall     -42.7 ps       -61.3 ps           -18.6 ps
``rob_flush_valid``    setup at SS, fall     -41.8 ps       -60.6 ps           -18.8 ps
``dec_valid``          hold at FF, fall      80.5 ps        70.1 ps            -10.4 ps
``wk_valid[0]``        hold at FF, fall      92.6 ps        82.2 ps            -10.4 ps
``iq_valid``           clock to output at    419.8 ps       433.4 ps           +13.6 ps
                       SS, latest
``dec_ready``          clock to output at    431.9 ps       446.9 ps           +15.0 ps
                       SS, latest
``iq_valid``           clock to output at    195.1 ps       205.9 ps           +10.8 ps
                       FF, earliest
``iq_src_ready[0]``    clock to output at    189.1 ps       203.2 ps           +14.1 ps
                       FF, earliest
=====================  ====================  =============  =================  ==========

The difference is the model's figure less the block's. The block's figures are from ``logs/ports_func_ss.rpt`` and
``logs/ports_func_ff.rpt``, timed from the block's clock pin with the model's constraints. An input's figure is its
data path less the capturing clock's insertion, plus the register's setup or hold time, without uncertainty. The
model's figures were read in OpenSTA with ``prn_top`` as the only cell of a top, clocks at its pins, a 4 fF load and
5% cell derates.

Clocks and resets
-----------------

The top supplies ``clk`` (1.143 ns), ``cfg_clk`` (10 ns, asynchronous to ``clk``), ``rst_n`` and ``cfg_rst_n``, and
10 ns on both clocks in mode ``shift``. Both clock-domain crossings are inside the block, so the top adds no
synchronizer on the register port. The top must treat ``clk`` and ``cfg_clk`` as asynchronous, with the crossing
bounds of the hand-off SDC.

Port budgets count from the mean clock arrival at the block's registers, so the top balances its own port registers
to that arrival, measured from the block's clock pin.

===========  ======  ============  ====================  ====================
Clock        Corner  Mean arrival  Clock pins, earliest  Model's clock tree
                                   to latest, with OCV   arcs, nominal
===========  ======  ============  ====================  ====================
``clk``      SS      237.8 ps      210.8 to 275.1 ps     214.3 to 253.6 ps
``clk``      TT      174.7 ps      155.2 to 202.2 ps     158.6 to 187.3 ps
``clk``      FF      138.9 ps      122.7 to 161.5 ps     125.9 to 150.2 ps
``cfg_clk``  SS      109.0 ps      100.4 to 120.2 ps     97.6 to 105.5 ps
``cfg_clk``  TT      79.2 ps       73.3 to 85.8 ps       72.1 to 76.1 ps
``cfg_clk``  FF      62.2 ps       57.4 to 66.7 ps       56.8 to 59.6 ps
===========  ======  ============  ====================  ====================

The mean arrival is sign-off's ``clock_arrival_CLOCK_func_CORNER_ns``, midway between early and late arrival with
the 5% OCV, and the model sessions read the same figure (``logs/ports_func_CORNER.rpt``). The clock pins span the
rising edge at every register and register-file clock pin, with the port drivers of the SDC, in the same reports.
The latest ``clk`` pin at each corner is a register file's (``u_checkpoint.u_bank3.u_macro``). The model's clock
tree arcs are its ``min_clock_tree_path`` and ``max_clock_tree_path``, at a clock slew of 0 and without derates.
Sign-off reports a clock skew of 22.8 ps and a skew of 16.3 ps at the port registers.

The resets are active low and synchronous to their own clocks. The interface note (section Resets) gives the full
behaviour. For the top's reset sequence:

=============  ===========  ==========================================  ==========================================
Reset          Clock        While asserted                              After release
=============  ===========  ==========================================  ==========================================
``rst_n``      ``clk``      Every group, snapshot and tag in flight is  ``dec_ready`` is high in the cycle after
                            dropped. ``dec_ready`` and ``iq_valid``     the first edge that samples ``rst_n``
                            are 0, and wakeups, retires, flushes and    high, and a group presented then is
                            credit returns are ignored. ``CONTROL``     taken.
                            and ``POOL_LIMIT`` keep their values.
                            ``cfg_ack`` rises only for an access
                            served before the reset, within about
                            three ``cfg_clk`` cycles.
``cfg_rst_n``  ``cfg_clk``  The configuration registers return to       A request can be raised in the first
                            their reset values in the ``clk`` domain    ``cfg_clk`` cycle. Rename goes on
                            within four ``clk`` cycles. ``cfg_ack`` is  throughout.
                            0 and an access under way is dropped.
Both           both         As each alone.                              At power-up both must be asserted, since
                                                                        the configuration registers take their
                                                                        reset values only from ``cfg_rst_n``.
=============  ===========  ==========================================  ==========================================

Port budgets
------------

Every port meets a register inside the block. The top's share of each budget counts from the mean clock arrival
above.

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

Abstract
--------

The block is placed R0 with its origin on a multiple of 0.048 um in x and y, the M4 and M5 track pitch.

The kit's technology LEF has no overlap layer, so the abstract is the whole bounding box. Its obstructions close M1
to M7 over the L, with a slot at each of the 25 notch pins, and leave the notch free because the reorder buffer's
pins face it and can only be reached from it. The GDS has no shapes in the notch. A top placer still sees the
bounding box as the block's footprint, so the vector-register renamer must be placed with that overlap allowed, and
it must keep out of the strips in front of the ``rob_`` pins:

================================  ==============================  ==========================================
Area (block coordinates)          Extent                          Rule for the neighbour
================================  ==============================  ==========================================
Notch                             x 68.418 to 136.836 um,         the vector-register renamer's. The block
                                  y 81.270 to 162.540 um          has no shapes there
Strip along the vertical edge     x 68.418 to 71.298 um,          no cells or blockages, in front of the
                                  y 118.67 to 122.99 um           ``rob_flush_*`` pins on M4
Strip along the horizontal edge   x 68.94 to 71.24 um,            no cells or blockages, in front of the
                                  y 81.270 to 84.150 um           ``rob_retire_*`` pins on M5
================================  ==============================  ==========================================

The block's signals route on M2 to M7, which the abstract obstructs over the L, so the top routes no signals over the
block.

The router counts the notch edge as wide metal, which needs 0.072 um to any other shape, so every ``rob_`` pin ends
0.072 um inside that edge. In front of each of these pins the abstract leaves a slot open on the pin's own layer (M4
for ``rob_flush_*``, M5 for ``rob_retire_*``), from the end of the pin to the notch edge and 0.216 um wide: the pin's
0.024 um and 0.096 um on each side. The block has no metal on that layer within 0.072 um of a slot.

``make abstract-check`` checks the abstract against the routed L (size, nothing over the notch, each pin on its
interface's edge or behind its open slot, M1 to M7 closed elsewhere) and then routes it in a test top. The block is
placed at (17.28, 17.28) um, and the notch is blocked on every layer for the neighbour except a channel of 2.88 um
along its inner edges, the strips above. Each of the 767 signal pins gets a net to a pin of the top, routed on M2 to
M7, and straps on the Pad layer join the M9 supply pins through V9. On the database of run signoff-4 the router ends
with no violation, every net in one piece and every VDD and VSS strap reached. Trials of the same top gave:

=============================================  ==================================================
Case                                           Router violations
=============================================  ==================================================
Slots 0.096 um each side, channel 2.88 um      0, 767 of 767 nets connected
Slots closed                                   55
Slots 0 to 0.048 um each side                  82 to 112, at the slot walls
Channel 0.48 to 1.44 um                        0
Channel 0.24 um, and none                      159 and 105, with global-route overflow
=============================================  ==================================================

``make abstract-check-fails`` runs the same check on a copy with ``rob_flush_valid`` moved 5 um into the L, the slot of
``rob_retire_valid`` closed and the notch obstructed, and must see each fault reported and that net left open.

=====================================  ==========================  =====  =====  ===============================
Interface                              Edge                        Layer  Pins   Position (block coordinates)
=====================================  ==========================  =====  =====  ===============================
``dec_*``                              west                        M4     202    y 7.60 to 55.98 um
``iq_*``                               south                       M5     377    x 16.62 to 105.13 um
``wk_*``                               south                       M5     72     x 108.11 to 125.58 um
``rob_retire_*``                       notch, horizontal edge      M5     9      x 68.94 to 71.24 um
``rob_flush_*``                        notch, vertical edge        M4     16     y 118.67 to 122.99 um
``cfg_*``, ``cfg_clk``, ``cfg_rst_n``  north                       M5     72     x 0.78 to 59.34 um
``scan_*``                             north                       M5     17     x 7.50 to 62.41 um
``rst_n``, ``clk``                     north                       M5     2      x 62.12 and 64.43 um
=====================================  ==========================  =====  =====  ===============================

Positions are pin centres from ``prn_top.lef``.

Power
-----

The supply pins are the block's M9 straps, vertical and 1.6 um wide, at a pitch of 10.8 um for each net. A VSS strap
and a VDD strap form a pair 1.6 um apart. The west leg's straps run from y 1.071 to 161.469 um, and those of the
south-east leg from y 1.071 to 80.270 um, ending below the notch.

=====  ======  =====  ========  =======================================  ================
Net    Layer   Width  Pitch     x of the straps (left edges, um)         Straps
=====  ======  =====  ========  =======================================  ================
VSS    M9      1.6    10.8 um   2.98, then every 10.8 up to 132.58       13
VDD    M9      1.6    10.8 um   6.18, then every 10.8 up to 124.98       12
=====  ======  =====  ========  =======================================  ================

Below M9 the grid has M8 straps at the same pitch, M7 straps, a mesh on M5 and M6 at 5.4 um and rails on M1 and M2.
The top must feed every M9 strap. The straps stop 1.07 um inside the die edge, so the top joins them from above
through V9. The abstract leaves the Pad layer open over the L for this, and on M9 the gaps between strap pairs.

The requirements allow 3% static drop on each rail at the slow corner's 0.63 V, which is 18.9 mV, and share it
between the block and the core's top, since their drops add. Sign-off measures the block's own drop with every M9
strap as a source, at the power below:

=============================================  ==================  ==================================
Figure                                         Value               Source
=============================================  ==================  ==================================
Block's static drop per rail, at TT (0.70 V)   13.2 mV (1.88%)     ``ir_drop_mv``, ``ir_drop_pct``
Left for the top above the M9 straps           5.7 mV              3% of 0.63 V less the block's drop
=============================================  ==================  ==================================

The power at the workload, at TT with the activity of the bench's workload run:

=====================================================  =======  ===============================================
Part                                                   Power    Note
=====================================================  =======  ===============================================
Standard cells, clock tree included                    11.7 mW  sign-off's ``power/instances.tsv``
Register files at the specification's 1.5 mW each      10.5 mW  seven of them
Block, with the register files at 1.5 mW each          22.2 mW
Register files by their own Liberty model              34.1 mW  estimate, typical view only, 4.84 to 4.92 mW
                                                                each
Sign-off's figure (``power_mw``)                       56.3 mW  cells with both register-file figures added.
                                                                The IR drop above is taken at this power
=====================================================  =======  ===============================================

The register file's model is a stand-in with a typical view only, so every figure that holds it is an estimate.

Scan
----

Every flop is a scan flop (``SDFH``, whose chains invert). There are eight chains, one for each ``scan_in`` and
``scan_out`` bit, and no chain crosses a clock domain. Each chain ends on a flop that a reset sets, so ``scan_out`` is
known after reset in mode ``func``. ``scan_en`` is also the test enable of every clock gate.

=====  ===========  =====  ================  =================  =============================
Chain  Clock        Flops  Input             Output             Budget outside, mode shift
=====  ===========  =====  ================  =================  =============================
0      ``clk``      641    ``scan_in[0]``    ``scan_out[0]``    5 ns each way
1      ``clk``      641    ``scan_in[1]``    ``scan_out[1]``    5 ns each way
2      ``clk``      641    ``scan_in[2]``    ``scan_out[2]``    5 ns each way
3      ``clk``      641    ``scan_in[3]``    ``scan_out[3]``    5 ns each way
4      ``clk``      641    ``scan_in[4]``    ``scan_out[4]``    5 ns each way
5      ``clk``      641    ``scan_in[5]``    ``scan_out[5]``    5 ns each way
6      ``clk``      635    ``scan_in[6]``    ``scan_out[6]``    5 ns each way
7      ``cfg_clk``  25     ``scan_in[7]``    ``scan_out[7]``    5 ns each way
=====  ===========  =====  ================  =================  =============================

Chain lengths are from the scan trace (``scripts/scan_shift.tcl``) on the routed netlist of run signoff-4, 4,506 scan
flops in all. Every chain inverts from ``scan_in`` to ``scan_out``. The ``shift`` models time the chains at 10 ns on
both clocks, with half the period outside the block.

``scan_en`` is held by case analysis in both modes (0 in ``func``, 1 in ``shift``), so neither mode times it and the
models give it no arc. With the case analysis removed, the most critical path from the pin reaches a clock gate's test
enable 775 ps after the pin at SS, where the gate needs 80 ps of setup (``logs/ports_shift_ss.rpt``). The top must let
``scan_en`` settle for that long before the first shift edge and before capture. Its pin load is in the models.

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``. Its protocol and the register map
(``CONTROL``, ``POOL_LIMIT``, ``STATUS``, ``INJECT`` and ``ID``) are in the interface note, sections Register port
and Requests that meet on one resource. The block synchronizes both directions itself. Its pins are on the north edge,
west of the notch, and its outside budget is 4 ns in both directions. Write data bits 8 to 31 are not read, and read
data bits 8 to 11 and 13 to 31 are constant, so the models give those pins no arc.

Restore latency
---------------

The bench measures each flush from the edge that samples it at the port to the edge that writes the restored map and
free vector, and checks it against the bound of four cycles. A parity recovery is its own figure and has no bound.

======================================  ==========  ==============================================
Figure                                  Value       Run
======================================  ==========  ==============================================
Worst restore latency                   3 cycles    signoff-3 (``bench_restore_cycles_max``)
Restores measured exactly               321         CI run on commit 4c5ecae
Worst parity recovery                   7 cycles    signoff-3, bench ``test=parity``
                                                    (``bench_recovery_cycles_max``)
======================================  ==========  ==============================================

The bench measures a restore exactly only when the settled tags are free, and otherwise prints a bound. Run signoff-4
gives the same worst figures (``bench_restore_cycles_max`` 3, ``bench_recovery_cycles_max`` 7).

Known limits
------------

- The sign-off status of the database stands in the README and in ``runs/``.
- The register-file macros have a typical view only. Every model times them with that view and a 10% derate, so
  their macro paths are estimates. Their cells in the GDS are empty, so the top's DRC and LVS see them as black
  boxes.
- The models are nominal and differ from the block's timing at the ports as shown under What a model leaves out.
  Hold at the ports is best checked flat.
- The block's hold margin was set for a top that reads hold a few ps worse in flat timing than the block alone.
  Sign-off's hold WNS is +12.2 ps at FF.
- ``prn_top.v`` has no supply connections. A top that runs LVS against a flat netlist must add them.
- The reference pins of the hand-off SDC are the slow corner's choice. Sign-off picks them again at each corner.
