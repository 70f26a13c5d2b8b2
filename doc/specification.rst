Libourne-PRN specification
==========================

Libourne-PRN is the predicate and first-fault-register renamer of an SVE2 server core. Each cycle it takes a group of
eight decoded ops from decode, renames every predicate source and destination, and sends the group to the issue queues.
Seventeen architectural registers (P0 to P15 and FFR) map onto a pool of ``NUM_PREGS`` physical predicates. The block
is one hardened level, ``prn``, with top module ``prn_top``, built in ASAP7 for 875 MHz (1.143 ns) at SS, 0.63 V,
100 C. It holds seven ``fakeregfile_128x64`` macros: four for the checkpoint store and three for the history buffer.

What is seen at the ports and registers is specified in the interface note, *Libourne-PRN interface*. This note covers how the block is built.

Sizes
-----

==========================  ==========  =============================================================
Item                        Size        Derivation
==========================  ==========  =============================================================
Physical predicates         128         96 to 128 accepted; the largest, see Cell count
Map                         17 x 7      speculative and committed copies, 119 bits each
Map read ports              40          32 sources (8 ops x 4 slots) and 8 old destinations
Snapshot                    256 bits    map 119 + free vector ``NUM_PREGS`` + 4 parity bits;
                                        119 + 128 + 4 = 251 fits at every pool size
Checkpoint store            128 x 256   four 128 x 64 macros read in parallel, one parity bit each
History entry               192 bits    three 128 x 64 macros, nine 21-bit slots (189 bits)
History op slot             21 bits     valid 1, register 5, old tag 7, new tag 7, parity 1
History group slot          21 bits     snapshot slot 7, snapshot flag 1, parity 1, 12 unused
Allocation stamp            8 bits      group number 7 and valid 1, one per tag
Wakeup ports                8           from the predicate pipes
Issue credits               16          covers the credit round trip of about six cycles
==========================  ==========  =============================================================

Each macro word of a snapshot holds 63 data bits and one even parity bit. Bank 0 holds map bits 0 to 62, bank 1 map
bits 63 to 118 and free-vector bits 0 to 6, and banks 2 and 3 the rest of the free vector. Free-vector bits at and
above ``NUM_PREGS`` are written as 0.

Pipeline
--------

A group passes four registers: the input register at the decode port, R1, R2 and the output register. From the input
register to the output register is exactly three cycles when nothing stalls.

========  ==========================================================================================================
Loads     Work
========  ==========================================================================================================
Input     Port register and two-entry skid buffer. ``dec_ready`` comes from a flop, and the skid buffer takes the
          group that arrives in the cycle after the stage fills.
R1        Register numbers decoded to one-hot masks. In-group dependence: for each source and each old destination,
          the nearest earlier op of the group that writes the same register. Group write mask, last writer of each
          register, the rank of each destination among the group's destinations, destination count, snapshot flag.
          Stall checks for staged tags, history slots, snapshot slots and credits. A group enters R1 only when those
          resources are sure for it, so that it holds in R1 only for a restore, a recovery or ``THROTTLE``.
R2        Map read (17:1), in-group override (8:1) and the masked map write, in one cycle. New tags are taken from
          the free list's staging registers by rank. The snapshot of the map and free vector as they stood before
          this group, and the history entry, are written. Allocation stamps are set.
Output    Scoreboard read with the bypass of registered wakeups. Ready bits of the group's new tags are cleared at
          the same edge. Every ``iq_*`` output leaves this register.
========  ==========================================================================================================

The map write of one group and the map read of the next close a one-cycle loop in R2, so a dependent group renames in
the cycle after its producer. Its selects are precomputed in R1 as one-hot vectors, which leaves R2 with an AND-OR
read, an override and the write mux. The pick of new tags runs at least a cycle ahead of their use, so R2 only reads
staging registers.

A flush sampled at edge *f* squashes every group held in the input stage, R1 and R2 during cycle *f* + 1, and the
output register loads nothing at edge *f* + 1. A group taken in cycle *f* + 1 is kept, waits in R1 and enters R2 in
the cycle after the restore writes.

Under ``THROTTLE`` a group in R1 waits while R2 holds a group, so two renames are at least two cycles apart. Release
1.1 adds ``quiet``, a 2-bit count that a rename clears and that goes up by one, saturating at 3, at every edge at
which R2 is empty and does not load. A group in R1 enters R2 only when R2 is empty and ``quiet`` is at least
``THROTTLE_GAP``, which gives ``quiet`` = *k* − 2 in cycle *e* + *k* after a rename at edge *e*, and so *G* + 2 cycles
between renames and between groups on ``iq_*``. The core reset sets ``quiet`` to 3, so the first group after it is
not held. Flushes, restores and recoveries leave it alone, so a group renamed in the cycle of a flush and then
squashed still counts. Apart from the core reset, ``rename`` is the only signal that changes the count, and the stall
checks at R1's entry are unchanged. Those checks make sure that a group never holds in R1 for want of tags, history
slots, snapshot slots or credits. It holds there only for a restore, a parity recovery or ``THROTTLE``.

Units
-----

================  ====================  ==================================================================
Unit              Module                Contents
================  ====================  ==================================================================
Input stage       ``prn_decode_stage``  decode port registers, skid buffer, one-hot masks
Dependence        ``prn_group_deps``    in-group selects, write mask, ranks; holds R1's select registers
Map table         ``prn_map_table``     speculative and committed maps, 40 read ports, masked update,
                                        restore; holds R2's tag registers
Free list         ``prn_free_list``     free vector, eight-tag pick and staging, allocation stamps, retire
                                        and flush frees, wakeup drain, pool limit
Scoreboard        ``prn_scoreboard``    ready and FFR wait bits, 8 wakeup ports, 32 read ports
Checkpoint store  ``prn_checkpoint``    snapshot slots, four macro banks, parity, restore sequence
History buffer    ``prn_history``       group numbers, three macro banks, head prefetch, retire decode
Register port     ``prn_regs``          request/acknowledge port, clock-domain crossing, registers
Wrappers          ``prn_sram_128x64``,  the macro, the ICG cell, the two-flop synchronizer
                  ``prn_clock_gate``,
                  ``prn_sync``
================  ====================  ==================================================================

``prn_top`` holds the pipeline control (advance, squash, stall checks, credits), the R2 and output control fields and
the output register.

Unit ports
~~~~~~~~~~

Packed arrays are written ``[N][W]`` and flattened as ``[N*W-1:0]`` with element *n* at bits [W *n* +: W]. Every
unit also has ``clk`` and ``rst_n`` (synchronous, active low), and each unit with a clock gate has ``scan_en`` (the
gates' test enable).

``prn_decode_stage``: inputs the ``dec_*`` ports except ``dec_ready``, ``advance`` (R1 takes the group at the stage
output at this edge) and ``squash`` (drop every group held; a group transferred in the same cycle is kept). Outputs
``dec_ready``, ``group_valid`` and the head group's fields: ``op_valid[8]``, ``src_valid[32]``,
``src_onehot[32][17]``, ``dst_valid[8]``, ``dst_onehot[8][17]``, ``first_fault[8]`` (a first-fault FFR
destination), ``has_branch``, ``dst_count[4]``. Fields of absent ops read as 0.

``prn_group_deps``: inputs the decode stage's outputs and ``load`` (R1 loads). Registered outputs (R1):
``src_valid[32]``, ``src_arch[32][17]``, ``src_writer[32][8]`` (one-hot nearest earlier writer, 0 for none),
``old_arch[8][17]``, ``old_writer[8][8]``, ``dst_rank[8][8]`` (one-hot staging register taken by op *i*),
``write_mask[17]``, ``last_writer[17][8]``, ``op_valid[8]``, ``dst_valid[8]``, ``first_fault[8]``,
``has_branch``, ``dst_count[4]``.

``prn_map_table``: inputs R1's selects, ``rename`` (R2 loads at this edge), ``stage_tag[8][7]``, ``restore``,
``restore_map[17][7]``, ``flush_all``, ``commit_valid[8]``, ``commit_arch[8][5]``, ``commit_tag[8][7]`` (a retire
in op order; a later op wins). Registered outputs (R2): ``src_tag[32][7]``, ``old_tag[8][7]``, ``new_tag[8][7]``.
Also ``spec_map[17][7]`` and ``committed_map[17][7]``, the current values. At one edge the commit applies first and
``flush_all`` then copies the new committed map into the speculative map. ``restore`` and ``rename`` never come
together.

``prn_scoreboard``: inputs the ``wk_*`` ports (it holds their port register), ``alloc_valid[8]``,
``alloc_tag[8][7]`` and ``alloc_wait[8]`` (applied at the edge at which the group leaves R2), and ``read_tag[32][7]``.
Outputs ``read_ready[32]`` and ``read_wait[32]``, combinational, with the bypass of the wakeups in the port register.
An allocation beats a wakeup of the same tag at one edge.

``prn_regs``: the ``cfg_*`` ports and both clocks and resets. Outputs in the ``clk`` domain: ``throttle``,
``throttle_gap[2]`` (release 1.1), ``snapshot_all``, ``parity_off``, ``pool_limit[8]`` (the clamped value), ``inject_parity``, ``inject_bank[2]``,
``inject_free``. Inputs in the ``clk`` domain: ``inject_used`` (clears both arm bits), ``set_consistency_error``,
``set_parity_error``, ``recovery``.

``prn_free_list``, ``prn_checkpoint`` and ``prn_history`` are described below with their ports in the RTL.

Free list
---------

The free vector holds one bit per tag. The pick finds the lowest free tags below the pool limit and moves them to
eight staging registers, so R2 takes any mix of up to eight tags in a cycle without a search. Every tag taken gets an
allocation stamp: its group number and a valid bit. Any op can take any staged tag, so tags are never tied to op
slots, and the list can always hand out eight tags when eight are free.

Tags come back in three ways:

* Retire frees the old tags of the committing ops and clears the stamps of their new tags.
* A flush frees every tag whose stamp is valid and names a squashed group, and clears those stamps. Comparing stamps
  is needed because the snapshot's free vector alone leaks tags freed at retire after the snapshot and reallocated.
* A full flush frees every tag whose stamp is valid, apart from the new tags that commit in the same cycle, and
  clears all stamps. This is the set of tags outside the committed map that are neither free nor staged. Staged and
  picked tags stay where they are, so no tag is handed out twice.

Tags freed by a flush or full flush need no hold from the pick, because the pipeline outlasts the wakeup drain. A tag
freed at edge *f* + 1 or later is picked at *f* + 2, staged at *f* + 3 and renamed at *f* + 4 at the earliest, so its
new allocation reaches the scoreboard at *f* + 5, after the last squashed wakeup (cycle *f* + 3) has been applied at
*f* + 4. The bench's ``tag_drain`` check covers every allocation.

Checkpoints, restore and retire
-------------------------------

Snapshot slots are allocated in order, one at the edge at which a group that takes a snapshot enters R2. Release
follows checkpoint repair (Exception recovery mechanism for multi-path execution, section 3.2.1): slots go oldest
first, and the oldest is held until the second oldest becomes the in-order state, that is, until its group is the
oldest in flight. A flush releases the restored slot and every younger one.

The stall checks in R1 count from registers. The history check counts the groups that have entered R2 and whose
retire has not been applied (*G*), and the slot check counts the live slots (*L*), both as they stand after the
previous edge. A retire sampled at the reorder-buffer port at edge *r* is applied to the history buffer at edge
*r* + 1, so *G* drops in cycle *r* + 2. The new head's entry is read at that edge, and the slots older than its slot
are released at edge *r* + 2, so *L* drops in cycle *r* + 3. A head that entered R2 fewer than three edges before
has no entry to read yet and releases nothing until it has one, which never happens while the window is full.

The head group of the input stage enters R1 at edge *c* when R1 is empty or passes its group on at that edge, at
least as many tags are staged as it has destinations, a credit is left for it beyond the groups in R1 and R2, and:

* *G* + *h* < 128, where *h* is 1 when R1 holds a group (history check);
* the group takes no snapshot, or *L* + *s* < 128, where *s* is 1 when R1 holds a group that takes a snapshot
  (slot check).

Otherwise it waits in the input stage. ``dec_ready`` is low in cycle *c* + 1 exactly when both entries of the input
stage are full after edge *c*.

While every group in flight holds a snapshot, the oldest live slot is the oldest group's own, and *L* equals *G*.
After each retire *L* is then one above *G* for one cycle, in which a group without a snapshot can enter R1 while a
group with one waits. With 128 groups in flight and a retire sampled at edge *r*, a waiting group moves as follows:

=========  ====  ====  ========================================  ========================================
Cycle      *G*   *L*   With a snapshot                           Without a snapshot
=========  ====  ====  ========================================  ========================================
*r* + 1    128   128   waits                                     waits (history check)
*r* + 2    127   128   waits (slot check)                        enters R1, on ``iq_*`` in cycle *r* + 5
*r* + 3    127   127   enters R1, on ``iq_*`` in cycle *r* + 6
=========  ====  ====  ========================================  ========================================

The limits run of the testbench predicts ``dec_ready`` and ``iq_valid`` from these rules in every cycle while it fills
the window, offers groups with and without a branch against it and retires one group at a time.

A flush reads the four banks at the named slot in parallel. The restore checks parity, writes the snapshot's map into
the speculative map, frees the squashed groups' tags by their stamps, and checks the snapshot's free vector against the
new state: a tag free in the snapshot must be free, staged or in the drain afterwards. A parity error writes nothing and
starts the recovery that the interface note describes, which waits for the flushed group to reach the history head and then acts as a
full flush.

A flush or full flush clears the restore sequence's valid flags and the recovery flag in the cycle after it is
sampled. A later flush therefore always wins over an unfinished restore or a pending recovery, and only its own
sequence goes on. The restore registers the macros' read data next to them in cycle *f* + 2, so the parity check and
the map write fall in cycle *f* + 3, and a flush in cycle *f* + 1 or *f* + 2 drops the restore before its check.

The history buffer has one entry for each group in flight, 128 deep. Retire reads the head entry from a prefetch
register, so a retire can be taken every cycle. A prefetched entry is only valid for the group that was written there:
every flush drops prefetched entries at or younger than the flushed group, and an entry is prefetched only after its
write, or takes the R2 write on an address match.

Clocks, resets and modes
------------------------

==========  ==============  =========  ====================================
Clock       Port            Period     Use
==========  ==============  =========  ====================================
clk         ``clk``         1.143 ns   everything but the register port
cfg_clk     ``cfg_clk``     10 ns      register port, asynchronous to clk
scan        both            10 ns      mode ``shift``
==========  ==============  =========  ====================================

The modes are ``func`` and ``shift``, each with its own SDC. Uncertainty is 35 ps for setup and 8 ps for hold. Timing
uses 5% OCV, and the macros, which have only a typical view, take 10%.

Both resets are active low and synchronous to their own clocks. The registers of ``prn_regs`` live in the ``clk``
domain and are reset by ``cfg_rst_n`` through a synchronizer (in 3.0 behind a ``cfg_clk`` flop), never by ``rst_n``, so a core reset alone keeps the
configuration and the first group after it renames with the values in force. Because the registers and their reset
are both in the ``clk`` domain, a configuration reset changes every field at one ``clk`` edge, and the free list sees
a pool limit that returns to its reset value exactly as it sees a write. The ``cfg_clk`` side raises a request,
which crosses through a ``prn_sync``; the ``clk`` side serves it and raises its acknowledge, which crosses back. The
address and write data are held stable while the request is up, and the read data while the acknowledge is up. The
``clk`` side raises no acknowledge while ``rst_n`` is low, and its acknowledge flop is reset only by the configuration
reset, so an acknowledge that is high stays high until the request falls.

Every flop is a scan flop (ASAP7 ``SDFH``, whose chains invert). Chains are stitched by location after a first global
placement: seven chains of ``clk`` flops and one of ``cfg_clk`` flops. Pipeline registers and large arrays are gated
by ``prn_clock_gate``, whose test enable is ``scan_en``.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers. Every port meets a register inside the
block, so the inside share of each budget holds a clock-to-output or a setup time and the wire to the pin.

===========================  ===========  ==========================================================
Interface                    Outside      Inside share of 1,143 ps, less 35 ps uncertainty
===========================  ===========  ==========================================================
``dec_*`` in and out         515 ps       593 ps
``iq_*`` out, credit in      570 ps       538 ps
``wk_*`` in                  625 ps       483 ps
``rob_*`` in                 460 ps       648 ps
``cfg_*`` (10 ns)            4 ns         5,965 ps
``rst_n``, ``scan_*``        half period  the specification gives no outside figure, so half the clock's
                                          period goes to each side (571 ps, or 5 ns in mode ``shift``)
===========================  ===========  ==========================================================

The crossings between ``clk`` and ``cfg_clk`` go through two-flop synchronizers or carry data held stable by a
synchronized request or acknowledge, so they are bounded by one ``clk`` period of wire and logic with no hold check.
``cfg_rst_n`` enters the ``clk`` domain through its own synchronizer and has its 4 ns port budget on top. In 3.0 it
is timed only into ``cfg_clk`` flops, and the synchronizer takes the sampled level.

Floorplan
---------

The outline is an L: the bounding box less its north-east quarter, where the vector-register renamer sits. The flow
derives it from the synthesized netlist. Standard cells (flops at the size of their scan twins) and macros fill 46% of
the L's core, because the logic is wire-bound, and the bounding box is 1.19 times as tall as it is wide. At
``NUM_PREGS`` 128 that gives 136.4 x 162.0 um, a core of 15,933 um² inside a 1.08 um margin, and a notch whose inner
edges are 68.2 um (horizontal) and 81.0 um (vertical) long.

============================  =====================================================================
Part                          Place
============================  =====================================================================
Checkpoint macros (4)         north-west leg, two columns of two against the notch's vertical edge,
                              where the flush enters
History macros (3)            south-east leg, in a row under the notch's horizontal edge, where
                              retire enters
Map table, scoreboard, free   the elbow, where the read ports, wakeups and restore paths meet
list
Decode stage, dependence      along the west edge
Output and wakeup registers   along the south edge
============================  =====================================================================

The macros are 8.36 x 33.6 um with every signal pin on M4 along one long edge. They stand R0 (or MY) with that edge
facing the logic and a channel of 3.5 um in front of it, which holds the five or so hold buffers that each macro
input takes at the fast corner, at the placement density. The second column of checkpoint macros reaches the logic
through the channel between the columns.

=======================================  ============================  =====
Interface                                Edge                          Pins
=======================================  ============================  =====
``dec_*``                                west                          202
``iq_*``, ``wk_*``                       south                         449
``rob_retire_*``                         notch, horizontal inner edge  9
``rob_flush_*``                          notch, vertical inner edge    16
``cfg_*``, ``scan_*``, clocks, resets    north                         91
=======================================  ============================  =====

Signals route on M2 to M7 (cell pins on M1). The grid has rails on M1 and M2, a mesh on M5 and M6 at a 5.4 um pitch,
M7 straps that carry the vias up, and its main straps on M8 and M9 at a 10.8 um pitch for each net. At 21.6 um the
register files by the notch drew their current 17 um along M6 and dropped 6%. The block's supply pins are its M9
straps. The macros' M4 supply bars join the M5 mesh that crosses them. Static IR drop is at most 3% on each
rail at the slow corner's 0.63 V, which is 18.9 mV, with each macro taken at 1.5 mW. Sign-off judges the drop as a share
of the typical 0.7 V, so its bar is 2.7%.

Cell count
----------

The instance count is taken from synthesis: standard cells with scan flops and clock gates, without fill, tap or decap
cells. The seven macros are counted apart. Flops are swapped one for one into scan flops after the floorplan, so the
count does not change there. The script ``scripts/instance_count.tcl`` holds the synthesized netlist to the planned
count within 10%, and its SLVT share to at most 35%.

The requirements' figure of about 48,000 instances was an estimate made before the RTL existed. With every unit at the
size that the requirements and this note fix, synthesis gives far fewer cells, and even the largest pool that the
requirements accept stays 18% below the estimate. We correct the planned count to what the full design measures, rather
than pad the design or cut its function:

=====================================  ==============================================================
Figure                                 Value
=====================================  ==============================================================
Planned instance count                 40,000 standard cells at ``NUM_PREGS`` 128, plus 7 macros
Measured at synthesis                  39,397 (run signoff-3, commit 4c5ecae)
At the ends of the pool range          31,475 at 96, 35,760 at 112, 38,163 at 128 (run 001, RTL of
                                       commit e913a71)
Routed netlist                         45,994, without fill, tap and decap (run signoff-4)
=====================================  ==============================================================

The routed netlist holds about 6,600 more cells than synthesis: clock tree buffers, hold and slew buffers and the tie
cells of the layout. The count at 128 moved from 38,163 to 39,397 with the RTL fixes recorded in ``runs/`` before
RTL freeze, and synthesis moves it by about a thousand cells between small edits, so the 10% band covers that spread
and not a change of function.

Every unit stands at full size. The register column counts the flops and clock gates whose names the synthesized netlist
gives to the unit (run signoff-3's netlist). Logic between registers carries no unit name after flattening, so it is
not split by unit.

================  =================================================================  =========
Unit              Size                                                                Registers
================  =================================================================  =========
Map table         2 x 17 x 7 bits (speculative and committed), 40 read ports          609
Free list         128 tags, eight picks a cycle, eight staging registers, stamps      1,522
Scoreboard        128 ready bits, 32 read ports, 8 wakeup ports                       336
Checkpoint store  128 snapshots of 256 bits on four 128 x 64 macros                   301
History buffer    128 groups of 192 bits on three 128 x 64 macros                     26
Dependence        8 x 4 source selects, write mask and ranks in R1                    888
Decode stage      input register and skid buffer for a group of eight ops             391
Register port     request/acknowledge port, synchronizers, byte registers             60
Top               R2 and output registers, credits, stall checks                      555
================  =================================================================  =========

RTL freeze
----------

The RTL is frozen at commit e6b2efc, after a whole sign-off run of the routed block in both modes. From here an RTL
change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``. The outline is frozen
with it:

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Die bounding box                       136.836 x 162.540 um (22,241 um²)
Die area of the L                      16,681 um² (the north-east quarter,
                                       68.418 x 81.270 um, is not the block's)
Core area of the L                     16,039 um², 1.08 um inside the die edge
Utilization at the first placement     46.0% at the floorplan, 47.8% after
                                       global placement
=====================================  ==========================================

Speed grade at 1.000 ns
-----------------------

Release 2.0 is a speed grade for cores with DDR5-8000 memory, whose clock is locked 1:4 to the controller clock, so
``clk`` runs at 1.000 ns. It is a new implementation of release 1.1's RTL, unchanged, on the same L outline and with
every interface on the same edge. Uncertainty (35 ps setup, 8 ps hold), the 5% derates, ``cfg_clk`` and scan shift
at 10 ns stay as they are. Only the clk period, the port budgets and the macro power change. The project's own checks
apply as before, with the skew bound at the port registers at 50 ps.

Budgets
~~~~~~~

Each outside budget keeps its share of the 875 MHz period, rounded up to the picosecond, so the logic outside the
block never gets less than its share. The inside share is what the period leaves after the outside budget and the
35 ps of uncertainty.

===========================  ========  ============  ========  ============
Interface                    Outside   Share of      Outside   Inside share
                             1.143 ns  1,143 ps      1.000 ns  1.000 ns
===========================  ========  ============  ========  ============
``dec_*`` in and out         515 ps    45.06%        451 ps    514 ps
``iq_*`` out, credit in      570 ps    49.87%        499 ps    466 ps
``wk_*`` in                  625 ps    54.68%        547 ps    418 ps
``rob_*`` in                 460 ps    40.24%        403 ps    562 ps
``rst_n``, ``scan_*``        571 ps    half          500 ps    465 ps
``cfg_*``                    4 ns      40% of 10 ns  4 ns      5,965 ps
===========================  ========  ============  ========  ============

The reset and scan budgets are the block's own, half of the clk period as before (5 ns in mode ``shift``). In
``shift`` the functional ports keep their functional budgets, so the tightest of them bound that mode: 403 ps on
inputs and 451 ps on outputs, where release 1.1 has 460 and 515 ps. The crossings between ``clk`` and ``cfg_clk``
are bounded by one clk period, now 1,000 ps, and ``cfg_rst_n`` by 5,000 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification takes 1.5 mW for each 128 x 64 macro at full rate. With the same work in each cycle that power
scales with the clock, 1.5 x 1.143 = 1.7145 mW, which we round up to 1.72 mW. Note that sign-off adds this figure to
the power that the macro's typical Liberty view gives over the workload, 4.84 mW for a checkpoint macro in run
signoff-6.

==================================  ===============  ===============  =================
Figure (TT, full-rate stretch)      1.1 (signoff-6)  2.0, estimate    2.0 (signoff-7)  
==================================  ===============  ===============  =================
Standard cells                      12.45 mW         14.23 mW         14.09 mW
Macros, from their typical view     34.12 mW         38.87 mW         38.91 mW
Macros, the specification's figure  10.50 mW         12.04 mW         12.04 mW
Total                               57.07 mW         65.14 mW         65.04 mW
Static IR drop, worst rail          13.19 mV, 1.88%  15.1 mV, 2.15%   15.07 mV, 2.15%
==================================  ===============  ===============  =================

The estimate scaled every dynamic part and the drop by 1.143 and kept the leakage (0.92 mW, and 0.93 mW in run
signoff-7), which holds only for an unchanged layout. The grade is placed afresh, so sign-off's ``ir`` check measured
the drop on the routed 2.0 layout, 15.07 mV or 2.15% of the TT supply of 0.7 V (2.4% of the SS supply of 0.63 V).
Every column rests on the macros' typical-only view and the specification's figure, so the macro power and the drop
remain estimates.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

Run signoff-6 measured a clk tree of 237.8 ps mean insertion at SS (138.9 ps at FF) and 22.8 ps of skew over all
registers, with every port register within 16.3 ps of the mean. The bound at 1.000 ns is 5% of the period, 50 ps,
which leaves 33.7 ps. The insertion delay is now 24% of the period. A register-to-register path at SS keeps this much
of the period (figures from the worst 1.1 path):

=================================================  ============  ============
Share of the period at SS                          1.143 ns      1.000 ns
=================================================  ============  ============
Setup uncertainty                                  35 ps         35 ps
OCV on both clock branches, less the common part   14 ps         14 ps
Setup time of the capturing ``SDFH`` (22 to 37)    25 ps         25 ps
Left for clock to output, logic and wire, derated  1,069 ps      926 ps
OCV within that share (5%)                         51 ps         44 ps
=================================================  ============  ============

The derates scale delays and not the period. At a fixed layout every register-to-register slack therefore drops by
exactly 143 ps, and OCV gives none of it back. A port path loses 143 ps less the cut in its budget: 79 ps on
``dec_*``, 72 ps on ``iq_*`` and ``rst_n``, 65 ps on ``wk_*`` and 86 ps on ``rob_*``.

The table understates a path that starts or ends at a macro. The macros' typical view takes a 10% derate (clock to
output 239.8 ps), and their clock pins sit late on the tree (267 to 273 ps at SS). In 1.1's layout the checkpoint
macros' path to ``bank_bad[2]`` therefore loses 41.4 ps to the clock, not 14 ps, and the history read 22.1 ps. Some
setup times exceed the flops' 22 to 37 ps, 50 ps at the macros' write-data pins and 60.4 ps at
``u_regs.throttle_gap[0]``. Every figure below on a macro path rests on the typical-only view and is an estimate.

Paths that miss at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The study of this section timed the routed 1.1 database with OpenSTA, one corner a session, with sign-off's
parasitics and the Liberty of all three Vt, first with 1.1's constraints, which gives sign-off's figures, and then
with the clk period at 1,000 ps and the budgets above. Sign-off's records of run signoff-6 hold 327 endpoints
below 143 ps at SS. At 107 of them the worst path comes from ``rst_n``, which loses only 72 ps. 81 of these pass at
1.000 ns and the other 26 fail through other paths, so 246 endpoints fail. ``u_free_list.free[68]`` is the one
endpoint at which the ``rst_n`` path itself fails (-0.28 ps).

=============================  ====================  =======================
Figure                         1.1 (signoff-6)       1.1 at 1.000 ns (study)
=============================  ====================  =======================
Setup WNS at SS                +25.4 ps              -117.6 ps
Setup TNS at SS                0                     -5,568 ps
Failing setup endpoints at SS  0                     246
Setup WNS at FF                +286.0 ps             +214.0 ps
Hold WNS at FF, at SS          +13.1 ps, +31.7 ps    +13.1 ps, +31.7 ps
=============================  ====================  =======================

The failing paths fall into the families below, by source. An endpoint counts in each row that has a failing path to
it, so the rows add up to more than 246. A register-to-register path had 143 ps more at 1.143 ns.

============================  ==================================  =========  ===========
Family                        Source                              Endpoints  Worst slack
============================  ==================================  =========  ===========
Rename gate                   ``u_regs.throttle_gap``, ``quiet``  89         -117.6 ps
                              ``r2_valid``                        24         -73.7 ps
Wakeups                       ``wake_tag``, ``wake_valid``        32         -61.0 ps
                              ``wake_ffr``                        18         -26.8 ps
History                       ``u_history.head``                  3          -45.2 ps
                              the history macros (estimate)       17         -33.6 ps
R2 tags                       ``u_map.new_tag``, ``src_tag``      11         -42.3 ps
Free-list pick                free vector, pick, staging          118        -42.2 ps
Snapshot parity (estimate)    speculative map                     2          -39.8 ps
Flush and restore control     ``flush_valid_port``                5          -33.1 ps
                              ``u_checkpoint.check_valid``        3          -11.4 ps
R1 and R2 control             ``r2_dst_valid``                    2          -19.7 ps
                              ``u_deps.dst_count``                5          -17.5 ps
                              ``r1_valid``                        3          -7.0 ps
Reset                         ``rst_n``                           1          -0.3 ps
Restore data (estimate)       checkpoint macros, ``bank_bad``     0          +46.4 ps
Port paths                    every port                          0          +127.7 ps
============================  ==================================  =========  ===========

* Rename gate: ``u_regs.throttle_gap`` and ``quiet`` through the gate into the free vector, staging, the stamps and
  their clock gates, the history and slot counts, the decode head and the dependence registers' clock gate. The field
  reaches the gate 246 ps after its clock, and the gate's fanout spends 740 ps in the free list. ``r2_valid`` passes
  the ECO's ``eco_rename_free`` into ``_40588_/A2`` and ends at ``u_free_list.free[105]``, with +69.3 ps in 1.1 (run
  signoff-6). Without the ECO's AND2 (40.5 ps) it would still miss by about 33 ps.
* Wakeups: ``wake_tag`` and ``wake_valid`` through the scoreboard's bypass into ``iq_src_ready``.
* History: ``u_history.head`` into ``group_count[7]``, and the macros into the map, free vector and ``history_error``.
* R2 tags: ``u_map.new_tag`` into the scoreboard's clock gates, and ``u_map.src_tag`` into ``iq_src_ffr_wait``.
* Free-list pick: the free vector, pool limit, pick and staging registers into one another and the consistency flag.
* Snapshot parity: the speculative map through the parity tree into bit 63 of the checkpoint macros' write data.
* Flush and restore control: ``flush_valid_port`` (the registered ``rob_flush_valid``) through ``_40587_`` into
  ``_40588_/C``, and ``u_checkpoint.check_valid`` through ``_40586_`` into ``_40588_/B``, both to
  ``u_free_list.free[105]``. Neither passes an ECO cell, and both close only through the gate's fanout (736 ps).
* Restore data: in the first stage the checkpoint macros reach ``bank_bad[2]`` with +68.1 ps and the restore data
  registers with +626.5 ps. In the second, ``bank_bad[0]`` reaches ``u_free_list.free[31]`` with +46.4 ps and
  ``bank_bad`` the map with +59.1 ps, and the restore data reach the map over 62 um with +546.9 ps.
* Port paths: each loses 65 to 86 ps, and the closest, from ``dec_op_valid[1]``, keeps 127.7 ps.

Closing them
~~~~~~~~~~~~

Release 2.0 synthesizes and lays out 1.1's RTL afresh at 1.000 ns. Its flow settings are release 1.0's, and only the
period (the constraints read ``PRN_CLK_PERIOD`` = 1000) and the pin script differ. It changes:

* the Vt mix, sizing and buffering, through the timing repair at 1.000 ns. In the study, moving the 1,425 RVT cells
  on the worst failing paths to LVT left 31 endpoints and -25.0 ps, and moving 394 more cells to SLVT closed every
  endpoint at SS with no margin left (SLVT 3.0%). No path needs more than that, since every non-clock cell at SLVT
  gives +53.0 ps at SS.
* the rename gate, which synthesis builds with ``THROTTLE_GAP`` in it instead of the ECO's four gates in front of it.

In the study those Vt moves took hold at FF from +13.1 to +3.4 ps, which passed only because few registers were SLVT.
The worst hold path, ``iq_src_ready[9]`` to ``iq_src_tag[10]/SI``, is a bare scan hop. All data cells at LVT leave
+1.59 ps, all registers at SLVT -2.15 ps (15 violations) and all data cells at SLVT -6.74 ps (56). Hold is therefore
repaired after every Vt change. The setup repair swaps Vt, last on global-route parasitics, and the flow repairs hold
after the clock tree and again after that last setup repair.

The grade leaves the placement density, the macro positions and the pin positions alone. In 1.1's layout only the map
lies at the elbow (x 31 to 64 um, y 51 to 68 um), so a denser elbow would help none of the failing families. The
scoreboard is at the east end of the south leg (x 101 to 132 um, y 2 to 38 um), and the wakeup family runs along the
south leg from ``wake_tag`` (x 115 to 132 um) to ``iq_src_ready`` (x 67 to 111 um). The free vector, the pick logic
(x 12 to 43 um, y 109 to 145 um) and the pool limit lie in the north half of the west leg.

It keeps 1.1's RTL, and with it the three cycles from input to output register, the one-cycle map loop and the
four-cycle restore bound. It also keeps the outline (136.836 x 162.540 um, 22,241 um²), the edge of every interface,
M7 as the top signal layer, the macros' orientations and channels, and the scan and clock gating structure. The
floorplan check keeps its 46% target. Vt swaps cost no area, because the R, L and SL cells have the same sizes.

Result
~~~~~~

Synthesis of 1.1's patched RTL at 1,000 ps gives 38,669 cells (38,874 at 1,143 ps), 5.4% of them SLVT, and meets the
period by its own layout estimate. With the floorplan unchanged, cells and macros fill 45.8% of the L at the
floorplan and 47.6% after global placement, which the floorplan check passes (it allows half a point below 46%).

The first layout (run grade-1) let the pin placer choose again. It moved 717 of the 769 pins along their edges, by up
to 46 um, and placement reached +35.9 ps at SS. The grade now places every pin where release 1.x has it
(``flow/pins_grade.tcl``), so the core's top keeps its floorplan. Run grade-2 placed with +51.1 ps, no TNS and
+0.1 ps of hold (ideal clocks, estimated wires). The closing run signoff-7 rebuilt the same database from a clean
checkout and passed the whole sign-off (``runs/009-speed-grade.rst``).

=============================================  ====================  ====================
Figure                                         1.1 (run signoff-6)   2.0 (run signoff-7)
=============================================  ====================  ====================
Setup WNS at SS, at FF                         +25.4, +286.0 ps      +29.4, +234.8 ps
Hold WNS at FF                                 +13.1 ps              +14.2 ps
Routed cells                                   46,019                44,856
RVT, LVT, SLVT share of routed cells           89.8, 8.0, 2.2%       82.3, 14.6, 3.2%
clk insertion at SS, skew, port register skew  237.8, 22.8, 16.3 ps  237.2, 18.4, 10.8 ps
=============================================  ====================  ====================

The worst setup path runs from the history macro ``u_history.u_bank2`` to ``u_checkpoint.live_count[7]``, so its
+29.4 ps is an estimate. The next, from ``u_regs.limit[2]`` into ``u_free_list.free[111]``, has +32.9 ps. Hold at FF
is set by scan hops such as ``u_deps.dst_valid[1]`` to ``dst_valid[2]``.

Spare cells and release 2.1
---------------------------

Release 2.1 adds two register fields, ``CONTROL[5]`` ``SNAPSHOT_FF`` and ``ID[19:16]`` ``REVISION``, which the
interface note states. It is made in two steps. The 2.1 base is release 2.0 laid out again with clusters of spare
cells in its base layers. The change is then a metal-only ECO on the routed base: it rewires spare cells and the nets
that they tap, and keeps every cell of the base where it is. Later fixes take the spares that are left.

Spare mix
~~~~~~~~~

A cluster holds the cells that a one-bit register with its load, reset and read-back needs, which is also what this
change needs in the register port, plus the kinds that common late fixes take.

==================  ============================  =====  ==================================================
Kind                Cell                          Count  Use
==================  ============================  =====  ==================================================
Inverter            ``INVx2``                     2      an inverted condition, a QN made true
NAND                ``NAND2x1``, ``NAND3x1``,     2,     an extra term in an enable or a decode, the AND-OR
                    ``NAND4xp75``                 1, 1   of a next state; NAND4xp75 is the kit's strongest
                                                         NAND4
NOR                 ``NOR2x1``, ``NOR3x1``        2, 1   an OR term, a decode from true inputs
AOI, OAI            ``AOI21x1``, ``OAI21x1``,     1 of   a term added to an existing condition, a mux with
                    ``AOI22x1``, ``OAI22x1``      each   hold for a register, a read-back bit with its select
XOR                 ``XOR2x1``                    1      a compare or parity bit
Drive buffer        ``BUFx4f``                    1      a new net across the block, an output port
Hold buffer         ``HB1xp67`` (RVT)             1      a hold fix at FF
Scan flop           ``SDFHx1`` (RVT)              1      a register bit, clocked and in a scan chain
Tie                 ``TIELOx1``                   1      ties every input of the cluster
==================  ============================  =====  ==================================================

The logic cells are LVT, since a fix at 1.000 ns often lands on a path that synthesis and repair already pushed to
LVT (the worst 100 paths of release 2.0 run through 51% LVT and 25% SLVT cells). The flop and the hold buffer are RVT
like the base's flops and hold buffers. No spare is SLVT, so the SLVT share stays where synthesis puts it, far below
the 35% bound. A cluster is 18 cells and 2.27 um² in two rows, 4.3 um wide.

Every spare flop is on ``clk``. The ``cfg_clk`` side holds only the register port's handshake and read data, so a
fix there, such as a read-back bit above bit 15, would need a base change.

Number, pattern and cost
~~~~~~~~~~~~~~~~~~~~~~~~

The pitch sets how far a fix must reach. At 16.2 um (three straps of the M5 and M6 mesh), a spare's output reaches a
tap on the far side of its grid square through about 16 um of wire, which an ``INVx2`` drives in some 20 ps at SS,
so a fix costs a few gates and no repeater. Clusters stand on that grid over the L's core, offset half a pitch from
the core's corner, so on open ground no point of a leg is more than 11.5 um (half the grid's diagonal) from a
cluster. The elbow, where the map, the free list and the pipeline control meet and most late fixes land, gets a second
set staggered by half a pitch, which brings that distance down to 8.1 um. Each cluster takes the nearest free sites
within 8.1 um of its grid point, off taps, macros with their halo, and the placement blockages in front of the macros'
pins. Seven grid points on the macros find none (three on the history macros, four on the checkpoint macros), so the
largest distances from a point of the core to a cluster, measured along the axes, are 24.6 um in the west leg and
23.9 um in the south leg, both beside a macro, and 16.6 um in the elbow.

========================  =======================  =========================================
Figure                    Value                    Basis
========================  =======================  =========================================
Clusters                  69: elbow 37, west leg   the pattern on the L (run spares-2)
                          16, south leg 16
Spare cells               1,242                    18 a cluster, 2.7% of the base's 46,267
                                                   placed cells
Cell area                 156.9 um²                2.274 um² a cluster, 2.6% of the base's
                                                   cell area
Leakage at TT             1.05 uW                  4.0% of the standard cells' 26.1 uW, 0.11%
                                                   of the block's 0.93 mW with the macros
Utilization               +1.0 point               156.9 um² of the L's core, 16,039 um²;
                                                   47.6% to 48.6% placed, as the floorplan
                                                   check counts it
========================  =======================  =========================================

The base's figures against release 2.0 are in ``runs/010-release-2.1.rst``.

How spares stand in the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters are placed by ``flow/spares.tcl``, which runs after the first global placement and before the scan
chains are stitched and the clock tree is built. Their cells are fixed where the pattern puts them, so the later
placement works around them. Every input of a cluster's logic and its flop's D hang on the cluster's tie cell (39
inputs on one ``TIELOx1``, within a cluster 4.3 um wide), and every gate's output is left open. The logic, the tie
cells and the tie nets are ``dont_touch``, so that repair neither sizes nor removes them; the ECO lifts it on the
cells that it takes.

The spare flops are left free, since the tree builder refuses a ``dont_touch`` sink. Each has its clock pin on
``clk``, so the tree builder hangs it on the nearest leaf (the 69 flops sit on 28 leaf nets), and its scan enable on
``scan_en``. The stitching then takes them into the ``clk`` chains with every other flop, and each flop's QN is a link
of its chain. A flop that a fix takes is therefore clocked and scanned without a base change. Since every pin is
fixed, the flow skips its first global placement, so the stitching orders the flops before they are placed, as in
release 2.0, and the fixed spare flops form the tail of chain 6 (positions 578 to 646 of 648). Repair put 11 hold
buffers and 4 inverters on the scan links into spare flops and touched no spare.

The change on the spares
~~~~~~~~~~~~~~~~~~~~~~~~

``SNAPSHOT_FF`` repeats the logic of ``SNAPSHOT_ALL`` on ``wdata[5]``, and its request joins ``SNAPSHOT_ALL`` at the two
places that take it: the slot check, which also takes the head group's branch flag, and R1's next-state mux of
``r1_snapshot_all``. The base's synthesis builds both with ``~SNAPSHOT_ALL``, so the ECO builds
``~(SNAPSHOT_ALL | SNAPSHOT_FF & |first_fault)`` and moves both pins to it. In the base, ``SNAPSHOT_ALL`` reaches
five pins: its own next state, the CONTROL read mux, a scan link, and those two. ``flow/eco_snapshot_ff.tcl`` finds
each tap by tracing the logic from the registers' names, checks its function, and stops on any other load or any
other form of the logic.

* The decode stage stores each op's first-fault flag already qualified by ``dec_dst_ffr``, ``dec_dst_valid`` and
  ``dec_op_valid``, so the OR of the eight head flags is exactly "the group holds a fault-only-first load".
* ``SNAPSHOT_FF``'s next state is *load* · ``config_rst_n`` · ``wdata[5]`` + *keep* · ``SNAPSHOT_FF``, the function of
  every ``CONTROL`` bit in the base, where *load* is a CONTROL write or the configuration reset and *keep* its
  complement. A configuration reset therefore clears it at the same edge as the other fields, and ``rst_n`` leaves
  it alone.
* ``wdata[5]`` comes from the ``cfg_clk`` side held stable behind the synchronized request, as for the other fields,
  and the constraints bound every ``cfg_clk`` to ``clk`` path by one ``clk`` period whatever its end. The read-back
  ends on ``read_byte[5]``, a ``clk`` register.
* ``REVISION`` takes ``rdata_id`` in true polarity, the net that drives ``cfg_rdata[12]`` through its port buffer, so
  bits [19:16] read 1 exactly when ``ID`` is read.

=============================  ==============================================  =======  ==========================
Function                       Spares                                          Cluster  Nets tapped
=============================  ==============================================  =======  ==========================
``SNAPSHOT_FF`` register       ``SDFHx1``                                      r09c07   the CONTROL write's load
                                                                                        and keep terms, the
                                                                                        synchronized
                                                                                        configuration reset,
                                                                                        ``wdata[5]``
Its next state, its true       ``NAND3x1``, 2 ``NAND2x1``, ``INVx2``           r17c05
value
Read-back of ``CONTROL[5]``    ``AOI21x1``, ``INVx2``                          r17c05   the CONTROL address
                                                                                        decode, ``read_byte[5]``'s
                                                                                        next state and D
``REVISION`` = 1               ``BUFx4f``                                      r19c05   ``rdata_id``, port
                                                                                        ``cfg_rdata[16]``
First-fault OR of the head     2 ``NAND4xp75``, ``NOR2x1``                     r04c02,  the eight
group                                                                          r05c03   ``head_first_fault`` QN
Snapshot request               ``OAI21x1``, ``INVx2``                          r09c07   ``~SNAPSHOT_ALL`` at the
                                                                                        slot check; the slot
                                                                                        check's and R1 mux's pins
=============================  ==============================================  =======  ==========================

The change takes 13 spares from five clusters. The register sits by the slot check, since its output leads into the
snapshot request, and only its configuration paths, which have a whole cycle, come from the register port. The tie
cell that drove ``cfg_rdata[16]`` stays in place with its output open. 34 nets change their pins: 11 new nets, the
eight first-fault flags, nine nets of the base's logic (``cfg_rdata[16]`` among them), the spare flop's own scan link,
and the tie nets of the five clusters.

Timing at 1.000 ns from the base's placement, with wires estimated on the placement of the 2.1 base, the setup
slack at SS and the hold slack at FF (run eco-3):

=================================================================  ===========  ==========
Path                                                               Setup, SS    Hold, FF
=================================================================  ===========  ==========
``u_decode.head_first_fault[7]`` through the NAND4, the NOR2, the  +117.2 ps    +101.0 ps
OAI21 and the INVx2 into the slot check, and on through the stall
checks and ``advance`` to the head entry's clock gate
``u_decode.u_head_gate``
``SNAPSHOT_FF`` through the OAI21 and the same path                +160.5 ps    +86.6 ps
``SNAPSHOT_ALL`` through the OAI21 and the same path               +182.3 ps    +70.5 ps
Into ``SNAPSHOT_FF`` (the CONTROL write's terms)                   +378.6 ps    +109.2 ps
Read-back into ``read_byte[5]``                                    +620.2 ps    +29.1 ps
``rdata_id`` to ``cfg_rdata[16]`` (10 ns, 4 ns outside)            +5,791.5 ps  +59.5 ps
=================================================================  ===========  ==========

The first-fault OR adds four gates and a 45 um wire from the head group's registers to the slot check. The request
then reaches ``advance`` through the base's own slot and stall logic, which in release 2.0's sign-off kept
+278.4 ps from ``SNAPSHOT_ALL``. The hold figure of the read-back is the base's own path from ``limit[5]``. Sign-off
of the ECO's database gives the final figures at every corner and mode.

Masks
~~~~~

No cell moves, so every layer of the cells themselves stays. The new wiring is routed on M2 to M5, with pin access
on M1 and V1, since ``cfg_rdata[16]``'s pin is on M5 and every other tap lies below it. The router reroutes each
changed net whole, so the old wiring of five of them (the CONTROL decode, the configuration reset, ``wdata[5]``,
``read_byte[5]``'s next state and ``~SNAPSHOT_ALL``) leaves M6 and M7. The fix therefore changes the routing masks M1
to M7 and V1 to V6, and keeps V7, M8, V8 and M9. The fewest that it needs are M1 to M5 and V1 to V4: every old
branch is cut on M1 or V1 at a pin, and every new connection fits below M6, so a router that kept the unchanged part
of each net's wiring would leave M6 and M7 alone.

Checks
~~~~~~

The base is signed off at 1.000 ns under the grade's limits like any release, and ``scripts/spares_report.tcl`` holds
every spare to its tie, clock and chain. The ECO is signed off against the patched RTL: equivalence from that RTL to
its synthesis and from the synthesis to the ECO netlist, and a ``[frozen]`` table on the base that keeps the base
layers, ports, pins, pin order, outline, clock tree and every wire and via from V7 up. The patched bench checks the
new behaviour within its existing runs: first-fault snapshots and flushes to them with each restore's latency
(``test=ffr``), the stall at 128 live snapshots with the bit set (``test=limits``), writes under traffic, and the
reset values and read-back of both fields (``test=regs`` and ``test=reset_cfg``).

Release 2.2
-----------

Release 2.2 is the next all-layer release of the 1 GHz line. It fixes the free list's pick, which in every earlier
release can stall rename for a cycle with tags to spare, and sets ``ID[19:16]`` ``REVISION`` to 2. It is laid out
afresh on the 2.1 base's settings, pins and spare pattern, with the scan chains stitched by location after the
timing-driven global placement and with spare flops on ``cfg_clk``. Its outline, pins and abstract are 2.1's, so the
core's top keeps its floorplan and reads a new revision, and it times the block against 2.2's own views.

The pick
~~~~~~~~

Tags move from the free vector through the pick register into the eight staging registers. In a cycle where staging
keeps fewer than eight tags after R2's take, the pick register loads the first stage's eight lowest available tags,
its own tags land in the free staging registers in rank order, and those that do not fit go back to the free vector.
Staging is full (``pick_hold``) when it keeps all eight. In releases 1.0 to 2.1 the pick register is then held, with
its clock gated, and the free vector keeps its tags.

A pick that loaded while fewer than eight tags were free stays short for as long as staging stays full, however many
tags retires and flushes bring back. A group that then takes all eight staged tags leaves staging with only the pick's
tags, and the next group waits a cycle. The run record "The pick stall and release 2.2's refill" gives the trace, the
cause and what a fix on the 2.1 spares would have taken.

In release 2.2 a short pick reloads while staging is full, and keeps its own tags:

* ``pick_merge`` is ``stage_count[3] & ~(take & |take_count)``: staging holds eight and R1 takes no tag from it in
  this cycle, because it renames no group or one without destinations. It comes from registers and a few gates, well
  ahead of ``pick_hold``, and implies ``pick_hold``.
* While ``pick_merge`` is set, the pick's tags count as available in the first stage, beside the free vector's. The
  first stage therefore chooses the eight lowest tags of the two together, below the pool limit.
* ``pick_refill`` is ``pick_merge & ~pick_count[3]``, a pick with fewer than eight tags, and ``pick_take`` is
  ``~pick_hold | pick_refill``. It replaces ``~pick_hold`` in the free vector's update, in the return of tags, and in
  the pick's clock gate.
* At a refill the pick takes the first stage's choice. The free vector gives up the chosen tags that it held, and
  takes back the pick's tags that the choice left out (``returned = pick & ~landed & pick_take & ~picked``).

A refill loses nothing of the pick below the pool limit, since the lowest eight of a set that contains the pick's tags
hold at least as many as the pick. The pick therefore fills as soon as the free vector and the pick hold eight tags
together, one edge after the tags reach the free vector. While the two together hold fewer, it reloads the same tags at
each edge, which changes nothing. A pick tag at or above a lowered pool limit is not available, so a refill returns it to
the free vector, where it stays. A full pick keeps such a tag until it lands, within the 16 destinations that the
interface note allows after the write.

Every tag is handed out once because each one is in exactly one place: the free vector, the pick register, staging,
an op in flight (its stamp valid), or the committed map. The free vector's next state is

    ``free & ~(picked & pick_take) | returned | retire_free | restore_free | full_free``

at every edge. ``picked`` and ``returned`` are disjoint, because a tag that the pick keeps is in ``picked`` and not in
``returned``, and a tag that leaves the pick is in ``returned`` and not in ``picked``. Retire, flush, full flush and a
parity recovery free only tags whose stamp is valid, which are never in the pick or staging, so a refill in the same
cycle as any of them meets no common tag. The restore's consistency check counts the pick as staged, as before. The
core reset ``rst_n`` clears the pick, its count and staging, and sets the free vector to tags 17 to 127. The
configuration reset ``cfg_rst_n`` resets the pool limit to ``NUM_PREGS`` and leaves the free list alone.

The change adds the merge term to each tag's available bit (an AND-OR beside the pool-limit compare), ``pick_merge``,
``pick_refill`` and the OR for ``pick_take``, and widens the return term. No register is added.

Scan chains by location
~~~~~~~~~~~~~~~~~~~~~~~

With every pin fixed, the flow skips its first global placement, so in release 2.0 and the 2.1 base the chains were
stitched before any flop had a place, in netlist order. In 2.2 ``flow/stitch_after_place.tcl`` stitches them in the
hook after the timing-driven global placement, with the rule of ``flow/scan_stitch.tcl``: the flops of each clock are
ordered along a snake of 10 um horizontal bands and cut into chains of equal length, seven for ``clk`` and one for
``cfg_clk``. Each chain ends on its last flop that a reset sets and that is no synchronizer's first stage. In 2.2 the
search for a first stage also looks through one logic gate, since chain 6, ordered by place, came to end beside the
register port on ``u_request_sync.sync_first``, whose data comes through its reset gate. The spare flops join the
chains of their clock like any flop, and each scan port gets a buffer once the chains stand.

The measure is the scan wire, the sum of the distances along the axes from one SI pin to the next, taken on the
placed design for each clock and set against the snake that the same placement gives. Detailed placement moves flops
after the stitching, and each chain's end flop is moved, so a chain stitched by location comes out a few percent
longer than the snake. A chain in netlist order is no longer when the placer has pulled its flops along it, but it
runs back and forth across the bands. The floorplan check therefore holds each clock's chains to two bounds where the
flow stitches by location:

* scan wire at most 1.25 times the snake's,
* at most one link a chain, plus 1% of the links, that steps back below the band of the flop before it by more than
  1 um.

The 2.1 base reads 1.25 times the snake and 167 steps back for ``clk``, and fails the second bound. The chains'
lengths in flops and the hold buffers on scan links are compared with the 2.1 base in the closing run's record.

Spare flops on ``cfg_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 base's spare flops are all on ``clk``, so a fix in the register port's ``cfg_clk`` side needed a base change.
2.2 adds four ``SDFHx1`` (RVT) on ``cfg_clk``, one beside each of the four clusters nearest the centre of the register
port's logic, the cells of ``u_regs`` and the 72 ``cfg_*`` pins: r19c05, r19c03, r19c01 and r17c03, which lie
5.1 to 22.5 um from that centre in 2.2's placement. Four flops hold a
field of four bits, such as ``REVISION``, or a read-back bit with its handshake. They are placed after the global
placement, since the register port has a place only then, and before the stitching, which takes them into chain 7.
Each has D on its cluster's tie and SE on ``scan_en``, and is fixed. The largest distance from a ``cfg_clk`` register
to one of them is 9.3 um (from ``u_regs.rdata_byte[0]``), and the spares report lists the spare flops by clock.

Timing budget of the new terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both terms start from registers. ``pick_merge`` is two gates from ``stage_count``, ``take`` and ``take_count``, and it
enters each tag's available bit beside the pool-limit compare, ahead of the first stage's count. ``pick_take`` is one
OR behind ``pick_hold`` at the root of the tree that reaches the free vector's update, the returns and the pick's clock
gate. Their budgets at 1.000 ns, less the 35 ps of uncertainty of every ``clk`` path, are set against the 2.1 base's
sign-off, and the placement figure is the target that leaves room for the 20 ps that 2.x loses from placement to
sign-off:

=================================================  =================  ===============  ====================
Path                                               2.1 base at SS     New logic        Target at placement
=================================================  =================  ===============  ====================
``u_regs.limit`` through the first stage into      +32.9 ps (2.0)     none             +20 ps
the free vector and the pick register
``pick_merge`` through the first stage into the    (new)              two gates and    +25 ps
free vector and the pick register                                     an AND-OR
R2's take count through ``pick_hold`` and the OR   +89.5 ps           one OR           +25 ps
into the free vector
The pick's clock gate                              +252.8 ps          one OR           +25 ps
=================================================  =================  ===============  ====================

Hold needs no budget of its own. Every new path passes the first stage's count or the tree behind ``pick_hold``
before it reaches a register, while hold in 2.x is set by scan hops. The re-stitched chains change those hops, so hold
at FF is judged on 2.2's own sign-off.

Compact derivative
------------------

Release 3.0 is release 2.2's function with two mends in the RTL (see Pick reload and configuration reset below), laid
out afresh at 1.000 ns on a smaller L. Its bounding box must be at most 17,800 um², against the 1 GHz line's 22,241
um². The outline, the pin positions and the abstract are new, so the core's top takes a new floorplan, but each
interface keeps its edge and its pin order. The floorplan below is derived from 2.2's synthesized netlist and from the
placed and routed figures of 2.2's closing run signoff-9, and 3.0's own netlist has 1.5% more cell area. The layout
runs compact-1 to compact-6 (record 014) check it, compact-7 to compact-9 (records 016 and 018) lay out 3.0's own
netlist, and the section was reviewed after compact-3 (rows R49 to R58 of the design review). Since the logic is
wire-bound, the work is mostly about congestion where the legs meet.

Pick reload and configuration reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two patches on 2.2's sources mend defects that releases 1.0 to 2.2 share. Each brings its tests and its part of the
interface note.

In 1.0 to 2.2 the first pick stage takes its candidates from the free vector, and in 2.2 also from the pick while
staging stays full. At any other reload, the pick's tags that do not land in staging go back to the free vector and
are not candidates at that edge. The pick then reloads short, and with few free tags below the limit a group waits a
cycle with tags to spare. In 3.0 every pick tag that does not land at the edge is a candidate. A pick tag of rank *r*
lands when *r* is below the room in staging, which is 8 less ``stage_count`` without a take and that plus
``take_count`` with one. Both rooms come from registers, so the two compares run ahead of the take, which only
selects between them in front of each tag's available bit, where 2.2 had ``pick_merge``. In 3.0's layout (run
compact-9) the worst paths from ``stage_count`` keep +40.9 ps at SS into the pick's count and +44.6 ps into the pick,
and the block's worst, +32.3 ps, runs from the group's destination count into the free vector. Tags that the reload
leaves out still go back to the free vector, so no tag is held twice or lost.

In 1.0 to 2.2 ``cfg_rst_n`` goes straight into the ``clk`` domain's synchronizer, so ``clk`` samples the pin between
``cfg_clk`` edges, and a low pulse within the port's 4 ns budget that no ``cfg_clk`` edge samples still resets the
registers. In 3.0 a ``cfg_clk`` flop (``config_reset_sampled``) samples the pin and the synchronizer takes its output.
The registers change at the third ``clk`` edge after the ``cfg_clk`` edge that samples the pin low. They change an edge
later when the sample reaches the synchronizer after the first ``clk`` edge or its first flop resolves late, and two
edges later when both happen, which needs the first ``clk`` edge to come within a flop's resolution time of the
``cfg_clk`` edge. Either way they change within four ``clk`` periods of it and that resolution time. At every
``cfg_clk`` edge that samples the pin low, the ``cfg_clk`` side clears its request and acknowledge flops and both flops
of the acknowledge synchronizer, so both sides act on one sample. Let *E* be the first ``cfg_clk`` edge that samples
the pin low and *F* the first that samples it high again, 10 ns or more later. Every crossing reaches its
synchronizer within one ``clk`` period (the constraints' bound). The handshake holds because of the ratio of the
clocks:

* An access that the reset dropped is not served after it. The request flop is 0 from *E* to *F*. The ``clk`` side's
  reset, which also clears the request synchronizer, starts within four ``clk`` periods of *E* (4.6 ns at 1.143 ns)
  and ends as long after *F*, and a request reaches the request flop at *F* at the earliest. A request that is
  high at *F* is taken as a new one, also when the master held it through the reset.
* No acknowledge from before the reset is taken for a request raised after it. The request flop falls at *E* and
  crosses as the sampled reset does, so the request synchronizer is low, and the ``clk`` side's acknowledge falls,
  within four ``clk`` periods of *E* and a resolution time, whether the reset has reached the ``clk`` side by then or
  not. That fall reaches the acknowledge synchronizer within one more period, about 5.7 ns after *E* at 1.143 ns and
  5.0 ns at 1.000 ns. The
  acknowledge synchronizer holds 0 at every edge up to the last that samples the pin low, and samples the acknowledge
  again only from *F* on, when any acknowledge from before the reset has fallen. An acknowledge that the ``cfg_clk``
  side sees after the reset was therefore raised for a request that the request flop let out at *F* or later.
* A request raised in the first ``cfg_clk`` cycle after the reset goes out at *F*, since the cleared synchronizer
  shows no acknowledge, and ``cfg_ack`` rises once the ``clk`` side has served it and its acknowledge has crossed.

The bench of 3.0 checks these rules and the pick's reload. Its model checks every group presented with tags to spare
by the interface note's table of freed tags, and holds the configuration registers at their values up to the
``cfg_clk`` edge that samples the reset. At every ``cfg_clk`` edge of every run it checks the four-phase rules at the
port: ``cfg_ack`` rises only while ``cfg_req`` is high and falls only after ``cfg_req`` has fallen, a read returns a
value that was in force at some time from six ``clk`` cycles before the request to the acknowledge, and a write is in
force from its acknowledge on. The limits run ends with the reported case of the pick and two more of its kind, and
the random runs end with four phases at pool limits of 25 to 48. The reset_cfg run ends with low pulses that start and
end within 4 ns after a ``cfg_clk`` edge, twelve of them under traffic with an access under way, and then with resets
across an access driven edge by edge, each followed by a read or a write raised in the first ``cfg_clk`` cycle after
the reset: a write of ``CONTROL`` taken at one edge and dropped by a reset that the next edge alone samples, with
rename idle and under traffic; a one-cycle reset at each edge of an access, from the one after the edge that takes the
request to the one at which its acknowledge has left the acknowledge synchronizer; and resets of two to four cycles at
random edges. ``make compact-fixes`` runs these tests alone at both ``clk`` periods, the test of resets across an
access also with the ``cfg_clk`` edges at five more phases within a ``clk`` period. The tests of the pick's reload and
of the pulses fail on 2.2's RTL, and the test of resets across an access fails on 3.0's RTL with the clear of the
acknowledge synchronizer taken out (``cfg_ack`` falls while ``cfg_req`` is high); each passes on 3.0's RTL.

Every synchronizer of the whole bench takes a change at the first edge after it, so ``make compact-regs`` also runs a
bench of ``prn_regs`` alone, whose synchronizers take each change up to 0.95 ns late and whose first flops may miss a
change within 0.1 ns of it. It cuts 600 writes with configuration resets of one to five cycles, with the master
lowering ``cfg_req``, holding it through the reset or raising a new request during it, and with a core reset beside
half of them. Besides the four-phase rules it checks that the registers hold their reset values four ``clk`` periods
and 0.15 ns after *E*. It must pass on 3.0's and 2.2's RTL, and fail without the clear and with the configuration
reset one ``clk`` cycle later.


As in every release, half the bounding box is a whole number of sites (0.054 um) and rows (0.27 um), so the notch
corner lies at the middle of the box. Release 3.0 takes 1104 sites by 276 rows (``L_HALF_SITES`` and
``L_HALF_ROWS``):

=================================  =====================  =====================
Figure                             2.2                    3.0
=================================  =====================  =====================
Bounding box                       136.836 x 162.540 um   119.232 x 149.040 um
Bounding box area                  22,241 um²             17,770 um²
Height over width                  1.19                   1.25
Notch (north-east quarter)         68.418 x 81.270 um     59.616 x 74.520 um
Core of the L, 1.08 um inside      16,039 um²             12,753 um²
Utilization at the floorplan       46.2%                  58.7% (58.1% with 2.2's
                                                          netlist)
=================================  =====================  =====================

The utilization counts the synthesized cells with every flop at its scan size (5,517.8 um² in 3.0, 5,439.4 um² in
2.2) and the seven macros (1,966.3 um²) over the L's core. The requirements' 46% is the starting utilization of the
line's own outline, fixed at RTL freeze, and a core at 46% would need 2.2's outline. The derivative's die goal of
17,800 um² therefore sets its utilization at 58.7%, and the placement density and the elbow plan below keep the logic
routable. The floorplan check holds release 3.0 to 59% at the start and to 58.5 to 69% once placed.

The height is set by the checkpoint store. ``flow/macro_place.tcl`` puts every macro on a grid of 2.16 um in y, the
least common multiple of the row and the M4 track pitches. The lower row of checkpoint macros starts on the first
grid point at or above the core's inner corner (1.08 um below the notch's), and the upper row ends on the last one
inside the core. The gap between the rows must hold the 16 flush pins at 0.288 um, 4.32 um from the first to the
last, and ``flow/pins_compact.tcl`` stops the floorplan when the gap is shorter than 17 pitches (4.90 um). At 2.2's aspect and the same area
(1134 x 269, 122.472 x 145.260 um) the rows would leave 3.12 um, and at 276 rows they leave 5.28 um (107.04 to
112.32 um), with the pins centred at 109.68 um. A narrower box of 1050 x 276 (16,901 um²) keeps that gap, but it
puts the cells at 61% of the core outside the macros, where the placement density of the elbow would have no
whitespace to spread into (see the estimates).

Macros
~~~~~~

The arrangement of 2.2 stays:

* The four checkpoint macros stand in two columns of two against the notch's vertical inner edge, where the flush
  enters. That edge is 74.52 um long, and the two rows with their gap take 72.48 um of it, from y = 73.44 to 145.92 um.
* The three history macros stand in a row under the notch's horizontal inner edge (59.616 um), next to the elbow,
  where retire enters. With their channels they take 35 um of it.
* Every macro is placed R0 with its M4 pin edge facing west, on the grid of the macro placement.

A row of four checkpoint macros across the west leg, with their channels, would leave about 10 um of the leg's
57.5 um for the free list and the register port, so the columns are kept although the gap between the rows shrinks
from 11.76 to 5.28 um.

The channel in front of each pin edge holds the hold buffers of the macro's inputs at the fast corner. The macro
placement counts the input pins that logic drives (82, the write and read clocks among them) and sizes the channel
for five buffers each at the placement density, plus the 2 um halo, rounded up to a site:

==================  ================  ======================
Placement density   Channel           Run
==================  ================  ======================
0.60                3.51 um           2.2 (signoff-9)
0.70                3.29 um           3.0 (compact-1, -3 to -6)
0.64                3.40 um           compact-2
==================  ================  ======================

In 2.2 the channel in front of history bank 1 was 3.30 um wide, since history bank 0's own blockage reached into it.
Hold repair put 2,336 buffers into 2.2 (1,730 after the clock tree and 606 after global route). The fullest channel
was the one in front of checkpoint bank 0, with 304 cells (24.1 um²) in its 117.9 um², 178 of them hold buffers on
that bank's inputs and at most five on one input. At 3.29 um the channel holds 110.5 um², so the same load would
fill 22% of it. Release 3.0 takes 1,296 hold buffers in the whole block (1,047 and 249, run compact-6), since the
leaf order of the chains below removes most of those on scan links.

The restore path runs from the checkpoint macros across the west leg into the map and the free vector. Its cycle
count is fixed by the RTL (the bench's worst restore in 2.2's sign-off is 3 cycles, within the bound of four), and
the layout only has to time each of its stages at 1.000 ns. In a re-timing of 2.2's routed placement at SS with
estimated parasitics, made for the review, the flush input reached its port register
with +572 ps, the macro read reached ``restore_data`` with +626 ps, ``restore_data`` crossed about 60 um to the map's
speculative entries with +535 ps, and reached the free vector with +787 ps. The compact L shortens each distance.

Pins
~~~~

``flow/pins.tcl`` places the clock, the flush and the retire pins by rule against the new notch, and
``flow/pins_compact.tcl`` places every other pin from where the pin placer put it for release 1.0, in the same order.
The west edge scales by the heights (0.9169) and the north edge by the stretch west of the clock (0.8590). The south
edge keeps release 1.0's steps between pins and moves west as a row by 9.168 um, to where scaling by the widths would
centre it. Each position is then set on the 0.048 um track and at least two tracks from the pin before it.

=============================  ================  ====  ====================  ==========  ====================  ==========
Interface                      Edge              Pins  3.0 span              Mean pitch  2.2 span              Mean pitch
=============================  ================  ====  ====================  ==========  ====================  ==========
``dec_*``                      west, M4          202   6.97 to 51.32 um      0.221 um    7.60 to 55.98 um      0.241 um
``iq_*``, ``wk_*``             south, M5         449   7.45 to 116.41 um     0.243 um    16.62 to 125.58 um    0.243 um
``cfg_*``, ``scan_*``, resets  north, M5         90    0.68 to 53.63 um      0.595 um    0.78 to 62.41 um      0.692 um
``clk``                        north, M5         1     55.60 um                          64.43 um
``rob_flush_*``                notch vertical,   16    107.53 to 111.85 um   0.288 um    118.67 to 122.99 um   0.288 um
                               M4
``rob_retire_*``               notch             9     60.11 to 62.41 um     0.288 um    68.94 to 71.24 um     0.288 um
                               horizontal, M5
=============================  ================  ====  ====================  ==========  ====================  ==========

Release 1.0's placer set the south pins in groups at the two-track minimum (0.096 um, every second M5 track). In
2.2, 352 of the 448 steps are at that minimum, and the longest group holds 62 pins (5.9 um). 2.2's own global route
found its tightest area, 106% of what detailed routing can fill, just above the issue-queue pins. Scaled by the
widths, as in runs compact-1 to compact-4, the gaps between the groups closed, 378 steps were at the minimum, the
longest group grew to 97 pins and the 368 issue-queue pins shrank from 50.7 to 44.3 um. Run compact-4 then left
five gcell edges over capacity just above them. With 2.2's steps the escape into the output registers is as dense as
in 2.2, and run compact-5 left none there.

The abstract cuts a slot through its obstructions from each retire pin to the notch edge. The top's router carries
the walls of those slots, and the line of the notch's vertical edge, down the south-east leg, and flags a south pin
whose side lies 0.024 or 0.048 um beside such a line (the test top of run compact-3 found four, that of compact-5
one). Such a pin moves east by a track until it clears the line, which moves eight pins of release 3.0 by 0.048 um.

The register port's 90 pins span 53 um of the north edge. In 2.2 its registers lay at x 22 to 40 um and y 115 to
161 um, under the middle of its pins, the median pin net ran 1.2 um to its port buffer, and ``cfg_clk`` kept more than
4.8 ns of setup slack. Twelve north pins lie over the checkpoint columns in both releases, and 3.0 leaves 2.04 um
between the upper macro row and the core's top edge for their wires, against 0.42 um in 2.2.

The elbow
~~~~~~~~~

Only the registers keep a unit's name after flattening, so we locate the units by their registers in 2.2's placed
design (``make compact-estimate``, from run signoff-9's ``3_place.def``). The figures give the middle 80% of each
unit's registers and the notch corner lies at (68.4, 81.3) um:

================  =========  ==================  ==================  ================
Unit              Registers  x                   y                   Median
================  =========  ==================  ==================  ================
Map table         609        44.2 to 85.4 um     14.3 to 68.0 um     (59.7, 44.0) um
Free list         1,522      2.8 to 36.0 um      52.6 to 119.3 um    (14.4, 78.0) um
Scoreboard        336        112.9 to 129.8 um   4.3 to 37.0 um      (119.8, 30.2) um
Checkpoint store  301        39.3 to 57.7 um     71.3 to 122.6 um    (44.3, 79.1) um
================  =========  ==================  ==================  ================

The map sits south-west of the notch corner, east of the dependence logic and north of the output registers. The
free list runs up the west edge across the corner's height, west of the checkpoint macros that restore it. The
scoreboard sits at the east end of the south leg, beside the wakeup pins and the output registers that its 32 reads
feed. The placer chose these places by timing, and we keep them, so no region or fence is set for a unit.

We measure the load at the elbow as routed wire against the tracks that a region offers, per layer, less the macros'
obstructions on M2 to M4 and the tracks under the supply straps. On 2.2's routed design the south-west quadrant up to
10.8 um above the corner is no busier than the whole core (21.2% on each). The busiest part is the band from 10.8 um
below to 10.8 um above the corner's height across the west leg (26.9%, with M3 at 32.1% and M5 at 32.8%), where the
free list, the checkpoint store's registers and the north end of the map meet. Probe compact-1 found its tightest
area there, at (23.9, 74.1) to (26.2, 76.4) um with 107% of what detailed routing can fill. The four gcell edges
that kept one track of overflow after repair lay in the south leg instead (x 69 to 105 um, y 26 to 44 um), between
the places that 2.2 gives the map and the scoreboard.

That part of the south leg is a cut rather than a dense region. The history macros block M1 to M4, so the wires
between the map and the scoreboard cross under the history row on M2 and M4, or over it on M6. In 2.2, 44.3 um of the
leg lay under the row, and in 3.0 it is 37.8 um (y 1.08 to 38.88 um). Counted on the routed layout of run
compact-6, the horizontal wires that cross a line under the row take up to 510 of its 787 M4 tracks (65%), 332 of its
513 M6 tracks and 351 of its 840 M2 tracks, at x 74 to 90 um. Over the row, M6 carries 108 to 206 wires of about 456
tracks. The router's adjusted capacity allows 75% on each layer, so the cut holds with about a tenth of it to
spare, and the leg needs no other route.

The plan for the elbow:

* Signals route on M2 to M7 as in 2.2, with cell pins on M1 and the grid on M8 and M9. No layer is added.
* The placement density stays at 0.70. The probes placed at 0.70 (compact-1) and at 0.64 (compact-2). At 0.64 the
  placer spread the cells into the corners that 0.70 had left empty, but the tightest area only moved along the free
  list in the west leg (from (23.9, 74.1) to (25.1, 119.7) um, 107% and 109%), the gcell edges left over the adjusted
  capacity after repair went from four to three, and setup at placement fell from +40.5 to +23.3 ps. The lower
  density buys no routing and costs a fifth of the setup margin.
* No density screen or routing blockage is set. In every run the edges left over the adjusted capacity after repair
  had free tracks (no edge was short of tracks), and they were not at one place: in the band at the corner's height,
  in the channels between the history macros, under the history row and, with the scaled south pins, above the
  issue-queue pins. Run compact-6, the layout of release 3.0, left five such edges by one track each (two above the
  south pins at x 82 and 87 um, two at the scoreboard's end, one in the band), and detailed routing ended with no
  violation. Their places change from run to run with small changes to the input, so a screen would only move them.

The power grid
~~~~~~~~~~~~~~

The grid stays as in 2.2 (``flow/pdn.tcl``): rails on M1 and M2, a mesh of 0.12 um M5 and 0.288 um M6 straps at
5.4 um, M7 straps of 0.544 um at 10.8 um that carry the vias up, and the main straps of 1.6 um on M8 and M9 at
10.8 um for each net, with the supply pins on M9. Its pitch does not depend on the outline, but the macros move
against it, so the straps over each macro differ from 2.2's.

The worst static drop in 2.2's sign-off (``ir`` check, run at 0.7 V) is 15.06 mV on VSS at checkpoint bank 3 and
13.67 mV on VDD at history bank 1. At cells more than 10.8 um from any macro the 99th percentile of the drop is
1.56 mV on each rail, so nearly all of the worst drop is the macros' own current through the straps over them. That
part depends on the macro power and the grid, and neither changes. The cells keep their power and lose a fifth of their
area, so the logic part grows with the power density, by 16,039 / 12,753 = 1.26. The estimate for 3.0 is 15.46 mV on
VSS and 14.07 mV on VDD, 2.45% and 2.23% of 0.63 V, under 18.9 mV, which is 3% of 0.63 V.

That estimate keeps each macro's part as it was, which the review showed to be unfounded (R53). In 2.2 the worst
drops sat at the macros with no strap of the net over them: checkpoint banks 2 and 3 had no VSS strap on M7 or M9.
``make macro-straps`` gives the width of each net's upright straps over each macro on the routed layout. In 3.0
every macro has at least one upright M7 or M9 strap of each net over it:

============================  =========================  =========================
Macro                         2.2: VDD, VSS (M7 + M9)    3.0: VDD, VSS (M7 + M9)
============================  =========================  =========================
Checkpoint banks 0 and 1      2.144, 1.288 um            1.600, 0.412 um
Checkpoint banks 2 and 3      1.772, 0 um                1.084, 1.820 um
History bank 0                1.516, 1.160 um            0.544, 2.144 um
History bank 1                0.744, 2.144 um            0.780, 2.144 um
History bank 2                0.544, 2.144 um            1.644, 2.144 um
============================  =========================  =========================

Sign-off's ``ir`` check runs at the typical 0.7 V, with the macros' power that their typical views give over the
workload (51.0 mW for the seven, 7.3 mW a macro on average) where the requirements take 1.5 mW a macro at 875 MHz
(1.72 mW at 1 GHz), so its figure is an estimate on the safe side. On 3.0's layout (run compact-6) it found 12.48 mV on the worst rail, 1.78% of 0.7 V and
1.98% of 0.63 V, against 15.06 mV in 2.2, within 3% of 0.63 V (18.9 mV). The grid is kept.

Spares
~~~~~~

The spare clusters keep 2.2's mix (18 cells, 2.27 um², two rows 4.3 um wide) and its pattern, a square grid offset
half a pitch from the core's corner with a second set staggered by half a pitch in the quadrant south-west of the
notch corner. The pitch is 2.2's 16.2 um scaled by the square root of the core ratio, 14.4 um (``SPARE_PITCH``). On open
ground no point is then more than 10.2 um from a cluster (11.5 um in 2.2), and in the elbow no more than 7.2 um
(8.1 um).

===========================  ========================  ========================
Figure                       2.2 (signoff-9)           3.0 (compact-6)
===========================  ========================  ========================
Grid points, grid + elbow    60 + 16                   60 + 20
Clusters placed              69                        72
Points on a macro            7                         8
Spare cells                  1,246 with 4 cfg_clk      1,300 with 4 cfg_clk
                             flops                     flops
Share of placed cells        2.62% of 47,580           2.80% of 46,437
Share of cell area           2.5%                      2.71% (165.2 of
                                                       6,099.0 um²)
===========================  ========================  ========================

The share is 0.18 points above 2.2's: the smaller pitch gives the elbow's staggered set four more points, three
more clusters find room, and 3.0 places 1,143 fewer cells, most of them hold buffers on scan links that the leaf
order removed. The four ``SDFHx1`` on ``cfg_clk`` stand, as in 2.2, beside the four clusters nearest the centre of
the register port's logic and pins. In run compact-6 these are r19c05, r19c03, r17c05 and r19c01, 7.7 to 24.0 um
from that centre.

Scan chains
~~~~~~~~~~~

The chains are stitched by location after the timing-driven global placement, as in 2.2: seven chains of ``clk``
flops and one of ``cfg_clk`` flops, with the spare flops in them. In 2.2 a chain by location ran along its band
across the leaves of the clock tree, and only 42.4% of the ``clk`` links joined two flops on one leaf buffer (1,929 of
4,548, on 2.2's final layout). Hold repair put a buffer on most of the others: 580 of the 582 hold buffers on scan
links sat on ``clk`` chains, and only 7 of them on links within one leaf.

Release 3.0 reorders each ``clk`` chain once the tree is built, ahead of the repair after it
(``flow/scan_leaf_order.tcl``). The leaves are taken in the order of their flops' mean place along the stitched chain,
and the flops of each leaf by nearest neighbour. A chain keeps its flops, its ports and its last flop, so it still
ends on no synchronizer's first stage, and each link keeps the net and cells of its source flop, so the inversions of
the ``SDFHx1`` chain stay. The step stops the flow if the ``clk`` scan wire would exceed 1.15 times the snake.
``make scan-measure`` gives the share of links on one leaf and the hold buffers on the links of the routed design:

======================================  =========================  =========================
Figure                                  2.2 (signoff-9)            3.0 (compact-6)
======================================  =========================  =========================
``clk`` links on one leaf buffer        1,929 of 4,548 (42.4%)     4,133 of 4,551 (90.8%)
Hold buffers on scan links, area        582, 43.7 um²              93, 7.1 um²
``clk`` scan wire, against the snake    1.068 x (placed)           0.836 x (routed)
Chain lengths                           651 x 6, 649, 29           652 x 6, 646, 29
======================================  =========================  =========================

The floorplan check still judges the chains as stitched, on the placed design, and fails on chains restitched in
netlist order (``make VARIANT=compact check-floorplan-fails``).

Estimates
~~~~~~~~~

``make compact-estimate`` (``scripts/compact_estimate.py``) prints the estimates below from 2.2's build and sign-off
of run signoff-9: the placed and routed DEF, the floorplan log, the sign-off report, its SS path report and
parasitics, and its IR maps.

* Cell area after routing is 2.2's 6,190.8 um² in every case, since the netlist is the same and hold buffers, tree
  and spares change little.
* Routed wire is 2.2's 375,458 um scaled by the linear factor, the square root of the core ratio.
* Routing at the elbow is 2.2's routed wire against tracks in the band across the west leg at the corner's height.
  The wire density scales with the linear factor over the core ratio, so each figure grows by one over the linear
  factor.
* Setup at SS starts from 2.2's worst path, ``r1_valid`` to ``u_free_list.free[87]`` with +45.6 ps. Of its 880.2 ps
  of data path, 13.9 ps is wire, by the Elmore delay of each net on sign-off's SS parasitics. The wire delay scales
  with the linear factor, and the cell delays are kept, although wire is 22% of the load on the path, so the figure
  is on the safe side for this path.
* The static drop is estimated as in the power grid section above.

================================  =================  =================  =================  =================
Figure                            2.2 (signoff-9)    1104 x 276         1134 x 269         1050 x 276
================================  =================  =================  =================  =================
Bounding box                      136.836 x 162.540  119.232 x 149.040  122.472 x 145.260  113.400 x 149.040
Bounding box area                 22,241 um²         17,770 um²         17,790 um²         16,901 um²
Core of the L                     16,039 um²         12,753 um²         12,769 um²         12,114 um²
Utilization at the floorplan      46.2%              58.1%              58.0%              61.1%
Checkpoint row gap                11.76 um           5.28 um            3.12 um            5.28 um
Utilization after routing         50.9%              64.0%              63.9%              67.3%
Cells over the core less macros   44.0%              57.4%              57.3%              61.0%
Linear factor                     1.000              0.892              0.892              0.869
Routed wire                       375,458 um         334,794 um         335,006 um         326,295 um
Wire over tracks, whole core      21.2%              23.8%              23.8%              24.4%
Wire over tracks, band, M3        32.1%              36.0%              36.0%              37.0%
Wire over tracks, band, M4        28.9%              32.4%              32.4%              33.3%
Wire over tracks, band, M5        32.8%              36.8%              36.8%              37.8%
Wire over tracks, band, all       26.9%              30.1%              30.1%              30.9%
Setup WNS at SS                   +45.6 ps           +47.1 ps           +47.1 ps           +47.4 ps
Static drop, VSS and VDD          15.06, 13.67 mV    15.46, 14.07 mV    15.46, 14.07 mV    15.57, 14.17 mV
South pins, span and mean pitch   109.0 um, 0.243    95.0 um, 0.212     97.6 um, 0.218     90.4 um, 0.202
================================  =================  =================  =================  =================

The candidate at 2.2's aspect fails on the row gap, and the narrow one leaves the least whitespace and routing at the
elbow, so 1104 x 276 is the outline. The probe shows where the estimate is short:

==================================  =================  =========================  ==================  ==================
Figure                              2.2 (signoff-9)    3.0, estimate              3.0 (compact-1)     3.0 (compact-6)
==================================  =================  =========================  ==================  ==================
Wire at global route, against 2.2   1                  0.892 (routed)             0.956               0.962
Global route usage, all layers      29.4%              32.9% (29.4% / 0.892)      35.8%               36.0%
Setup at SS, placement              +40.6 ps                                      +40.5 ps            +16.5 ps
Setup at SS, after global route     +26.8 ps                                      +25.5 ps            +24.5 ps
Setup at SS, sign-off               +45.6 ps           +47.1 ps                                       +39.2 ps
Routed wire                         375,458 um         334,794 um                                     357,231 um
Gcell edges over capacity           0                                             4, one track each   5, one track each
Static drop, worst rail             15.06 mV           15.46 mV                                       12.48 mV
==================================  =================  =========================  ==================  ==================

The wire shrinks by 4 to 5% and not by the 10.8% of the linear factor, so the routing demand rises by about 22%
where the estimate gives 12%, and the band's 30.1% is a floor rather than a forecast. Setup at sign-off came out
8 ps under the estimate. Its worst path on 3.0 runs from ``rst_n`` into the free vector (``u_free_list.free[106]``),
and on 2.2 from R1's valid into it, both with little wire, so the smaller L neither helps nor hurts them much.
