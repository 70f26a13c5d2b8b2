004 Whole sign-off after the stitching and crossing fixes
=========================================================

The stitching now ends every scan chain on a flop that a reset sets, and the crossing entries name the ``cfg_rst_n``
synchronizer. The layout was rebuilt from placement (5 minutes 22 seconds to GDS on 8 threads) and
``signoff run signoff/prn.toml --record`` ran whole in 41 minutes on commit 63bba62 (RTL of e6b2efc).

::

    PASS  crossings    8 of 8 items passed, 363 s
    PASS  slack        36 of 36 items passed, 728 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  gatesim      22 of 22 items passed, 1994 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
func setup WNS              +53.4 ps    +212 ps     +287 ps
func hold WNS               +30.8 ps    +20.1 ps    +11.4 ps
shift setup WNS             +4.49 ns    +4.64 ns    +4.72 ns
shift hold WNS              +30.8 ps    +20.1 ps    +11.4 ps
==========================  ==========  ==========  ==========

==================================  ===========================  ==================
Figure                              signoff-1 (003)              signoff-2
==================================  ===========================  ==================
Verdict                             FAIL (crossings, record)     PASS
Setup WNS, worst                    +46.8 ps                     +53.4 ps
Hold WNS, worst                     +12.3 ps                     +11.4 ps
Clock insertion, skew               245.7 ps, 23.6 ps            239.0 ps, 28.0 ps
Skew at port registers              16.1 ps                      19.8 ps
Placed cells                        45,752                       45,650
IR drop                             1.88%                        1.88%
Power (TT workload)                 56.3 mW                      56.3 mW
DRC, LVS, router violations         0, pass, 0                   0, pass, 0
==================================  ===========================  ==================

The project's own checks on the routed netlist of this run:

==============================  ===============================================================  ========
Check                           Figure                                                           Verdict
==============================  ===============================================================  ========
scan shift                      chains 0 to 5 of 641 flops, 6 of 635, 7 of 25, all shift         pass
known after reset               every control output and ``scan_out`` known, RTL and netlist     pass
floorplan and scan              L at 46.0%, pins on their edges, macros R0, chains by domain     pass
clock skew at port registers    within 5% of the period at SS and FF                             pass
instance count                  39,397 cells and 7 macros against 48,000 ± 10%                   miss
SLVT share                      2.3% of cells against 35%                                        pass
==============================  ===============================================================  ========

Each of these checks was also run on its bad input and failed there, as intended.

Not judged by this run: antenna rules (the kit has none), a frozen start (there is no ECO yet), and the macros'
power, which rests on the 1.5 mW figure of the specification, so power and IR drop are estimates. The clock-skew
script reads insertion about 80 ps lower than sign-off on a routed DEF, because its own extraction differs; its skew at
the port registers agrees with sign-off's within 1 ps, and sign-off's insertion figure is the one quoted.
