Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the
plan. A second review read the same two documents after RTL freeze and added R11 to R13. Release 1.1's change, the
field ``THROTTLE_GAP``, was reviewed before its patch was written by a reviewer who had no part in it and saw only the
change, the interface note and the specification; it added R14 to R20. Each reviewer hunted one kind of failure across the whole design: ordinary operation, limits with errors and mode
changes, and the budgets. Every finding came with a failing case worked step by step. The table keeps each finding, its
severity, the fix taken into the plan (or the reason for none), and the test or run that covers it. Bench runs are
named as ``signoff`` names them (``test=NAME``), and each check is named as the bench prints it when it fails.

The specification's section on the speed grade at 1.000 ns (release 2.0) was reviewed by a reviewer who had no part
in it, against a re-timing of release 1.1's routed database at 1.000 ns. The review found no serious fault and added
R21 to R30. It could not confirm the study's count of 10,132 timed endpoints, which the section no longer gives.

The specification's section on spare cells and release 2.1 was reviewed before the ECO's layout by a reviewer who had
no part in it and saw only the requirements, the section, the patched interface note and the grade's timing records.
It hunted spares that can't build the change, paths that miss from where the spares sit, spare flops off the clock or
the chains, writes of ``SNAPSHOT_FF`` under traffic, flushes and recoveries to a fault-only-first snapshot, the stall
at 128 live snapshots and each reset. Three findings were serious if a condition on the base held, which the section
did not show. None held, and each fix is a check or a statement, R31 to R38. Run signoff-8 is the closing run of
release 2.1.

The specification's section on release 2.2 was reviewed before its layout by a reviewer who had no part in it and saw
only the requirements, the section, the patched interface note and the grade's timing records. The reviewer worked the
pick, staging and the free vector cycle by cycle through staging full with no tag free, flushes, full flushes and
restores at the pick's load, a pick tag above a lowered pool limit, a parity recovery and both resets with tags in the
pick, the pool held by live groups, and the new term's timing. The review read the section's first rule, which
replaced the pick when the free vector held more tags than it. Four findings were serious, and the rule was changed to
the merge that the section now gives, R39 to R48. The bench's directed cases for them found one more case, groups
without destinations renamed back to back, which the merge now covers too (the limits run's
``burst_after_plain_groups``).

The specification's section on the compact derivative (release 3.0) was reviewed by a reviewer who had no part in it
and saw only the requirements, the section and release 2.2's layout and sign-off records. It was read after the
layout runs compact-1 to compact-3 and before the layout of record. The reviewer worked through global-route
overflow where the legs meet, the south edge's pin density and escape, the restore path, hold buffers in the macro
channels at FF, the static drop at the macros and the register port's wires, measuring each case on 2.2's routed
design. Five findings were raised as serious. Two changed the layout (the south pins, and a guard on the checkpoint
rows), and three were answered by figures of 3.0's own layout and statements in the section, R49 to R58.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An op on ``iq_*`` in cycle *m* had its ready bits formed from wakeup flops loaded at the start of *m* − 1, so
       wakeups of *m* − 1 and *m* never reached it, although the plan promised both. Reaching *m* would need a path
       from ``wk_`` to ``iq_`` pins, and 625 + 570 ps of outside budget alone exceeds the period.
     - serious
     - The renamer reflects wakeups up to *m* − 2; the issue queue applies those of *m* − 1 and *m* to the entries it
       writes in *m* (interface, Ready bits and wakeups).
     - Bench ``test=wakeup``: a wakeup at every offset from *m* − 3 to *m* + 1, plain and first-fault; check ``source_ready`` (also in every run).
   * - R2
     - Flush 1 squashes groups 40 to 45 and frees tag T, whose stamp still names group 42. T waits in staging. The
       refetch passes group 45, flush 2 goes to group 41, and T's stale stamp frees it again while staged, so two
       destinations share T.
     - serious
     - A restore clears the stamps of the tags it frees, and a full flush clears them all.
     - Bench ``test=restore``: a flush during a restore at offsets 1 to 4, and a younger flush, refetch, then an older one with a tag still staged; checks ``tag_free``, ``tag_distinct``, ``tag_leak``.
   * - R3
     - Group G snapshots free vector F, the pick then stages tags 30 and 31 from F, and G is flushed. Both tags are
       staged, neither free nor stamped, so the rule "every tag free in the snapshot is free after restore" set the
       sticky error on a normal flush.
     - serious
     - Staged and drain-held tags count as unallocated; parity errors get their own sticky bit.
     - Bench ``test=restore``: a flush with tags staged sets no error, also when a tag free in the snapshot is the last of 1, 3, 5 or 7 staged tags, and an injected ``FREE`` mismatch sets it; checks ``consistency_error``, ``register_read``.
   * - R4
     - A flipped bit turns P3's tag 21 into 23 in a snapshot. The plan set the sticky bit but still wrote the map, so
       23 could be issued twice and 21 leaked.
     - serious
     - On a parity error nothing is written, rename holds, older groups retire, and when the flushed group would be at
       the history head the committed map is restored as for a full flush. Its latency is a figure of its own.
     - Bench ``test=parity``: a flipped bit in each bank, with older groups in flight and as the oldest group; checks ``parity_error``, ``recovery_hold``, ``recovery``, ``source_tag``; ``FIGURE recovery_cycles_max``.
   * - R5
     - The ``cfg_clk`` side raises a request, the ``clk`` side acknowledges, and ``rst_n`` falls before the
       ``cfg_clk`` side has seen the acknowledge. The acknowledge dropped for less than a ``cfg_clk`` period, the read
       was served twice, and a core reset alone also dropped the pool limit and chicken bits.
     - serious
     - Configuration registers are reset only by ``cfg_rst_n``; no acknowledge rises during a core reset, and one
       already high stays high until the request falls.
     - Bench ``test=reset_core``: ``rst_n`` pulses of 1 to 20 cycles across reads and writes, a request raised during a reset, a request in the first cycle after; ``test=reset_cfg``; checks ``cfg_core_reset``, ``cfg_protocol``, ``cfg_rdata_stable``, ``reset_first_cycle``, ``cfg_reset``.
   * - R6
     - A flush frees an unissued first-fault load's FFR tag T with its wait bit set. T goes to a compare writing P1,
       whose plain wakeup is ignored, so P1 never becomes ready. The issue queue also couldn't tell which FFR sources
       wait for the partial write.
     - serious
     - Every allocation writes the wait bit, and each source on ``iq_*`` carries ``iq_src_ffr_wait``.
     - Bench ``test=ffr``: an unissued first-fault load is flushed and its tag comes back as a plain predicate write; checks ``ffr_wait``, ``source_ready``.
   * - R7
     - The oldest group G at head h is prefetched, mispredicts, and its refetch G' is written into entry h. The head
       never moved, so the prefetch still held G's words, and retiring G' freed a live tag and committed a free one.
     - serious
     - Every flush drops prefetched entries at or younger than the flushed group, and an entry is prefetched only
       after its write or takes the write on an address match.
     - Bench ``test=restore``: a mispredict in the oldest group with 128 groups in flight, and with one or two; checks ``source_tag``, ``tag_free``, ``tag_leak``.
   * - R8
     - The stage table had four rows, which read as four cycles from the input register to the output register,
       against the limit of three.
     - serious
     - Four registers (input, R1, R2, output) with the one-hot decode in the first cycle, about 300 ps of logic.
     - Every bench run: check ``latency_3`` (a group taken in cycle *a* is on ``iq_*`` in cycle *a* + 4, three register stages), ``ready_no_stall`` and ``throughput``.
   * - R9
     - At about 14,600 um² a square L has a 70 um notch edge. Two 33.6 um macros stacked with halos need 73 um, so
       four checkpoint macros fit only as a row across the leg, leaving 9 um for the west-edge logic.
     - minor
     - A bounding box taller than wide, near 128 x 152 um, gives a 76 um edge that holds two columns of two.
     - Floorplan check ``scripts/check_floorplan.tcl`` on the placed DEF (runs place-128 and signoff-2 in ``runs/``): bounding box 136.8 x 162.5 um, an 81.3 um vertical notch edge, two columns of two checkpoint macros against it.
   * - R10
     - 3% of 0.63 V is 18.9 mV, and the core's top adds its own drop above the block.
     - minor
     - The requirements share the 3% between the levels, since their drops add. Sign-off's bar is 18.9 mV (2.7% of
       0.7 V), and the integration notes leave the top 3% of 0.63 V less the block's drop: 5.7 mV in 1.x, 3.8 mV in
       2.x and 6.4 mV in 3.0.
     - Sign-off's ``ir`` check with each macro at 1.5 mW: 13.2 mV in runs signoff-1 and signoff-2, 15.07 mV in
       signoff-7 and 12.48 mV in signoff-10.
   * - R11
     - The reorder buffer flushes in cycle *f*. At the edge that samples it, younger group X moves from R2 to the output
       register and is on ``iq_*`` in *f* + 1. An issue queue that cleared itself in *f* takes X as new work, and X's
       wakeup later marks the next owner of its tag ready too early. The plan named neither the last cycle of squashed
       groups on the ports nor who returns their credits.
     - serious
     - None needed in the RTL. The interface already squashed groups on ``iq_*`` in *f* and *f* + 1 and groups taken
       from decode in *f* or earlier; it now says so in one list. The issue queue drops the former and returns their
       credits, and groups killed inside the block spend none.
     - Bench ``test=overlap``: flushes and full flushes under traffic with a group in every stage (11 of 14 met a
       group presented in *f* + 1), then exactly ``IQ_CREDITS`` groups out with no credit returned; checks
       ``group_match``, ``credits``, ``credit_restore``. A copy of the RTL that spends a credit on a group squashed in
       R2 fails ``credit_restore``.
   * - R12
     - A flush to group 20 fails parity, so rename holds until 20 would be the oldest. A branch in group 15 then
       mispredicts. If the hold stays, the history head stops at 15 and the block hangs. If rename resumes with the
       recovery pending, the refetched group 20 reaches the head and the committed map overwrites live mappings. A
       full flush one cycle after a flush can likewise be overwritten by the flush's restore.
     - serious
     - None needed in the RTL, where every flush and full flush clears the restore sequence and the recovery flag.
       The interface had left a flush during a parity recovery out, and the reference model took it as illegal
       stimulus. Both now state that it drops the recovery, and that a flush in *f* + 1 or *f* + 2 drops the restore
       before its parity check.
     - Bench ``test=overlap``: an older flush 1, 2, 3, 4, 5, 8 and 20 cycles after a flush whose snapshot fails
       parity, a second failing snapshot during the recovery, full flushes 1 to 5 cycles after a failing flush and 1
       to 4 cycles after a good one; checks ``source_tag``, ``tag_free``, ``tag_leak``, ``register_read``,
       ``ready_no_stall``. A copy of the RTL whose recovery ignores a later flush fails ``ready_no_stall``; one whose
       restore ignores a full flush fails ``source_tag``.
   * - R13
     - Rename runs with a pool limit of 63, and ``cfg_rst_n`` alone returns the register to 128. If the free list read
       a ``cfg_clk`` register, its flops could sample different or metastable limits in one cycle and lose a tag. If
       it read a copy loaded only by the handshake, it would go on using 63.
     - serious
     - None needed. The registers live in the ``clk`` domain and ``cfg_rst_n`` reaches them through a two-flop
       synchronizer, so a configuration reset changes every field at one ``clk`` edge, as a write does. The crossing
       is checked by sign-off's crossing analysis (run signoff-2).
     - Bench ``test=reset_cfg``: configuration resets under traffic, the last from a pool limit of 63, then every tag
       below 128 is taken once; checks ``register_read``, ``pool_limit``, ``tag_leak``.
   * - R14
     - The specification let ``quiet`` count "the cycles without a rename" from the cycle after R2 loads. Read so,
       *G* = 1 lets the next rename through two edges after the last, and the spacings come out 2, 2, 3 and 4 for
       *G* = 0 to 3 instead of 2 to 5.
     - serious
     - The specification now defines the count by edges: a rename clears it, and it goes up at every edge at which R2
       is empty and does not load, so ``quiet`` = *k* − 2 in cycle *e* + *k*. The RTL counts so.
     - Bench ``test=workload``: a window of 600 cycles for each gap, 8 ops every *G* + 2 cycles exactly (FIGURE
       ``throttle_gap0_ops_per_cycle`` to ``throttle_gap3_ops_per_cycle``); checks ``throttle``, ``throttle_exact``.
       A copy of the RTL whose gap is one cycle short fails ``test=regs`` and ``test=workload``.
   * - R15
     - The note said held groups wait in the input stage and gave no depth, while the specification holds one in R1.
       After a core reset with *G* = 3 the design takes groups in *z* + 1 to *z* + 4, then every five cycles; a model
       built from the note drops ``dec_ready`` a cycle early. The row on a retire with all 128 snapshot slots live
       gave ``dec_ready`` two cycles ahead, which is four under ``THROTTLE``.
     - serious
     - The note states the depth (one group in the rename stage, two in the input stage) and the ``dec_ready`` rule
       under ``THROTTLE``, and the slot row says when the waiting group leaves the input stage. The specification's
       claim that a group in R1 never holds is limited to resources.
     - Bench ``test=workload`` and ``test=reset_core``: ``dec_ready`` and ``iq_valid`` predicted in every cycle of the
       throttled windows and from the first cycle after a core reset for each gap; check ``throttle_ready``. Bench
       ``test=limits``: the full 128-slot window under ``THROTTLE`` with *G* = 3, predicted in every cycle.
   * - R16
     - The note counted the spacing from the last group that left the input stage, which includes a group squashed
       in R1 before its rename. After a flush with *G* = 3 that would push the first group to *f* + 9 where the
       note's own flush row allowed *f* + 7, and across a core reset it would break the spacing the note promised.
     - serious
     - The spacing counts from the last group presented, or from a group that a flush squashed after its rename, as
       the specification does. The flush row gives the exact cycle, max(*f* + 3 + *L*, *p* + *G* + 2, *a* + 4).
     - Bench ``test=workload``: 28 flushes and full flushes at every phase of the spacing, each first group checked
       against the formula (check ``throttle_flush``), and ``throttle_flush_take`` on the cycle it is taken.
   * - R17
     - The windows in which a configuration reset or a ``CONTROL`` write crosses were not given in cycles. A group
       presented two cycles after the fields clear still follows the old spacing.
     - minor
     - The note gives six ``clk`` cycles after the ``cfg_clk`` edge that samples ``cfg_rst_n`` low, and "either value
       may apply" in place of "the order is free".
     - Bench ``test=reset_cfg``: 12 resets under ``THROTTLE`` with a nonzero gap, spacing checked outside the window;
       ``test=regs`` and the random runs: ``CONTROL`` writes under traffic.
   * - R18
     - The ``rst_n`` row said "cleared" while the specification sets ``quiet`` to 3, and a count of 0 would hold the
       first group after the reset.
     - minor
     - The row says the first group after the reset is not held, and the specification names the reset as the
       count's only other writer.
     - Not covered at the ports. The count's reset value cannot be seen there, since the count saturates before
       the first group after a reset reaches the rename stage, and a copy of the RTL whose count resets to 0
       passes the bench. Bench ``test=reset_core`` (check ``reset_unheld``) covers only the note's row: the group
       offered in *z* + 1 is taken then and presented in *z* + 5 for each gap, over eight resets in mid-traffic
       under ``THROTTLE``.
   * - R19
     - The flush row gave a bound that goes negative (*G* = 0, *L* = 4) and the Flush section's *f* + 3 + *L* rule did
       not mention ``THROTTLE``.
     - minor
     - Fixed with R16; the Flush section points to the Throttle section.
     - As R16.
   * - R20
     - Software cannot tell release 1.1 from 1.0, and a 1.0 driver that writes ones to the ignored bits now sets
       *G* = 3.
     - minor
     - The note says to write bits [4:3] as 0 unless a gap is wanted, and that a driver tells the releases apart by
       writing the field and reading it back. No release field was added, to keep the change small.
     - Bench ``test=regs``: all ones written to ``CONTROL`` read back as 0x1F and space groups five cycles apart
       (check ``throttle_all_ones``).
   * - R21
     - The speed grade gave the restore path 68.1 ps to spare at 1.000 ns, which holds only for its first stage
       (macros to ``bank_bad[2]``). At 1.1's placement ``flush_valid_port`` reaches ``u_free_list.free[105]``
       through the rename gate with -33.1 ps (5 endpoints), and ``u_checkpoint.check_valid`` with -11.4 ps (3).
     - minor
     - A flush and restore control row in the family table, and the restore's data paths listed stage by stage
       with their slacks at 1.000 ns.
     - Sign-off of run signoff-7: setup at SS +29.4 ps.
   * - R22
     - ``r2_valid`` through the ECO's ``eco_rename_free`` into the rename gate misses by 73.7 ps at 24 endpoints
       (+69.3 ps at 1.143 ns), so about -33 ps remain without the ECO's AND2, not -21.8 ps. The +121.2 ps quoted for
       this path was credited to release 1.0 under run signoff-6 and cannot be checked from 1.0's records.
     - minor
     - The section quotes 1.1's +69.3 ps from run signoff-6 and the remaining miss of about 33 ps. In 2.0 synthesis
       builds the gate with ``THROTTLE_GAP`` in it.
     - Sign-off of run signoff-7: setup at SS +29.4 ps.
   * - R23
     - The family table left out eight failing sources, among them ``r2_valid`` (24 endpoints, -73.7 ps) and
       ``u_history.head`` into ``group_count[7]`` (3 endpoints, -45.2 ps, worse than the history-read row's
       -33.6 ps). The total of 246 endpoints was right.
     - minor
     - The table lists families by source, with a row for each missing one.
     - Sign-off of run signoff-7: setup at SS +29.4 ps.
   * - R24
     - Of the 327 endpoints below 143 ps in run signoff-6, 107 have their worst path from ``rst_n``, not 81. The 81
       pass at 1.000 ns and the other 26 fail through other paths. ``u_free_list.free[68]`` fails on ``rst_n``
       itself (-0.28 ps).
     - minor
     - The counts are corrected, and the total of 246 failing endpoints stands.
     - Sign-off of run signoff-7: setup at SS +29.4 ps.
   * - R25
     - The plan raised the placement density at the elbow, where it put every failing family. In 1.1's layout only
       the map lies there. The scoreboard sits at the east end of the south leg, the free vector and pick logic in
       the north half of the west leg, and the wakeup family along the south leg.
     - minor
     - The section names the region of each family. The grade keeps release 1.0's density and macro and pin
       positions.
     - Sign-off of run signoff-7: setup at SS +29.4 ps at release 1.0's placement density.
   * - R26
     - The plan let the starting utilization rise to 56% on the fixed outline, which relaxes the 46% target with no
       need, since Vt swaps cost no area (the R, L and SL cells have the same sizes).
     - minor
     - The 46% target of the floorplan check is kept.
     - Floorplan check, run signoff-7: 45.8% at the floorplan, 47.6% after global placement.
   * - R27
     - Hold at FF stayed positive in the study (+3.4 ps, worst ``iq_src_ready[9]`` to ``iq_src_tag[10]/SI``, a bare
       scan hop) only because few registers were SLVT. All registers at SLVT give -2.15 ps (15 violations), and all
       data cells at SLVT -6.74 ps (56).
     - minor
     - Hold is repaired after every Vt change. The flow repairs it after the clock tree and again after the last
       setup repair, on global-route parasitics.
     - Sign-off of run signoff-7: hold at FF +14.2 ps.
   * - R28
     - The clock budget table understated macro paths and did not mark macro figures as estimates. With the 10%
       derate (clock to output 239.8 ps) and late macro clock pins (267 to 273 ps), the checkpoint macros' path to
       ``bank_bad[2]`` loses 41.4 ps to the clock where the table allows 14 ps, and the macros' write-data pins need
       50 ps of setup.
     - minor
     - The section gives these figures and marks every figure on a macro path as an estimate.
     - Sign-off of run signoff-7: setup at SS +29.4 ps, on a path from a history macro (estimate).
   * - R29
     - The port paths were said to lose 64 to 86 ps. The loss is 65 ps (``wk_*``) to 86 ps (``rob_*``), and 64 ps is
       the cut in the ``dec_*`` budget.
     - minor
     - Corrected to 65 to 86 ps.
     - Sign-off of run signoff-7: every port within its budget at 1.000 ns.
   * - R30
     - The IR estimate for 1.000 ns (15.1 mV, 2.15%) scaled 1.1's drop on an unchanged layout, while the grade is
       placed and repaired afresh.
     - minor
     - Static IR is measured on the 2.0 layout, 15.07 mV or 2.15% of 0.7 V. The figure remains an estimate only
       because it rests on the macros' typical-only view and the specification's macro power.
     - Sign-off ``ir`` check, run signoff-7: 15.07 mV, 2.15%.
   * - R31
     - The section named two of the places that take ``SNAPSHOT_ALL``, while the grade's records show five loads. If a
       third were a look-ahead of the slot count, a first-fault group could pass the slot check at 127 live
       snapshots, a branch group after it too, and a 129th snapshot would overwrite a live slot.
     - serious if the condition held
     - In the base, ``SNAPSHOT_ALL`` reaches its own next state, the CONTROL read mux, a scan link, the slot check
       and R1's mux, and nothing else. The ECO script classifies every load and stops on any other. The section
       lists the five.
     - ECO stage of run signoff-8 (``ECO: slot check _40435_, R1 mux _71248_``); sign-off ``equiv`` of the ECO
       netlist against the patched RTL; bench ``test=limits`` with first-fault groups filling slots.
   * - R32
     - The ECO ORs the eight ``head_first_fault`` flags. If they were stored unqualified, a group with
       ``dec_op_valid`` 0x01 and ``dec_first_fault`` 0x02 would take a snapshot that the note forbids.
     - serious if the condition held
     - The decode stage stores each flag qualified by ``dec_dst_ffr``, ``dec_dst_valid`` and ``dec_op_valid``, so
       the OR is the group's fault-only-first flag. The section says so.
     - Sign-off ``equiv`` of run signoff-8; bench ``test=ffr`` (decode qualification of the flag).
   * - R33
     - The section gave no function for ``SNAPSHOT_FF``'s next state. If the reset reached it a cycle after the
       forced load of the other fields, a configuration reset would leave it at 1 while the rest of ``CONTROL``
       clears.
     - serious if the condition held
     - Its next state is *load* · ``config_rst_n`` · ``wdata[5]`` + *keep* · ``SNAPSHOT_FF``, with *load* a
       CONTROL write or the configuration reset, as for every CONTROL bit. The ECO script checks each term's source
       and polarity. A configuration reset clears it at the same edge as the other fields.
     - Bench ``test=reset_cfg`` (CONTROL[5] after each configuration reset); known outputs after reset on the ECO
       netlist; sign-off ``equiv``, run signoff-8.
   * - R34
     - The note said that ``SNAPSHOT_ALL`` and ``SNAPSHOT_FF`` govern every group taken after ``cfg_ack`` rises, while
       a group takes the bits as it leaves the input stage. A group taken before the write and held there by the
       credits takes the new value.
     - minor
     - The note says that a group still waiting in the input stage when the write takes effect may see either
       value, as groups do while the write crosses.
     - Bench ``test=ffr`` and ``test=regs``: SNAPSHOT_FF written under traffic, the first group with the new value.
   * - R35
     - Hold was quoted at SS only, and the paths into the new register, the read-back and ``SNAPSHOT_ALL`` after the
       change had no figure. The estimate was compared with release 2.0's sign-off.
     - minor
     - The section gives setup at SS and hold at FF for each new path on the 2.1 base's placement, and names four
       gates in the first-fault OR.
     - Sign-off of run signoff-8 at every corner and mode.
   * - R36
     - The cost figures mixed bases (the core area against a placed utilization) and the pattern's reach was a grid
       figure, while seven grid points fall on macros.
     - minor
     - The section gives the share of the base's placed cells and cell area, the leakage, and the measured largest
       distance to a cluster in each region.
     - Spares report of run signoff-8.
   * - R37
     - No spare flop is on ``cfg_clk``, so a later fix that needs a ``cfg_clk`` register can't be built in metal.
     - minor
     - Stated in the section as a limit of the base.
     - None; a limit of the mix.
   * - R38
     - The ties, ``dont_touch`` and open outputs were stated without the tie's fanout, and "every output is left
       open" contradicted the spare flops' scan links.
     - minor
     - The section gives 39 inputs on each ``TIELOx1`` and says that the gates' outputs stay open, while each
       flop's QN is a link of its chain.
     - Sign-off ``electrical`` and the spares report, run signoff-8.
   * - R39
     - Staging full, the free vector empty, 7 tags freed and refilled into the pick, then 7 more freed. The first
       rule replaced the pick from the free vector alone, and 7 > 7 never fired, so the pick stayed at 7 with 14 tags
       free, and a burst of groups of eight stalled its second group.
     - serious
     - The merge: while staging is full and R1 takes no tag, the pick's own tags join the first stage's choice, and
       a short pick reloads with the lowest eight of the two together. It fills once they hold eight.
     - Bench ``test=limits``, ``burst_two_frees`` and ``staging_refill``; the record's short stimulus against the
       first rule.
   * - R40
     - The pool held by live groups, staging at 3, then 8 and 5 tags freed on successive edges: the first rule left
       pick 5 and free vector 3, and a burst's second group waited with 16 tags free.
     - serious
     - As R39.
     - Bench ``test=limits``, ``burst_pool_exhausted``.
   * - R41
     - A flush, a full flush or a recovery entered with a short pick: the restore frees its tags at one edge, the
       first group takes the staged tags, and the second group can wait a cycle.
     - serious as raised
     - With the merge the pick reloads while R1 holds for the restore, so the wait is left only where the restore's
       own tags are not yet usable. The interface note states from which cycle a freed tag is to spare, and no
       promise covers the earlier cycles.
     - Bench ``test=limits``, ``burst_after_restore`` (flush, full flush, recovery; 2.1 fails 4 of 6).
   * - R42
     - The interface note gave no cycle from which a freed tag counts as to spare, so the bench could not judge the
       promise after a retire or a flush.
     - minor
     - Rename gives them: a retire in cycle *r* from *r* + 6, a flush from *f* + *L* + 5, a full flush from *f* + 6
       and a recovery ending in cycle *p* from *p* + 2, by the cycle in which the group is presented.
     - Bench ``test=limits``, ``tag_spare_latency`` (23 points; 2.1 fails 10).
   * - R43
     - A refill in the restore window would lose or duplicate tags if the restore overwrote the free vector, and the
       consistency check could see a returned tag nowhere.
     - minor; serious if the condition held
     - It does not hold: the free vector's next state is an OR of its kept tags, the returns and the freed tags at
       every edge, which the section now states, and the check counts the pick as staged.
     - Bench ``test=restore`` and ``test=overlap``, with ``tag_leak`` and the consistency bit in every run.
   * - R44
     - A lower pool limit written near a burst: the first rule's refill under the new limit shrank a pick below what
       its tags allowed, and a group waited, against "groups are not stalled by the write itself".
     - serious, narrow
     - With the merge the pick keeps its tags below the limit and drops only those at or above it, which the note's
       16 destinations already allow.
     - Bench ``test=limits``, ``burst_limit_write`` and ``limit_write_allowance`` at eight offsets; fault
       ``pick_limit_ignored`` in ``prn_rev2.toml``.
   * - R45
     - The section said that each reset clears the pick, staging and the free vector, while the interface note keeps
       rename going across a configuration reset.
     - serious if built as written
     - Only ``rst_n`` clears the free list, and ``cfg_rst_n`` reaches only the register port; the section and the
       note say so.
     - Bench ``test=reset_cfg`` with ``tag_leak``; known outputs after reset on 2.2's netlist.
   * - R46
     - The budget had no required time for the compare, missed the pool limit's paths into the free vector and the
       pick, which share the new term's cones, and counted a new start point as none.
     - minor
     - The section's table gives the pool limit's, the merge's, ``pick_take``'s and the clock gate's paths, each
       with the 2.1 figure and a target at placement.
     - Sign-off of 2.2 at every corner and mode, closing run.
   * - R47
     - Hold in 2.x is set by bare scan hops, and 2.2 stitches every chain anew.
     - minor
     - Hold at FF is judged on 2.2's own sign-off, and the scan measure counts the hold buffers on scan links
       against the 2.1 base.
     - Sign-off hold at FF; ``make scan-measure``; scan shift through every chain, closing run.
   * - R48
     - The note's refill condition ("more tags free than it holds") differed from the section's, the note claimed
       the fix also after staging filled with no tag free, the section cited records by file name, and the core's
       top was said to change only the revision.
     - minor
     - The note and the section give the merge in the same words, the section names the record by its title, and
       the section and the integration notes say that the top times the block against 2.2's own views.
     - Review of the documents.
   * - R49
     - The section measured congestion in a band of the west leg, while the busiest place in 2.2 was a cut under the
       history row. There the wires between the map and the scoreboard cross 44.3 um of leg (37.8 um in 3.0), with
       M4 at 44.7% and M6 at 44.3% in 2.2. Scaled to 3.0, M4 and M6 would reach about 68% and 71% against the
       router's 75%, and probe compact-1's four edges over capacity lay there.
     - serious
     - The section adds the cut, measured on 3.0's routed layout. The history macros block M1 to M4 only, so M6
       also crosses over the row, where it carries 108 to 206 wires of about 456 tracks. Under the row the
       crossing wires take up to 65% of the M4 and M6 tracks and 42% of M2. No density screen or blockage is set.
     - Global route and detailed route of runs compact-5 and compact-6 (record 014): two edges over the adjusted
       capacity by one track under history bank 1 in compact-5, and two at x 82 and 87 um just above the south pins
       in compact-6, all with free tracks, and no router violation; the closing run's ``routing`` check.
   * - R50
     - The south pins were scaled by the widths, which closed the gaps between release 1.0's groups: 378 of 448 steps
       at the two-track minimum, the longest group 97 pins against 62, and the 368 issue-queue pins in 44.3 um
       against 50.7 um, right under the spot where 2.2's global route was tightest.
     - serious
     - The south edge keeps release 1.0's steps and moves west as a row by 9.168 um (``flow/pins_compact.tcl``), so
       the escape into the output registers is as dense as in 2.2.
     - Global route of run compact-4 (scaled pins: five edges over capacity above the issue-queue pins) against
       compact-5 (none) and compact-6 (two, by one track, with free tracks); the abstract check's test top.
   * - R51
     - The restore path cited a release 1.1 figure.
     - minor
     - The section cites each stage's slack in a re-timing of 2.2 (+572, +626, +535 and +787 ps at SS).
     - Sign-off ``slack`` of 3.0 at every corner; the bench's worst restore, 3 cycles against the bound of four.
   * - R52
     - The channel table gave 2.2's rule and not its layout: history bank 1's channel was 3.30 um, the 82 inputs
       count the clock pins, and the hold buffers after global route were left out.
     - minor
     - The section gives the channels as laid out, the total of 2,336 hold buffers in 2.2 and the fullest channel
       (checkpoint bank 0, 24.1 um² of 117.9 um²), which the same load would fill to 22% at 3.29 um.
     - Floorplan check (pin channel of each macro, no cell in a halo); sign-off hold at FF.
   * - R53
     - The grid estimate assumed that the same straps cross each macro. In 2.2 the worst drops sat at macros with
       no strap of the net over them (checkpoint banks 2 and 3 had no VSS strap on M7 or M9), and the 3.0 macros move
       by about 8.8 um against a 10.8 um strap pitch, so the macro part of the drop could not be carried over. The
       section also left out that sign-off runs ``ir`` at 0.7 V with the macros' full-rate power.
     - serious
     - The section gives the straps over each macro on 3.0's layout (``make macro-straps``: every macro has an
       upright M7 or M9 strap of each net) and sign-off's drop, with its basis, against 3% of 0.63 V. The grid is
       kept.
     - Sign-off ``ir`` of 3.0 (closing run); ``make macro-straps`` on the routed DEF.
   * - R54
     - The register port's wires to the north edge.
     - none
     - The case holds: short pin nets, more than 4.8 ns of setup at ``cfg_clk``, and 2.04 um left between the upper
       checkpoint row and the core's top edge, against 0.42 um in 2.2. The section gives these figures.
     - Sign-off ``slack`` and ``electrical``; the floorplan check's pin edges.
   * - R55
     - The section put the lower checkpoint row on the first grid point above the notch's corner, which at 276 rows
       is 75.60 um and leaves a gap of 3.12 um, short of the 4.32 um of the flush pins. The flow counts from the
       core's corner, 1.08 um lower, and only this outline tells the two apart.
     - serious
     - The section states the rule against the core's corner, and ``flow/pins_compact.tcl`` stops the floorplan when
       the gap is shorter than 17 flush pitches (4.90 um).
     - The guard stopped the floorplan at 2.2's aspect (1134 x 269, gap 3.12 um); every 3.0 run has 5.28 um.
   * - R56
     - The requirements set a starting utilization of 46%, and the section takes 58.1%.
     - serious as raised
     - The 46% belongs to the line's outline, fixed at RTL freeze. The derivative's die goal of 17,800 um² cannot be
       met at 46%, and the section says that the goal sets 58.1%. The floorplan check holds 3.0 to 58% at the start
       and 58 to 68% placed, and the README lists the difference.
     - Floorplan check of release 3.0 (CI and the closing run).
   * - R57
     - The setup estimate scales one path with 13.9 ps of wire, while the paths into the macros carry more.
     - minor
     - The section takes the runs' own setup as the evidence and keeps the estimate as a check on the outline.
     - Sign-off ``slack`` of 3.0.
   * - R58
     - The section's tables left out the one run of the real flow, compact-3.
     - minor
     - The tables give compact-3 and the layout of record, compact-6.
     - Review of the documents.
