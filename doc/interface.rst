Libourne-PRN interface
======================

The block renames the predicate registers P0 to P15 and the first-fault register (FFR) of one core onto a pool of
``NUM_PREGS`` physical predicates (128 as built, 96 to 128 legal). It takes a group of eight decoded ops per cycle from
decode, gives every predicate source its physical tag and ready bit, gives every destination a new tag, and presents the
group to the issue queues. This note states what is seen at the ports and registers, and is the reference for the
testbench and its model.

Conventions
-----------

Cycle *c* ends at rising edge *c* of ``clk``. A signal "in cycle *c*" is the value sampled at edge *c*. Every input
goes straight into a register and every output leaves a register, so no output depends on an input of the same cycle.
Ops of a group are numbered 0 to 7, op 0 the oldest. Architectural register numbers are 0 to 15 for P0 to P15 and 16
for FFR. Tags are 7 bits at every pool size. Fields marked undefined may hold any value and are never checked.

Parameters
----------

=============  =======  ==============================================================
Name           Value    Meaning
=============  =======  ==============================================================
NUM_PREGS      128      physical predicates, 96 to 128
IQ_CREDITS     16       groups on ``iq_*`` that the issue queue can hold unreturned
=============  =======  ==============================================================

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ================================================================
Port           Dir  Width  Description
=============  ===  =====  ================================================================
clk            in   1      core clock, 1.143 ns
rst_n          in   1      core reset, active low, synchronous to ``clk``
cfg_clk        in   1      configuration clock, 10 ns, asynchronous to ``clk``
cfg_rst_n      in   1      configuration reset, active low, synchronous to ``cfg_clk``
scan_en        in   1      scan shift enable, also the clock gates' test enable; 0 in use
scan_in        in   8      scan chain inputs; chains 0 to 6 hold ``clk`` flops, chain 7 ``cfg_clk`` flops
scan_out       out  8      scan chain outputs; 0 until the chains are stitched
=============  ===  =====  ================================================================

Decode (``dec_``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Source slot *k* = 4 *i* + *j* belongs to op *i*. Slot *j* = 0 is the governing predicate, 1 and 2 are the operands and
3 is FFR. Slots 0 to 2 name a P register in ``dec_src_arch``. Slot 3 always reads FFR.

================  ===  =====  ======================================================================
Port              Dir  Width  Description
================  ===  =====  ======================================================================
dec_valid         in   1      a group is presented
dec_ready         out  1      the block takes the group; a transfer is ``dec_valid`` and ``dec_ready``
dec_op_valid      in   8      op *i* is present; a group holds at least one op
dec_src_valid     in   32     source slot *k* is read
dec_src_arch      in   96     P number of slot *j* < 3 of op *i* at bits [12 *i* + 4 *j* +: 4]
dec_dst_valid     in   8      op *i* writes a predicate or FFR
dec_dst_ffr       in   8      the destination of op *i* is FFR
dec_dst_arch      in   32     P number of the destination of op *i* at bits [4 *i* +: 4], when not FFR
dec_first_fault   in   8      op *i* is a fault-only-first load; its FFR destination waits for the partial FFR write
dec_branch        in   8      op *i* is a branch; the group takes a snapshot
================  ===  =====  ======================================================================

The block takes a group as it is offered in the cycle of the transfer. Decode may change or withdraw a group that has
not been taken.

Fields of an op whose ``dec_op_valid`` bit is 0 are ignored. ``dec_first_fault`` counts only with ``dec_dst_valid``
and ``dec_dst_ffr`` both set.

Issue queues (``iq_``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ================================================================
Port                Dir  Width  Description
==================  ===  =====  ================================================================
iq_valid            out  1      a renamed group is presented; no ready signal, credits govern
iq_op_valid         out  8      copy of ``dec_op_valid``
iq_src_tag          out  224    tag of slot *k* at bits [7 *k* +: 7]
iq_src_ready        out  32     the source is ready (rules below)
iq_src_ffr_wait     out  32     the source's producer is a fault-only-first load's FFR write
iq_dst_valid        out  8      op *i* has a destination
iq_dst_tag          out  56     new tag of op *i* at bits [7 *i* +: 7]
iq_group            out  7      the group's number, its place in the history buffer
iq_ckpt_valid       out  1      the group took a snapshot
iq_ckpt             out  7      the snapshot's slot
iq_credit_return    in   1      the issue queue frees one group's space
==================  ===  =====  ================================================================

When ``iq_valid`` is 0 every ``iq_`` valid bit is 0. The tag, ready and wait fields of a source that decode did not
mark valid, the fields of an absent op, a destination tag whose valid bit is 0, and ``iq_ckpt`` when
``iq_ckpt_valid`` is 0 are undefined. The issue queue knows from its own copy of the op which sources it reads.

Wakeups (``wk_``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
wk_valid      in   8      wakeup port *p* carries a tag
wk_tag        in   56     tag of port *p* at bits [7 *p* +: 7]
wk_ffr        in   8      the wakeup is the partial FFR write of a fault-only-first load
============  ===  =====  ================================================================

Reorder buffer (``rob_``, inner edges of the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================================
rob_retire_valid   in   1      the oldest group in flight retires
rob_retire_mask    in   8      ops of that group that commit, a prefix; all ones unless ``rob_flush_all``
rob_flush_valid    in   1      flush to a snapshot
rob_flush_ckpt     in   7      the snapshot's slot, as given on ``iq_ckpt``
rob_flush_group    in   7      the group that took it, as given on ``iq_group``
rob_flush_all      in   1      full flush to the committed state
=================  ===  =====  ================================================================

Retire enters on the horizontal inner edge and flush on the vertical inner edge.

Register port (``cfg_``, north edge, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
cfg_req       in   1      request, four-phase
cfg_write     in   1      the request writes
cfg_addr      in   3      register number
cfg_wdata     in   32     write data
cfg_ack       out  1      acknowledge, four-phase
cfg_rdata     out  32     read data, valid while ``cfg_ack`` is high after a read
============  ===  =====  ================================================================

Normal operation
----------------

Rename
~~~~~~

A group taken in cycle *a* is loaded into the input register at edge *a* and into the output register at edge
*a* + 3, so it is presented on ``iq_*`` in cycle *a* + 4 when nothing stalls it. With tags, history slots,
snapshot slots and credits to spare and no restore under way, ``dec_ready`` stays high, and groups can be taken and
presented every cycle, dependent ones included.

* A source takes the new tag of the nearest earlier op in its own group that writes the same register. Otherwise it
  takes the tag that the register maps to after every older group.
* Every op with a destination takes a tag that no other group in flight, no committed register and no other op of the
  group holds. Tags at or above the pool limit are not taken (see `Pool limit`_).
* Every group takes the next group number, one more than the last modulo 128.
* A group with ``dec_branch`` set on any present op takes a snapshot in the next slot, one more than the last modulo 128.
  A group squashed before it reaches ``iq_*`` gives its slot back, and a flush to slot *c* makes *c* the next slot,
  also when its restore fails parity or is dropped.
  Chicken bit ``SNAPSHOT_ALL`` makes every group take one.

Ready bits and wakeups
~~~~~~~~~~~~~~~~~~~~~~

A wakeup on port *p* in cycle *w* is effective for tag *T* when ``wk_valid[p]`` is set, ``wk_tag`` is *T*, and either
``wk_ffr[p]`` is set or *T* was not allocated to a fault-only-first load's FFR destination. A plain wakeup of such a tag
is ignored.

For a group on ``iq_*`` in cycle *m*, a source that takes its tag *T* from the map is ready when an effective wakeup of
*T* came in a cycle *w* with *A* < *w* ≤ *m* − 2, where *A* is the cycle in which *T* last appeared on ``iq_dst_tag``.
Tags 0 to 16, which the map holds after reset, count as woken at reset. The issue queue applies wakeups of cycles
*m* − 1 and *m* to the entries that it writes in cycle *m*. A source that takes its tag from an earlier op of its own
group is never ready.

``iq_src_ffr_wait`` is set when the producer is a fault-only-first load's FFR destination, in the group or earlier.

The pipes wake a tag only while it is allocated: after the cycle in which it appears on ``iq_dst_tag`` and before it
is freed, apart from the drain of squashed tags below.

Credits
~~~~~~~

The block starts with ``IQ_CREDITS`` credits, spends one for every group that it presents on ``iq_*``, and regains one
for every cycle with ``iq_credit_return`` set. A credit returned in cycle *c* can be spent by a group presented from
cycle *c* + 5. The issue queue returns one credit for every group that it receives, whether it keeps the group or drops
it after a flush. A group that is squashed before it reaches ``iq_*`` spends no credit.

Throttle
~~~~~~~~

While ``THROTTLE`` is set, two groups on ``iq_*`` are at least *G* + 2 cycles apart, where *G* is ``THROTTLE_GAP``.
A group presented in cycle *m* has no other group presented in cycles *m* − *G* − 1 to *m* − 1. With a group offered
by decode in every cycle and nothing else stalling, a group is presented exactly every *G* + 2 cycles, which is 8 /
(*G* + 2) ops a cycle. With ``THROTTLE`` clear, ``THROTTLE_GAP`` has no effect.

A held group waits in the rename stage, and up to two more wait in the input stage. As at any time, ``dec_ready`` is
low in cycle *c* + 1 exactly when two groups wait in the input stage after edge *c*. A group offered in every cycle
after an idle spell is therefore taken in four cycles in a row, and then once every *G* + 2 cycles.

The spacing counts from the last group presented on ``iq_*``, and also from a group that a flush in cycle *f*
squashed after its rename, which would have been presented in cycle *f* + 2. Call the cycle of that last group *p*.
A group dropped before its rename does not count. What each event does to the spacing:

==================================  ================================================================================
Event                               Effect on the spacing
==================================  ================================================================================
Flush, full flush                   None. The first group taken after the flush, in cycle *a*, is presented in
                                    cycle max(*f* + 3 + *L*, *p* + *G* + 2, *a* + 4) when nothing else stalls.
                                    ``dec_ready`` in cycle *f* + 1 still shows the input stage before the flush, so
                                    where the throttle had filled it, *a* is *f* + 2 at the earliest.
Parity recovery                     None. No group is presented while it lasts.
``rst_n`` alone                     No hold after it. The first group after the reset is not held by the spacing,
                                    and the spacing still holds across the reset, since that group reaches ``iq_*``
                                    at least six cycles after the last one before it.
``cfg_rst_n`` alone                 ``THROTTLE`` and ``THROTTLE_GAP`` return to 0 at one ``clk`` edge with the rest of
                                    ``CONTROL``. A group presented within six ``clk`` cycles of the ``cfg_clk`` edge
                                    that samples ``cfg_rst_n`` low may be spaced by the old or the new values. Every
                                    later group is spaced by the new values, measured from the group before it.
``CONTROL`` write                   Every group presented after ``cfg_ack`` rises is spaced by the new values,
                                    measured from the group before it. Groups presented while the write crosses
                                    may be spaced by the old or the new values.
==================================  ================================================================================

Software that writes ones to the bits of ``CONTROL`` that release 1.0 ignored now sets *G* = 3, so bits [4:3] must
be written 0 unless a gap is wanted. A driver can tell the releases apart by writing the field and reading it back.

Retire
~~~~~~

``rob_retire_valid`` in cycle *r* retires the oldest group in flight, which must have been presented on ``iq_*`` in a
cycle before *r*. Every committing op frees its old tag and its new tag becomes the committed mapping of its register.
At most one group retires a cycle, and the block takes a retire in every cycle.

The mask must hold every present op unless ``rob_flush_all`` is set in the same cycle. With ``rob_flush_all`` it is a
prefix: the ops in it commit and the rest are squashed by the full flush.

Flush to a snapshot
~~~~~~~~~~~~~~~~~~~

``rob_flush_valid`` in cycle *f* names a group *g* that took a snapshot in slot *c*, that was presented on ``iq_*``
before cycle *f*, and that is still in flight. It squashes *g* and every younger group: those presented on ``iq_*``
before *f*, those presented in cycles *f* and *f* + 1, and every group taken in cycle *f* or earlier that has not yet
reached ``iq_*``. The map
returns to its state before *g*, every tag taken by a squashed group is freed, slot *c* and every younger slot are
released, and the next group takes number *g* and the next snapshot slot *c*.

The ports are registered, so squashed groups still cross them for a cycle after the flush:

* On ``iq_*``, groups presented in cycles *f* and *f* + 1 are squashed. The issue queue must drop them and return
  their credits, and the pipes never execute them. No group is presented from cycle *f* + 2 until the restore has
  finished.
* On ``dec_*``, a group taken in cycle *f* or earlier is squashed, and the block holds no credit for it. Groups taken
  from cycle *f* + 1 on belong to the corrected path and rename against the restored map.

The restore latency *L* counts from the edge that samples the flush to the edge that writes the restored map and free
state. *L* is at most 4. At the ports, when decode presents a group from cycle *f* + 1 on and nothing else stalls, the
first such group is presented on ``iq_*`` in cycle *f* + 3 + *L* (later under ``THROTTLE``, see `Throttle`_).

Full flush
~~~~~~~~~~

``rob_flush_all`` in cycle *f* squashes every group in flight, after the retire of the same cycle. The map returns to the
committed mapping, every tag outside it is freed, every snapshot slot is released, and the next group takes the number
that follows the last retired group. The next snapshot slot number is unchanged. Groups are squashed and presented as
for a flush to a snapshot, and the same bound *L* ≤ 4 holds. At the ports a full flush has *L* = 2: its first group
is presented in cycle *f* + 5 at the earliest.

Wakeup drain
~~~~~~~~~~~~

The pipes may present wakeups for squashed tags up to cycle *f* + 3 after a flush or full flush in cycle *f*, and none
later. The block takes no freed tag again before such wakeups have taken effect.

Pool limit
~~~~~~~~~~

Register ``POOL_LIMIT`` caps the tags that can be taken: no tag at or above it is taken. Tags above the limit that are
in use are freed as usual and are then not taken again. After the write of a lower limit is acknowledged, only the
first 16 destinations presented after the acknowledge can take tags at or above it (those already staged), and none
after them. After the write of a higher limit is acknowledged, the tags below it are to spare.

Errors and recovery
~~~~~~~~~~~~~~~~~~~

Each snapshot carries parity, which the restore checks in cycle *f* + 3. A restore whose snapshot fails parity writes
nothing and sets ``STATUS.PARITY_ERROR``.
Rename then holds: no group is presented, and ``dec_ready`` falls once the input stage is full. The reorder buffer goes on retiring the groups older
than *g*. When *g* would be the oldest group in flight, the committed map is the state before *g*, and the block restores
it as a full flush does. The recovery latency counts from the later of the flush and the retire that leaves *g* the
oldest to the first cycle in which a group can be presented again. It is not a restore and the bound on *L* does not apply to it.

A later flush or full flush ends a pending recovery at once (see `Requests that meet on one resource`_). A flush or
full flush in cycle *f* + 1 or *f* + 2 drops the restore before its check, so a bad snapshot that is never used sets no
error.

A restore that finds a tag free in its snapshot that is neither free, staged nor waiting for the wakeup drain after the
restore sets ``STATUS.CONSISTENCY_ERROR``. The restore still completes. Chicken bit ``PARITY_OFF`` makes a restore
ignore parity.

Each history entry carries parity too. A retire whose entry fails parity sets ``STATUS.HISTORY_ERROR`` and still
applies the entry as read, since the history buffer holds the only copy of the old tags.

Register port
-------------

Protocol
~~~~~~~~

The four phases are: the master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable; the block
raises ``cfg_ack``, with ``cfg_rdata`` valid for a read; the master lowers ``cfg_req``; the block lowers ``cfg_ack``.
The master raises the next request only after ``cfg_ack`` has fallen. A write has taken effect in the ``clk`` domain
when ``cfg_ack`` rises. An access takes a few cycles of each clock, since the request and the acknowledge each pass a
two-flop synchronizer.

Registers
~~~~~~~~~

All registers are 32 bits. Bits not listed read 0 and ignore writes. Addresses 5 to 7 read 0 and ignore writes.

=======  ============  ======  ==========  ==================================================================
Address  Name          Access  Reset       Fields
=======  ============  ======  ==========  ==================================================================
0        CONTROL       RW      0           [0] THROTTLE: space the groups on ``iq_*`` (see `Throttle`_);
                                           [1] SNAPSHOT_ALL: every group takes a snapshot;
                                           [2] PARITY_OFF: restores ignore snapshot parity;
                                           [4:3] THROTTLE_GAP: cycles added to the spacing under
                                           THROTTLE
1        POOL_LIMIT    RW      NUM_PREGS   [7:0] tags at or above this number are not taken; a write below 25
                                           is taken as 25 and one above ``NUM_PREGS`` as ``NUM_PREGS``, and a
                                           read returns the value in force
2        STATUS        RW1C    0           [0] CONSISTENCY_ERROR, sticky; [1] PARITY_ERROR, sticky;
                                           [2] RECOVERY, read only: a parity recovery is under way;
                                           [3] HISTORY_ERROR, sticky
3        INJECT        RW      0           [0] PARITY: flip one bit of the next snapshot in bank [2:1];
                                           [3] FREE: mark every tag free in the next snapshot, parity kept
                                           right; [4] HISTORY: flip the parity of op slot 0 in the next
                                           history entry; each arm bit clears when it has been used
4        ID            RO      see right   [7:0] ``NUM_PREGS``; [15:8] ``IQ_CREDITS``
=======  ============  ======  ==========  ==================================================================

The lower bound of 25 (17 committed registers and one full group) keeps rename going at any limit.

``THROTTLE_GAP`` is new in release 1.1. In release 1.0, bits [4:3] of ``CONTROL`` read 0 and ignore writes, and
``THROTTLE`` spaces groups two cycles apart, which is what ``THROTTLE_GAP`` = 0 gives now.

Requests that meet on one resource
----------------------------------

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
Retire and flush in the same cycle                  The retire applies first. The retired group must be older than
                                                    the flushed group.
Retire and full flush in the same cycle             The retire applies first, with its prefix mask; the full flush
                                                    then squashes the rest of that group and every younger group.
Flush during a restore                              It must name an older group, since younger ones are squashed. The
                                                    running restore is dropped and the new one starts; *L* counts from
                                                    the new flush.
Flush during a parity recovery                      It must name a group older than the one whose snapshot failed,
                                                    since that group and every younger one are squashed. The
                                                    recovery is dropped and a restore to the new group starts, with
                                                    its own parity check. ``STATUS.PARITY_ERROR`` stays set.
Full flush during a restore or a parity recovery    The restore or recovery is dropped and the full flush is done.
Retire during a parity recovery                     Allowed, and needed: the recovery ends once the retires leave the
                                                    failed group the oldest in flight.
Retire while all 128 snapshot slots are live        A retire in cycle *r* frees a history slot for a group presented
                                                    from cycle *r* + 5 on. It frees a snapshot slot only when it
                                                    leaves a group with a snapshot the oldest in flight, and then for
                                                    a group presented from cycle *r* + 6 on. A waiting group that
                                                    nothing else holds is presented in that cycle, and ``dec_ready``,
                                                    if low, rises two cycles before. Under ``THROTTLE`` the group
                                                    leaves the input stage in the same cycle as without it, unless
                                                    the rename stage still holds a group for the spacing, and then
                                                    when that group moves on. It is presented as the spacing allows.
Flush and full flush in the same cycle              The full flush is done and the flush is ignored.
Two flushes                                         The port carries one a cycle; see flush during a restore.
Wakeup in the rename cycle                          Wakeups up to cycle *m* − 2 are in ``iq_src_ready`` for a group in
                                                    cycle *m*; those of *m* − 1 and *m* are the issue queue's to apply.
Wakeup and allocation of one tag                    Not allowed: the pipes wake a tag only after it is presented, and
                                                    squashed tags drain by *f* + 3.
Two wakeup ports with one tag                       The same as one.
Pool limit written under traffic                    See `Pool limit`_; groups are not stalled by the write itself.
``CONTROL`` written under traffic                   ``THROTTLE`` and ``THROTTLE_GAP`` space every group presented
                                                    after ``cfg_ack`` rises (see `Throttle`_), ``SNAPSHOT_ALL``
                                                    governs every group taken after it and ``PARITY_OFF`` every
                                                    flush after it. For groups and flushes while the write crosses,
                                                    either value may apply.
``STATUS`` cleared as the same error is set         The new error wins and the bit stays set.
``INJECT`` written while snapshots are taken        The arm bits apply to the first snapshot, or history entry,
                                                    written after they are in force. One written while the write
                                                    crosses may take the old or the new bits. A write replaces arm
                                                    bits that are still unused.
Retire and a lower pool limit                       Freed tags at or above the limit stay unused.
Credit return with a group presented                Both count; the order is free.
Register access during ``rst_n``                    ``cfg_ack`` does not rise for an access that the ``clk`` side
                                                    serves while ``rst_n`` is low, and that access completes after the
                                                    reset. An access that the ``clk`` side served before the reset can
                                                    still be acknowledged while ``rst_n`` is low: ``cfg_ack`` rises at
                                                    the third ``cfg_clk`` edge from the one at which the synchronizer
                                                    takes the acknowledge, within about three ``cfg_clk`` cycles of
                                                    the last ``clk`` edge that samples ``rst_n`` high. One already
                                                    high stays high until ``cfg_req`` falls.
==================================================  ==================================================================

Resets
------

``rst_n`` alone (core reset)
    Every group, snapshot and tag in flight is dropped. The map returns to P *n* on tag *n* and FFR on tag 16, tags 0
    to 16 are ready, tags 17 up to the pool limit are free, the next group number and snapshot slot are 0, and the
    credits return to ``IQ_CREDITS``. ``STATUS`` and ``INJECT`` clear. ``CONTROL`` and ``POOL_LIMIT`` keep their values.
    While ``rst_n`` is low, ``dec_ready`` and ``iq_valid`` are 0 and wakeups, retires, flushes and credit returns are
    ignored. Reset ends at the first edge that samples ``rst_n`` high, and ``dec_ready`` is high in the cycle that
    follows, so a group presented in that first cycle is taken.

``cfg_rst_n`` alone (configuration reset)
    ``CONTROL``, ``POOL_LIMIT``, ``INJECT`` and the sticky bits of ``STATUS`` are reset in the ``clk`` domain within
    four ``clk`` cycles of the first ``cfg_clk`` edge that samples it low. Every field changes at one ``clk`` edge, as
    for a write, so a pool limit that returns to ``NUM_PREGS`` under traffic loses no tag. ``cfg_ack`` is 0 and any access under way is
    dropped. Rename goes on. In the first ``cfg_clk`` cycle after the reset a request can be raised. Where the ``clk``
    side still holds an acknowledge from before the reset, the block waits for it to fall before it serves the new
    request, so the request is delayed and not lost.

    The configuration reset does not end a parity recovery, and ``RECOVERY`` still shows a recovery under way.

Both resets
    As each alone. At power-up both must be asserted, since the configuration registers take their reset values
    only from ``cfg_rst_n``.
