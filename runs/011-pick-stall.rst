011 The pick stall and release 2.2's refill
============================================

The free list picks up to eight tags a cycle ahead of use. The first pick stage finds the lowest available tags in
the free vector, the pick register holds them for a cycle, and staging takes as many as it has room for. While
staging stays full (``pick_hold = stage_kept[3]``) the pick register is clock-gated and keeps what it loaded last.
Releases 1.0 to 2.1 share ``rtl/prn_free_list.sv``, so all of them have the stall that this record traces: after a
burst takes all eight staged tags, staging refills only from a pick that loaded when the free vector was short, and
the next group waits a cycle although tags are free.

All runs below are of commit 44d44ee in the working build, on cores 12 and 13. The trace runs use ``make pick-trace``
(``tests/cases/pick_stall_trace.patch`` on top of the known miss's bench patch), the synthesis runs ``make
pick-refill-cells`` and the timing runs ``make pick-refill-estimate`` (``scripts/pick_refill_estimate.tcl``).

The failing run
---------------

``make VARIANT=metal_eco pick-trace`` runs 2.1's copy with the known miss's stimulus (``test=ffr``) and prints the
free list at each edge from cycle 4374 to 4452, as it stands before the edge. The fields are ``dec_valid``,
``dec_ready``, ``take``, ``take_count``, ``stage_count``, ``stage_kept``, ``pick_hold``, ``pick_load``,
``pick_count``, the tags in the pick and the free and available tags::

    PICK 4378 dv=0 dr=1 take=1 tc=4 sc=8 kept=4 hold=0 load=1 pc=3 pick=3 free=2 avail=2
    PICK 4379 dv=0 dr=1 take=0 tc=4 sc=7 kept=7 hold=0 load=1 pc=2 pick=2 free=0 avail=0
    PICK 4380 dv=0 dr=1 take=0 tc=4 sc=8 kept=8 hold=1 load=0 pc=0 pick=0 free=4 avail=4
    PICK 4381 dv=0 dr=1 take=0 tc=4 sc=8 kept=8 hold=1 load=0 pc=0 pick=0 free=7 avail=7
    ...
    PICK 4447 dv=1 dr=1 take=0 tc=4 sc=8 kept=8 hold=1 load=0 pc=0 pick=0 free=103 avail=103
    PICK 4448 dv=1 dr=1 take=1 tc=8 sc=8 kept=0 hold=0 load=1 pc=0 pick=0 free=103 avail=103
    PICK 4449 dv=1 dr=0 take=0 tc=8 sc=0 kept=0 hold=0 load=1 pc=8 pick=8 free=95 avail=95
    CHECK FAIL ready_no_stall cycle 4449: dec_ready is low with every resource to spare
    PICK 4450 dv=1 dr=1 take=1 tc=7 sc=8 kept=1 hold=0 load=1 pc=8 pick=8 free=87 avail=87
    CHECK FAIL latency_3 cycle 4452: group taken in cycle 4447 is presented in cycle 4452 with nothing stalling it
    BENCH FAIL 2 check failures in test ffr

The check lines are the two that ``tests/cases/pick_stall_repro.txt`` lists, and ``make known-misses`` still
reports them.

Cause in the RTL
----------------

In 2.1's ``prn_free_list.sv`` the pick is loaded, and the free vector gives up the picked tags, only when staging
has room::

    138  assign stage_kept = take ? stage_count - take_count : stage_count;
    139  assign pick_hold = stage_kept[3];
    152    assign returned[t] = pick[t] & ~landed[t] & ~pick_hold;
    167  assign pick_load = ~pick_hold | ~rst_n;
    181      pick <= picked;
    182      pick_count <= count_value(inclusive[BLOCKS - 1]);
    218  assign stage_sum = {1'b0, stage_kept} + {1'b0, pick_count};
    322      free <= (free & ~(picked & {NUM_PREGS{~pick_hold}})) | returned | retire_free | restore_free | full_free;

When the traffic stopped for the ``CONTROL`` write (cycle 4376), the groups in flight held every tag that was not
staged. The pick last loaded at the edge of cycle 4379, when the free vector held no available tag, and staging was
full from cycle 4380. For the next 68 cycles the pick stayed gated and empty while retire brought the free vector
back to 103 available tags. At cycle 4448 a group took all eight staged tags, ``stage_sum`` could add only the pick's
0, and at 4449 staging was empty while the group in R1 needed 8 tags, so ``dec_ready`` fell. The pick loaded 8 tags
at that edge, and from 4450 on the pipeline ran at full rate again, one cycle late.

In 2.1 the pick is empty, not short. A pick that holds some tags shows in a variant that also loads an empty pick
while staging is full (``make VARIANT=metal_eco pick-trace PICK_PATCH=tests/cases/pick_refill_empty_only.patch``).
It loads 4 tags at the edge of cycle 4380, keeps them while the free vector refills, and stalls in the same place::

    PICK 4380 dv=0 dr=1 take=0 tc=4 sc=8 kept=8 hold=1 load=1 pc=0 pick=0 free=4 avail=4
    PICK 4381 dv=0 dr=1 take=0 tc=4 sc=8 kept=8 hold=1 load=0 pc=4 pick=4 free=3 avail=3
    ...
    PICK 4448 dv=1 dr=1 take=1 tc=8 sc=8 kept=0 hold=0 load=1 pc=4 pick=4 free=99 avail=99
    PICK 4449 dv=1 dr=0 take=0 tc=8 sc=4 kept=4 hold=0 load=1 pc=8 pick=8 free=91 avail=91
    CHECK FAIL ready_no_stall cycle 4449: dec_ready is low with every resource to spare
    CHECK FAIL latency_3 cycle 4452: group taken in cycle 4447 is presented in cycle 4452 with nothing stalling it

Loading an empty pick is therefore not enough. The pick must reload whenever it holds fewer tags than the free vector
could give it.

The fix: release 2.2
--------------------

``eco/pick_refill.patch`` adds ``free_count``, a flop that holds the first stage's count of available tags
(``count_value(inclusive[BLOCKS-1])``, up to 8) every cycle. Then ``pick_refill = free_count > pick_count``, and
``pick_take = ~pick_hold | pick_refill`` replaces ``~pick_hold`` in the free vector's update and in ``returned``,
while ``pick_load = pick_take | ~rst_n`` drives the pick's clock gate. A refill returns the pick's tags at the edge
where the new ones leave the free vector, and the two sets are disjoint, so no tag is lost or handed out twice.

With 2.2's copy (``make VARIANT=rev2 pick-trace``) the miss's run gives ``BENCH PASS``, and the pick refills 15
times while staging is full. The traffic is not cycle for cycle the same as in 2.1, because the bench answers the
design, so this run shows that the miss is gone and not what 2.2 does at cycle 4448.

Run refill-1 (``make pick-refill-cells``) synthesized both copies at 1000 ps. 2.1's netlist is byte-identical to
run signoff-8's. Synthesis adds little, and the whole netlist moves by more than that:

=============================================  ====================  ====================
Figure                                         2.1 (``metal_eco``)   2.2 (``rev2``)
=============================================  ====================  ====================
Cells, registers                               39,738, 4,511         39,021, 4,515
Cell area (synthesis)                          7,046.8 um²           7,007.7 um²
Free list: registers and clock gates           1,522                 1,526
Free list: logic in their input cones          13,263 cells          13,157 cells
``~pick_hold`` (XNOR2x2) reaches               264 pins              139 pins
``pick_take`` (OR2x4) reaches                  (none)                248 pins
Compare ``free_count > pick_count``            (none)                8 cells
=============================================  ====================  ====================

The new logic is the four ``free_count`` flops (``DFFHQNx1``, on the same D nets as ``pick_count``), a compare of
four gates (``AO32x1``, ``OA22x2``, ``OA331x1``, ``AOI21x1``) with four inverters on ``pick_count`` (two of them
shared with the staging adder), the ``OR2x4`` that makes ``pick_take`` and its ``INVx3``, and an ``OR3x1`` in place
of the ``OR2x2`` before the pick's gate. That is 4 flops and 11 cells. The rest of the difference comes from
synthesis taking other choices, not from the change.

The fan-out shows where the change lands. In 2.1, ``~pick_hold`` reaches 254 pins that each feed one free bit, about
two a tag (the clear and the return term). In 2.2, ``pick_take`` takes 246 of them, and ``~pick_hold`` still reaches
128 pins, one a tag, because ``landed`` must now read ``stage_kept[3]`` in every tag's return term.

The new path at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The 2.2 layout does not exist yet, so we timed the new term on 2.1's placement. ``make pick-refill-estimate`` runs
two sessions, refill-2 for 2.2's gate and refill-3 for the metal-only fix below. Each opens the routed 2.1 base of
run signoff-8 in the router, read-only, with the SS libraries of all three flavours, the
``func`` constraints at 1000 ps and sign-off's SS parasitics of that database. It first takes the worst setup paths
through the hold term's root, the ``XOR2x2`` that makes ``stage_kept[3]`` (``_40493_``). With sign-off's parasitics
the router reads +41.1 ps for the whole block, where sign-off read +43.0 ps. The base, its extraction and the 2.1
ECO's log came from run signoff-8's build (``REFILL_BASE_ODB``, ``REFILL_BASE_SPEF`` and ``REFILL_TAKEN``), which the
target otherwise takes from the working build.

The model of 2.2 puts one ``OR2x2`` by the root, in front of the whole tree, and four flops for ``free_count`` by the
``pick_count`` flops on their D nets and clock. The flop that stands for ``refill`` drives the OR's other input
directly, because the compare starts from registers and is not the late input. Placement-estimated parasitics then
time the base and the model, and each figure below is sign-off's slack plus the change that the estimate sees::

     2    1.5   28.8  565.4 v _40493_/Y (XOR2x2_ASAP7_75t_SL)
     8   16.9   58.6  624.0 v pick_take_or/Y (OR2x2_ASAP7_75t_L)
     4    9.0   82.1  706.2 ^ rebuffer4442/Y (INVx1_ASAP7_75t_SL)
    28   26.4   42.0  748.2 v rebuffer4457/Y (INVx6_ASAP7_75t_L)
    ...
    PICK: release 2.2's gate by the root, free vector: +55.0 ps (-34.5 ps from the base, +71.1 ps placed) at u_free_list.free[117]$_SDFF_PP1_/D

=========================================  ====================  ====================  ====================
Worst setup slack at SS                    2.1 base, sign-off    2.2's gate            Metal-only, spares
                                           parasitics            (estimate)            (estimate)
=========================================  ====================  ====================  ====================
Through the hold term into the free        +89.5 ps              +55.0 ps              -47.6 ps from
vector                                     (``free[93]``)        (``free[117]``)       ``refill``, +17.7 ps
                                                                                       from ``pick_hold``
Into the pick's clock gate                 +252.8 ps             +221.3 ps             +99.2 ps
Into staging through ``~pick_hold``        +85.3 ps              (not in the model)    +106.6 ps
Into ``pick_count`` and ``free_count``     +46.5 ps              +47.4 ps              +35.0 ps
=========================================  ====================  ====================  ====================

The OR costs about 35 ps, and the free vector keeps +55.0 ps at SS on 2.1's placement. Staging keeps ``~pick_hold``
in 2.2, so its paths do not change with the new term.

What a metal-only fix would have taken
--------------------------------------

The census comes from the same session, on the base's routed netlist. The hold term is the ``XOR2x2`` with 16
repeaters (inverters from ``INVx1`` to ``INVx6``, buffers from ``BUFx2`` to ``BUFx8``) on 17 nets, and it reaches 270
pins::

    PICK: 17 nets, 16 repeaters, 270 pins: 259 in the free vector's next state, 1 at the pick's clock gate, 10 in staging
    PICK: 128 tags, pins a tag: 125 with 2, 3 with 3; 108 pins on a gate that also takes the tag's pick bit
    PICK: beside the hold term, 128 of 128 free bits take stage_kept[2:0] and 0 take stage_kept[3]

Synthesis merged ``~pick_hold`` into each tag's next state on its own. For tag 1, for example, the return term is
one ``OR3x1`` of ``pick[1]``'s QN, ``pick_hold`` and the carry of ``stage_kept[2:0]`` plus the tag's rank, and the
clear term an ``AO21x1`` of ``~pick_hold``, the tag's picked bit and ``free[1]``'s QN. Each free bit sees
``stage_kept[3]`` only through these pins, and reads ``stage_kept[2:0]`` in its carry. With staging full those three
bits read 0, as for an empty staging, where every picked tag lands. If ``pick_take`` took the place of the hold pins,
a refill would therefore overwrite the pick and return none of its tags.

``tests/cases/pick_refill_rewired.patch`` writes that return term into 2.2's copy, and the bench finds the leak
(``make VARIANT=rev2 pick-trace PICK_PATCH=tests/cases/pick_refill_rewired.patch``, ``PICK_TEST=restore`` for the
first)::

    CHECK FAIL tag_leak cycle 4080: after two flushes: 110 tags could be taken, expected 111
    BENCH FAIL 6 check failures in test restore
    CHECK FAIL tag_leak cycle 6774: after the first-fault traffic: 55 tags could be taken, expected 111
    BENCH FAIL 298 check failures in test ffr

A metal fix thus needs two parts. The first builds ``pick_take`` and feeds the existing tree with it. The
estimate's model takes, from the 1,160 spares that the 2.1 ECO left:

* four spare flops for ``free_count``, one each from clusters r17c03, r19c03, r17c05 and r19c05, with D on the
  ``pick_count`` D nets. Their farthest pins lie 11.8 to 31.5 um away, and they are already on ``clk`` and in a scan
  chain.
* the compare from their QN and ``pick_count``'s QN, checked on all 81 pairs of counts: 4 ``INVx2``, a ``NOR2x1``,
  4 ``NAND2x1`` and 3 ``OAI21x1`` by the ``pick_count`` flops.
* an ``INVx2`` and a ``NAND2x1`` by the root for ``pick_take = ~(pick_hold & ~refill)``, and a ``BUFx4f`` that drives
  the tree with it.
* a second ``BUFx4f`` for the staging pins that took ``~pick_hold`` inside the tree.

That is 20 spares from 6 clusters, 17 base pins moved (the root's 8 loads other than staging, and 9 staging pins in
the tree) and 38 nets to route again. No new buffering of the 260 pins is needed, because the base's 16 repeaters
keep driving them. Rebuilding that tree from spares would take 16 repeaters from at least 6 clusters (one ``BUFx4f``
and two ``INVx2`` each), all weaker than the base's ``INVx6`` and ``BUFx8``. The ``OAI21x1`` that sends ``refill``
from the ``pick_count`` flops to the root's ``NAND2x1`` lies 84.6 um from it along the axes.

The second part adds the hold case to every tag's return term, at least one two-input gate a tag. Counted from the
nearest free ``NAND2x1`` or ``NOR2x1`` to each tag's return gate, that is 128 more spares from 36 of the 69 clusters,
60.5 um away on the median and 115.6 um at most along the axes, with at least two more nets a tag to route. This
part was counted, not wired or timed.

The first part alone already misses. Through ``refill`` the free vector ends at -47.6 ps, because the compare is
seven weak gates in a row and its result crosses 85 um of the block. Through ``pick_hold`` alone it keeps +17.7 ps.

The fix was therefore left to an RTL release. A rewire alone would lose tags, and the gates that keep them would take
128 spares far from their tags, with about 300 nets to route again. The refill path misses at SS even before those
gates.

What was not checked
--------------------

* Both models are placement estimates on 2.1's database. The real 2.2 paths come from its own layout and
  sign-off, and the router's timer reads 1.9 ps less than sign-off on the same parasitics.
* Hold at FF on the new paths, and the compare's own delay in the 2.2 model.
* The per-tag gates of the metal-only fix, which were not wired or timed.
* The rewired netlist itself. The leak comes from its RTL equivalent, which rests on the cone census above, and no
  equivalence proof of a rewired netlist was run.
* The trace runs used the simulator alone, not Verilator.
