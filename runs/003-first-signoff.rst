003 First routed block and whole sign-off
=========================================

The flow took the netlist of commit e6b2efc (``NUM_PREGS`` 128) through the clock tree, repair at SS and FF, global
and detailed routing, fill and GDS, and ``signoff run signoff/prn.toml`` ran whole in both modes at SS, TT and FF. It
took 46 minutes. The verdict was SIGNOFF FAIL on two items, and every other check passed or had nothing to judge.

::

    FAIL  crossings    synchroniser/cfg_rst_n: stage 1 of 2 (u_regs.cfg_ack) must feed one flip-flop of its
                       own clock and nothing else, and feeds cfg_ack, u_regs.u_rdata_gate.u_icg.ENA, ...
    ERROR record       runs/signoff.csv has no row for prn: run once with --record, and commit it

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
func setup WNS              +46.8 ps    +205 ps     +282 ps
func hold WNS               +42.2 ps    +25.0 ps    +12.3 ps
shift setup WNS             +4.49 ns    +4.63 ns    +4.71 ns
shift hold WNS              +42.2 ps    +25.0 ps    +12.3 ps
==========================  ==========  ==========  ==========

TNS was 0 in every mode and corner. Clock insertion was 245.7 ps, skew 23.6 ps, skew at port registers 16.1 ps and
clock slew 27 ps. The router left no violation, DRC found none beyond the 40,315 markers of the 13 rules that stock
blocks also break, and LVS passed. Static IR drop was 1.88% (13.2 mV) at 56.3 mW, of which 44.6 mW is the seven
macros. Synthesis gave 39,397 standard cells, placement ended at 45,752 with the clock tree and 1,880 hold buffers,
and utilization on the sign-off's core box was 37.3%. Mutants were caught at 93% overall and 100% in control logic,
and coverage was 100% of lines and branches.

The crossing fault was in our configuration. ``cfg_rst_n`` was named as the source of a synchronizer crossing, so
sign-off took it as asynchronous everywhere, including its ordinary paths into the ``cfg_clk`` flops that it resets.
The entry now names the synchronizer's first stage as its only end, and the paths inside the ``cfg_clk`` domain have an
entry of their own with the reason that the reset is synchronous to that clock. A run of ``--only crossings`` then
passed 8 of 8.

Three layout faults were found before this run and fixed in the flow. Register files placed on the row grid left
1,047 pins without an access point, so global routing stopped; on the common M4/M5 track grid, offset half an M5
pitch, with M5 closed over the gap between each pin column and the macro's obstruction, no marker was left. With the
M7 to M9 straps at 21.6 um the flow's own drop analysis read 5.9% and 6.2% at the checkpoint macros by the notch; at
10.8 um it read 2.0%. The tree builder put the register files 41 to 60 ps after the flops' mean when they hung on a
leaf; on their own BUFx12 one level above the nearest leaf they land −5 to +14 ps from it.

The four-state check of the placed netlist then showed ``scan_out`` of five chains unknown after reset, because those
chains ended on flops without a reset. The stitching now ends each chain on a flop that a reset sets, which needs a new
layout; that run follows.
