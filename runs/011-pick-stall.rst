011 The pick stall and release 2.2's pick merge
===============================================

The free list picks up to eight tags a cycle ahead of use. The first pick stage finds the lowest available tags in
the free vector, the pick register holds them for a cycle, and staging takes as many as it has room for. While
staging stays full (``pick_hold = stage_kept[3]``) the pick register is clock-gated and keeps what it loaded last.
Releases 1.0 to 2.1 share ``rtl/prn_free_list.sv``, so all of them have the stall that this record traces: after a
burst takes all eight staged tags, staging refills only from a pick that loaded when the free vector was short, and
the next group waits a cycle although tags are free.

The trace and cause below were taken at commit 44d44ee, and commit 8e00af3 gives the same lines. The runs of the fix
are of 8e00af3 with the scripts and cases of this record (working tree), in the working build on cores 12 and 13. The
trace runs use ``make pick-trace`` (``tests/cases/pick_stall_trace.patch`` on top of the known miss's bench patch,
which 2.2's bench already holds), the synthesis runs ``make pick-refill-cells``, the timing runs on 2.1's placement
``make pick-refill-estimate``, and the check of 2.2's own placement ``make VARIANT=rev2 pick-merge-placed``.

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

``eco/pick_refill.patch`` lets the pick's own tags take part in the first stage while staging is full and R1 takes
no tag from it. In 2.2's ``prn_free_list.sv``::

     93      assign available[t] = (free[t] | (pick[t] & pick_merge)) & (8'(t) < pool_limit);
    158    assign returned[t] = pick[t] & ~landed[t] & pick_take & ~picked[t];
    176  assign pick_merge = stage_count[3] & ~(take & |take_count);
    177  assign pick_refill = pick_merge & ~pick_count[3];
    178  assign pick_take = ~pick_hold | pick_refill;
    179  assign pick_load = pick_take | ~rst_n;
    334      free <= (free & ~(picked & {NUM_PREGS{pick_take}})) | returned | retire_free | restore_free | full_free;

``pick_merge`` comes from staging's count register, R1's ``take`` and R1's destination count, not from the first
stage. While it is set, the
first stage chooses the lowest eight tags of the free vector and the pick together, and a pick of fewer than eight
tags reloads with that choice. It keeps its tags that are chosen again and gains free ones up to eight, so the pick
stays short only while the two together hold fewer than eight tags.

Each tag is still handed out once:

* With ``pick_merge`` set, ``stage_kept`` is 8, so ``pick_hold`` is set and no pick tag lands in staging.
* A full pick (``pick_count[3]``) does not reload. ``pick_take`` is low, the free vector keeps its tags and nothing
  returns, so the pick's tags in ``available`` go nowhere.
* A short pick reloads. A free tag that is chosen leaves the free vector for the pick. A pick tag that is chosen again
  stays in the pick, and it was never in the free vector. A pick tag that is not chosen again (behind eight lower
  tags, or at or above the pool limit) goes back through ``returned``. Every tag thus ends in exactly one of the two.
* Without ``pick_merge`` no pick tag is available, so ``picked`` and ``pick`` are disjoint, ``~picked`` has no
  effect, and the update is 2.1's.

With 2.2's copy (``make VARIANT=rev2 pick-trace``) the miss's run gives ``BENCH PASS``. Over the whole run
(``PICK_FROM=0 PICK_TO=1000000``) the pick reloads 32 times while staging is full, against 15 times with the first
rule below, and it grows while the free vector holds fewer tags than the pick. In 2.2's copy ``avail`` also counts
the pick's tags while they merge::

    PICK 4517 dv=1 dr=1 take=0 tc=5 sc=8 kept=8 hold=1 load=1 pc=3 pick=3 free=2 avail=5
    PICK 4518 dv=1 dr=1 take=0 tc=5 sc=8 kept=8 hold=1 load=1 pc=5 pick=5 free=2 avail=7
    PICK 4519 dv=1 dr=1 take=0 tc=4 sc=8 kept=8 hold=1 load=1 pc=7 pick=7 free=1 avail=8

The traffic is not cycle for cycle the same as in 2.1, because the bench answers the design, so this run shows that
the miss is gone and not what 2.2 does at cycle 4448.

The merge first left out every cycle in which R1 renames a group, as ``stage_count[3] & ~take``. A group without a
destination takes no tag, so staging stays full, but the pick did not reload. The bench's directed case
``burst_after_plain_groups`` (run ``test=limits``) renames 24 such groups back to back while retires free 48 tags, then
sends groups of eight destinations. With that term a group of eight waited a cycle with tags to spare::

    CHECK FAIL ready_no_stall cycle 1654: dec_ready is low with every resource to spare
    CHECK FAIL latency_3 cycle 1657: group taken in cycle 1652 is presented in cycle 1657 with nothing stalling it
    CHECK FAIL burst_after_plain_groups cycle 1660: 48 tags freed while groups without destinations are renamed back
    to back: one of the first 27 groups waited

The term is now ``~(take & |take_count)``, which still comes from registers, and the case passes. 2.1's RTL fails it
in the same way.

The first rule
~~~~~~~~~~~~~~

The first version of the fix added ``free_count``, a flop that held the first stage's count of available tags in
the free vector (up to 8), and set ``pick_refill = free_count > pick_count``. A refill replaced the pick with free
tags and returned all of its own. The review of that rule found that it leaves the pick short whenever the free
vector holds no more tags than the pick, even when the two together hold eight or more. With staging full and the
free vector empty, 7 freed tags refill the pick to 7, and 7 more freed tags are never taken (7 > 7 is false), so a
burst of groups of eight stalls its second group. A pool held by live groups (pick 5, free 3) does the same.

``tests/cases/pick_refill_first_rule.patch`` turns 2.2's copy back into that rule, and
``tests/cases/pick_short_burst.patch`` adds a short stimulus to the bench (``test=pick_short``). Staging fills with
the free vector empty, two retires free 7 tags each, and a burst of two groups of eight follows. The second group must
be presented in the cycle after the first. With the first rule (``make VARIANT=rev2 pick-trace PICK_TEST=pick_short
PICK_PATCH="tests/cases/pick_refill_first_rule.patch tests/cases/pick_short_burst.patch" PICK_FROM=517
PICK_TO=545``)::

    PICK 519 dv=0 dr=1 take=0 tc=8 sc=8 kept=8 hold=1 load=1 pc=0 pick=0 free=7 avail=7
    PICK 520 dv=0 dr=1 take=0 tc=8 sc=8 kept=8 hold=1 load=0 pc=7 pick=7 free=0 avail=0
    ...
    PICK 529 dv=0 dr=1 take=0 tc=8 sc=8 kept=8 hold=1 load=0 pc=7 pick=7 free=7 avail=7
    ...
    PICK 540 dv=0 dr=1 take=1 tc=8 sc=8 kept=0 hold=0 load=1 pc=7 pick=7 free=7 avail=7
    PICK 541 dv=0 dr=1 take=0 tc=8 sc=7 kept=7 hold=0 load=1 pc=7 pick=7 free=0 avail=0
    PICK 542 dv=0 dr=1 take=1 tc=8 sc=8 kept=0 hold=0 load=1 pc=0 pick=0 free=6 avail=6
    CHECK FAIL pick_short cycle 546: the second group of the burst is presented 2 cycles after the first, with 22 tags free
    BENCH FAIL 1 check failures in test pick_short

With 2.2's rule (the same command without the first patch) the second retire's tags merge at cycle 529, the pick
holds 8 from cycle 530, R1 takes at 540 and 541, and the run gives ``BENCH PASS``. 2.1's copy fails the same check
with an empty pick. The bench's ``ready_no_stall`` check does not fire in this case, because it counts a stall only
with eight tags to spare beyond the groups in flight, and 22 tags are free here.

With 2.2's rule the pick's clock gate opens at every edge while staging is full and the pick is short, whether or not
tags are free (cycles 501 to 529 of the 2.2 run), and the pick reloads the same tags each time.

Synthesis
~~~~~~~~~

Run refill-4 (``make pick-refill-cells``) synthesized both copies at 1000 ps. 2.1's netlist is byte-identical to run
signoff-8's. ``scripts/pick_refill_cells.tcl`` finds the new terms from the pick's clock gate: ``pick_take`` is the
input whose cone holds ``pick_count``, ``pick_refill`` the gate that takes ``pick_count[3]``, and ``pick_merge`` its
other input.

=============================================  ======================  ======================
Figure                                         2.1 (``metal_eco``)     2.2 (``rev2``)
=============================================  ======================  ======================
Cells, registers                               39,738, 4,511           39,772, 4,511
Cell area (synthesis)                          7,046.8 um²             7,056.2 um²
Slack at 1000 ps, synthesis estimate           +1 ps                   0 ps
Free list: logic in its registers' cones       13,263 cells            13,479 cells
First pick stage: logic in the cones of        2,731 cells             2,928 cells
``pick``, ``pick_count`` and ``pick_offset``
The pick's clock gate takes                    hold term (XNOR2x2),    ``pick_take`` (OR2x4),
                                               264 pins                257 pins
``pick_merge`` (AND2x6) reaches                (none)                  42 pins
Take term: pins into one free bit              254                     256
Take term: gates that read the tag's pick bit  128                     134
Of those, gates that read the free vector      0                       110
=============================================  ======================  ======================

The estimate's latest path runs from ``u_free_list.pick[1]`` QN to ``free[6]`` D in 2.2, and from ``pick[113]`` QN to
``stage[51]`` D in 2.1.

Where the new logic is a gate of its own it is small. ``pick_merge`` is an ``AND2x6`` of ``stage_count[3]`` and
``~take``, each through a repeater, where R1's ``take`` is an ``AND2x2`` 10 cells from its registers. ``pick_refill``
is an ``AND2x2`` of ``pick_merge`` and ``pick_count[3]``, and ``pick_take`` an ``OR2x4`` of it and the hold term. No
gate a tag stands for the merge in ``available``. Synthesis folds ``pick_merge`` into the first stage's counts
instead, where it reaches 41 gates (28 ``AO32x1``, 5 ``AO21x1``, 4 ``AO221x1``, 2 ``AOI21x1``, an ``OA332x1`` and an
``OA21x2``) that take the pick bits of 40 tags directly. The first stage grows by 197 cells and the free list's cones
by 216, while the netlist grows by 34 cells, so synthesis also took other choices elsewhere.

``pick_take`` reaches two pins a tag, the clear and the return term. The return term now reads ``picked``, which
alone brings the free vector to a gate that reads the tag's pick bit. The hold term still reaches 128 pins, one a
tag, because ``landed`` reads ``stage_kept[3]``.

The new paths at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The merge has no routed layout yet, so we timed the new terms on 2.1's placement as for the first rule. ``make
pick-refill-estimate`` runs two sessions, refill-5 for 2.2's terms and refill-6 for the metal-only fix below. Each
opens the routed 2.1 base of run signoff-8 in the router, read-only, with the SS libraries of all three flavours, the
``func`` constraints at 1000 ps and sign-off's SS parasitics of that database. The base, its extraction and the 2.1
ECO's log came from run signoff-8's build (``REFILL_BASE_ODB``, ``REFILL_BASE_SPEF`` and ``REFILL_TAKEN``), which the
target otherwise takes from the working build. Each session takes the worst setup paths into the free vector, the
pick's clock gate, staging and the pick register (``pick``, ``pick_count`` and ``pick_offset``), through the hold
term's root (``XOR2x2`` ``_40493_``) or by any path. With sign-off's parasitics the router reads +41.1 ps for the
whole block, where sign-off read +43.0 ps. Each model figure below is sign-off's slack plus the change that the
placement estimate sees.

The model of 2.2 follows the RTL term by term:

* ``pick_take``, an ``OR2x2`` by the root in front of the whole tree, with ``pick_refill``, an ``AND2x2``, beside it.
* ``pick_merge`` (``NOR2x1``) and ``~pick_merge`` (``OR2x4``) by the ``stage_count[3]`` flop, from its QN and from
  ``rename``, the ``AND2x4`` that drives the R2 clock gate's enable through buffers.
* a merge gate a tag by the tag's first-stage pins, an ``OA21x2`` for ``free_n & (pick_n | ~pick_merge)``. The base's
  first stage (2,633 cells) takes the free bits on 541 pins, 195 of them ``free_n`` and 346 ``free`` behind an
  inverter, which take the new gate or an ``INVx1`` after it.
* ``~pick_merge`` to the 128 gates through four ``BUFx4`` and sixteen ``BUFx2``, one for each group of about eight
  tags.

The return term's ``~picked`` is left out. The merge path into the pick register (report ``pick_register_rtl.rpt``)::

     4    6.9  102.3  382.9 ^ u_regs.throttle_gap[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...
     9   11.0   29.9  504.6 ^ _39836_/Y (AND2x4_ASAP7_75t_SL)
     4   13.7   56.2  560.9 ^ pick_merge_n_or/Y (OR2x4_ASAP7_75t_L)
     4    4.1   57.2  618.1 ^ pick_merge_buffer_0/Y (BUFx4_ASAP7_75t_L)
     8    5.4   36.7  654.8 ^ pick_merge_leaf_16/Y (BUFx2_ASAP7_75t_L)
     3    2.7   35.8  690.6 ^ pick_merge_56/Y (OA21x2_ASAP7_75t_L)
     6    5.1   31.0  721.6 v pick_merge_inverter_56/Y (INVx1_ASAP7_75t_L)
     ...
    PICK: release 2.2's merge, pick register, merge: -250.5 ps (-297.0 ps from the base, -262.3 ps placed) at u_free_list.pick[97]$_SDFF_PP0_/D

=========================================  ====================  ====================  ====================
Worst setup slack at SS                    2.1 base, sign-off    2.2 model             Metal-only, spares
                                           parasitics            (estimate)            (estimate)
=========================================  ====================  ====================  ====================
Into the free vector through the hold      +89.5 ps              +55.5 ps              -81.5 ps from
term or ``pick_take``                      (``free[93]``)        (``free[117]``)       ``pick_refill``,
                                                                                       +18.4 ps from
                                                                                       ``pick_hold``
Into the pick's clock gate                 +252.8 ps             +221.7 ps             +107.3 ps
Into staging through the hold term         +85.3 ps              (not in the model)    +103.2 ps
Into the free vector, any path             +58.2 ps              -254.3 ps             -60.0 ps
Into the pick register, any path           +46.5 ps              -250.5 ps             +46.5 ps
=========================================  ====================  ====================  ====================

``pick_take`` costs about 34 ps, as the first rule's gate did. The merge is what misses, in two parts:

* The merge gates alone, timed from the pick and free bits, cost 35 ps into the pick register and 73 ps into the free
  vector, which ends at -15.3 ps.
* ``rename`` arrives at 504.6 ps, where the base's worst path into the pick register has left the pool limit's flop
  at 327.7 ps, and the tree to 128 gates takes 150 ps more. With a flop by ``stage_count[3]`` in place of ``rename``
  the tree and the gates still leave -156.7 ps into the free vector and -138.4 ps into the pick register.

A gate a tag in front of the first stage thus does not fit 2.1's placement at 1000 ps, and that is the form a
metal-only fix would have to take. 2.2 is not built that way: synthesis folds ``pick_merge`` into the counts. Its own
first placement (run refill-7, ``make VARIANT=rev2 pick-merge-placed``, placement estimate at SS with ideal clocks)
reads::

    PICK: free vector: +40.8 ps from rst_n to u_free_list.free[110]$_SDFF_PP1_/D
    PICK: free vector, pick_merge: +75.4 ps from u_checkpoint.check_valid$_SDFF_PP0_/QN to u_free_list.free[101]$_SDFF_PP1_/D
    PICK: pick register, pick_merge: +78.2 ps from u_checkpoint.check_valid$_SDFF_PP0_/QN to u_free_list.pick_count[0]$_SDFF_PP0_/D
    PICK: free vector, pick_take: +136.0 ps from u_deps.dst_count[0]$_SDFF_PP0_/QN to u_free_list.free[2]$_SDFF_PP0_/D

These figures have ideal clocks and cannot be set against the routed base's. 2.2's real paths come from its own
layout and sign-off.

What a metal-only fix would have taken
--------------------------------------

The census comes from the same session, on the base's routed netlist. The hold term is the ``XOR2x2`` with 16
repeaters (inverters from ``INVx1`` to ``INVx6``, buffers from ``BUFx2`` to ``BUFx8``) on 17 nets, and it reaches 270
pins::

    PICK: 17 nets, 16 repeaters, 270 pins: 259 in the free vector's next state, 1 at the pick's clock gate, 10 in staging
    PICK: 128 tags, pins a tag: 125 with 2, 3 with 3; 108 pins on a gate that also takes the tag's pick bit
    PICK: beside the hold term, 128 of 128 free bits take stage_kept[2:0] and 0 take stage_kept[3]

A metal-only fix of the merge rule has three parts, counted from the 1,160 spares that the 2.1 ECO left:

* ``pick_take``, wired and timed: a ``NOR2x1`` for ``pick_merge`` by the ``stage_count`` flop, a ``NAND2x1`` for
  ``~pick_refill`` by the ``pick_count`` flops, an ``INVx2``, a ``NAND2x1`` and a ``BUFx4f`` by the root, and a second
  ``BUFx4f`` for the staging pins that took ``~pick_hold`` inside the tree. That is 6 spares from clusters r11c03,
  r13c03 and r19c03, checked on all 16 values of their inputs, with 17 base pins moved and 16 nets to route again.
* the merge in front of the first stage, counted. From the flops' QN a spare ``OAI21``, or an ``OAI22`` with both B
  pins on ``free_n``, gives ``available`` for the pins that take ``free``, and an ``INVx2`` after it serves the pins
  that take ``free_n``. That is 128 ``OAI21`` or ``OAI22`` from 66 clusters, 94.7 um from the tag's first-stage pins
  on the median and 195.6 um at most, because the block holds 69 of each and the nearest are soon taken, 75 ``INVx2``
  from 39 clusters, and 20 ``BUFx4f`` from 20 clusters for ``~pick_merge``.
* the return term, counted. The netlist's return term reads the carry of ``stage_kept[2:0]`` plus the tag's rank, and
  ``stage_kept[3]`` only through the hold pins. With staging full the carry reads 0, so a merge reload that leaves a
  pick tag out would lose it. Each tag needs the hold case and ``~picked`` added, at least one gate a tag: 128
  ``NAND2x1``, ``NOR2x1``, ``NAND3x1`` or ``NOR3x1`` from 25 clusters, 28.6 um from the tag's return gate on the
  median and 83.2 um at most.

That is 357 spares from 66 of the 69 clusters. ``tests/cases/pick_refill_rewired.patch`` writes the netlist's return
term into 2.2's copy, with the merge and ``pick_take`` in place, and the bench finds the leak (``make VARIANT=rev2
pick-trace PICK_PATCH=tests/cases/pick_refill_rewired.patch PICK_TEST=restore PICK_FROM=1 PICK_TO=0``, and
``PICK_TEST=ffr``)::

    CHECK FAIL tag_leak cycle 3675: after two flushes: 101 tags could be taken, expected 111
    BENCH FAIL 270 check failures in test restore
    CHECK FAIL tag_leak cycle 6818: after the first-fault traffic: 89 tags could be taken, expected 111
    BENCH FAIL 93 check failures in test ffr

The wired part already misses. Through ``pick_refill`` the free vector ends at -81.5 ps: ``rename`` arrives at about
500 ps, and the spare ``NAND2x1`` by the ``pick_count`` flops needs 129.9 ps to drive ``~pick_refill`` 68.5 um back to
the root. Through ``pick_hold`` it keeps +18.4 ps.

The fix was therefore left to an RTL release. The merge must sit in front of the first stage, the block's tightest
loop, where gates by their pins and a tree from a flop already leave -156.7 ps on 2.1's placement, and the spares for
it lie 95 um away on the median. The return term needs a gate a tag as well, and the model of the same change edits
679 nets.

What was not checked
--------------------

* Both models are placement estimates on 2.1's database, and the router's timer reads 1.9 ps less than sign-off on
  the same parasitics. 2.2's real paths come from its own layout and sign-off.
* The model's merge gate a tag is not what 2.2's synthesis builds. The check of 2.2's own placement has ideal clocks
  and no routing.
* The return term's ``~picked`` in the 2.2 model, and hold at FF on the new paths.
* The metal-only fix's merge gates, inverters, tree and return gates, which were counted and not wired, timed or
  checked for function. The leak comes from the rewire's RTL equivalent, and no equivalence proof of a rewired
  netlist was run.
* The power of the pick's clock gate, which opens at every edge while the pick is short and staging is full.
* The trace runs used the simulator alone, not Verilator. The short stimulus is a patch for these runs and not a
  bench run, and the twelve bench runs were not run again here.
