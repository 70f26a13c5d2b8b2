007 Closing run and release 1.0
===============================

Run signoff-4 is the closing run under the locked limits (a cell ceiling of 80,000 and the frozen bounding box as a
die-area goal) and the release run. From a clean checkout of commit d9f0070, with ``build/`` an empty link, we ran
``make signoff`` (synthesis, layout to GDS, the project's own checks, then the whole sign-off in ``func`` and
``shift`` at SS, TT and FF with every fault planted), ``make views``, and the sign-off command again with
``--release``. Cores 0 to 14 were given, at eight threads a tool.

A first clean run (close-1, commit b09ecfb) failed only on one fault. The abstract check's recipe, which make echoes,
holds the phrase "faults in the abstract" in its own ``grep``, so sign-off saw the phrase without the fault too::

    ERROR faults       11 of 12 items passed, 532 s
            error abstract_broken: the command prints 'faults in the abstract' without the fault too
    SIGNOFF FAIL prn (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The fault now looks for the moved pin's own fault line (commit d9f0070). Its figures equal signoff-4's below.

Verdicts
--------

``make signoff`` took 63 minutes: 4 from synthesis to GDS, 15 for the own checks with the views' timing run, and 45
for the sign-off command. Excerpt of its sign-off run::

    PASS  lvs          7 of 7 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 667 s
    PASS  slack        36 of 36 items passed, 1030 s
    PASS  routing      6 of 6 items passed, 1105 s
    PASS  bench        16 of 16 items passed, 1249 s
    PASS  ir           2 of 2 items passed, 1562 s
    PASS  clocks       16 of 16 items passed, 1890 s
    PASS  gatesim      24 of 24 items passed, 1896 s
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 625 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks: 8 passed, 0 failed

The run under ``--release``::

    PASS  slack        36 of 36 items passed, 484 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  mutants      2 of 2 items passed, 1826 s
    PASS  faults       12 of 12 items passed, 544 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prn: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run's report states ``"release": true`` and gives the same figures. The whole sequence took 103 minutes.

Own checks, run by ``make signoff`` before the sign-off command:

==============================  ===============================================================  ========
Own check                       Figure                                                           Verdict
==============================  ===============================================================  ========
equivalence                     RTL to synthesis and synthesis to placement, both EQUIVALENT     pass
floorplan and scan              L at 46.0% (47.8% placed), pins on their edges, macros R0        pass
clock skew at port registers    insertion 237.8 ps SS, 138.9 ps FF; worst 16.3 ps from the mean  pass
scan shift                      chains of 641 (six), 635 and 25 flops, all shift                 pass
known after reset               every control output and ``scan_out`` known, RTL and netlist     pass
instance count                  39,397 against 40,000 ± 10%, SLVT 2.3%                           pass
views                           14 files, 767 ports in every model, slack equal to sign-off's    pass
abstract                        767 of 767 nets routed in the test top, 0 router violations      pass
==============================  ===============================================================  ========

The router's own count at the end of detailed routing was 0 violations (``tools/log_excerpts.rst``).

Worst paths
-----------

Five worst setup paths at SS, mode ``func``, from sign-off's report:

=========================================  ========================================  ========
Start                                      End                                       Slack
=========================================  ========================================  ========
``rst_n``                                  ``u_free_list.free[68]``                  +76.1 ps
``rst_n``                                  ``u_free_list.free[105]``                 +79.5 ps
``u_scoreboard.wake_tag[31]``              ``iq_src_ready[26]``                      +82.0 ps
``u_scoreboard.wake_valid[2]``             ``iq_src_ready[24]``                      +88.0 ps
``u_scoreboard.wake_valid[2]``             ``iq_src_ready[7]``                       +90.9 ps
=========================================  ========================================  ========

Five worst hold paths at FF, mode ``func``:

=========================================  ========================================  ========
Start                                      End                                       Slack
=========================================  ========================================  ========
``dec_src_arch[28]``                       ``u_decode.skid_src_arch[28]``            +12.2 ps
``dec_src_arch[93]``                       ``u_decode.skid_src_arch[93]``            +13.0 ps
``dec_src_arch[2]``                        ``u_decode.skid_src_arch[2]``             +13.2 ps
``dec_dst_ffr[1]``                         ``u_decode.skid_dst_ffr[1]``              +13.3 ps
``dec_src_arch[15]``                       ``u_decode.skid_src_arch[15]``            +13.3 ps
=========================================  ========================================  ========

The worst setup paths start at the synchronous reset, whose budget outside the block is half the period, and end in
the free vector. The worst hold paths run from decode inputs into the skid buffer behind the west edge.

Against signoff-3
-----------------

=================================  ================  ================
Figure                             signoff-3         signoff-4
=================================  ================  ================
Verdict                            PASS, 1 own miss  PASS, all own
Setup WNS at SS                    +53.4 ps          +76.1 ps
Hold WNS at FF                     +11.4 ps          +12.2 ps
Clock latency at SS                239.0 ps          237.8 ps
Clock skew / port skew             28.0 / 19.8 ps    22.8 / 16.3 ps
Router markers                     50                0
DRC / LVS violations               0 / 0             0 / 0
IR drop                            1.88%             1.88%
Power at TT (estimate)             56.3 mW           56.3 mW
Placed cells                       45,650            45,994
Synthesized cells                  39,397            39,397
Mutants caught                     28 of 30, 20/20   29 of 30, 20/20
Faults planted and caught          none listed       12 of 12
Own checks                         12 of 13          8 of 8
Timing models                      func only         func and shift, SS, TT, FF
=================================  ================  ================

The layout equals that of run pins-1 (``runs/006``), cell for cell. ``runs/signoff.csv`` was renewed from pins-1 and
the record check passes.

Not run or not judged
---------------------

- Antenna rules: the kit has none.
- The DRC deck ran on 48 of the die's 238 windows, as the sign-off command samples them.
- Timing and power of the register-file macros rest on their typical view and on 1.5 mW a macro, so they are
  estimates.
- No core top was built with the abstract; it was routed only in the test top.
