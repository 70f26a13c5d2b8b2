005 Clean rebuild with the overlap tests and the hand-off views
================================================================

Commit 4c5ecae adds the overlap bench run, the restore run's staged-tag case and ``make views``, and leaves the RTL
and the layout scripts as they were at signoff-2. We cloned it into an empty folder and ran ``make signoff``, which
synthesized, laid out, signed off, ran the project's own checks and wrote the views. The run took 63 minutes on cores
0 to 7, of which synthesis to GDS took 7.5 minutes and the sign-off command 46 minutes.

::

    PASS  slack        36 of 36 items passed, 850 s
    PASS  ir           2 of 2 items passed, 2142 s
    PASS  gatesim      24 of 24 items passed, 2405 s
    PASS  drc          3 of 3 items passed, 2733 s
    PASS  mutants      2 of 2 items passed, 2786 s
    SIGNOFF PASS prn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equals signoff-2's: setup +53.4 ps at SS, hold +11.4 ps at FF, clock latency 239.0 ps,
skew 28.0 ps, port skew 19.8 ps, IR 1.88%, 45,650 placed cells, 56.3 mW, no DRC or router violation. The layout
repeats exactly at a fixed thread count, so the picture in ``doc/images`` stands. Gate-level simulation now runs 24
items, with the overlap run among them.

==============================  ===============================================================  ========
Own check                       Figure                                                           Verdict
==============================  ===============================================================  ========
scan shift                      chains 0 to 5 of 641 flops, 6 of 635, 7 of 25, all shift         pass
known after reset               every control output and ``scan_out`` known, RTL and netlist     pass
floorplan and scan              L at 46.0%, pins on their edges, macros R0, chains by domain     pass
clock skew at port registers    0 port registers outside the bound at SS and FF                  pass
instance count                  39,397 synthesized cells and 7 macros against 48,000 ± 10%       miss
views                           9 files, 767 ports and 719 pins with arcs in every model         pass
==============================  ===============================================================  ========

Each own check also ran on its bad input and failed there. ``own checks: 12 passed, 1 failed``; the failure is the
instance count, which stays in ``signoff/pending``. The same script on the routed netlist counts 45,650 cells (0.5%
SLVT), within 10% of 48,000, but the specification takes the count at synthesis.

The slow timing model's setup arcs match the block's own report within 0.01 ps, and its clock-to-output within 0.4 ps
once a 5% derate is applied at the top. The views' extraction gives +34.4 ps of setup slack inside the block against
sign-off's +53.4 ps, so the top sees the block slightly pessimistically.

Not run here: CI, which ran separately on the same commit (``ci: 4 passed, 0 failed`` in 15 minutes 43 seconds); a
core top with the abstract, which exists only as a four-net trial; and antenna rules, which the kit has none of.
