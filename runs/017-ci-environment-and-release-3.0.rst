017 CI's environment, and the release run of 3.0
================================================

CI on commit c6d4d92 failed after 605 s. ``make release`` had not been run on the mended 3.0. Both were taken up on
the same day; no RTL, constraint, flow setting or layout changed, and 3.0's routed DEF came out as before
(``6_final.def`` sha256 bc0107f6.., as in runs compact-8 and signoff-13).

CI with an empty environment
----------------------------

Run on a clean clone of c6d4d92 with only ``HOME`` (an empty folder) and ``PATH`` set, ``.ci/run`` repeated the
failure: the ten function and bench steps passed, and the four flow steps (rev2-flow, compact-flow, spares-flow,
ci-flow) failed within 8 s, because synthesis read ``FLOW_HOME`` from the environment and found it unset. The
``Makefile`` now sets ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` to the machine's folders where the environment
leaves them unset, and exports them; ``.ci/run`` stops at its start if they are missing, which it was seen to do with
``FLOW_HOME`` pointing at a folder that does not exist (commit d2aae90).

``.ci/run``, alone on the machine's 15 cores, on a clean clone of d2aae90 with only ``HOME`` and ``PATH``
set, passed all fourteen steps in 1,148 s (19 min 8 s), within the aim of about 20 minutes:

==========================================================================  =======
Lane and steps                                                              Time
==========================================================================  =======
1: rev2-function (677 s), known-misses (2 s), compact-fixes (7 s),          699 s
bench-sim (9 s), bench-fails (4 s)
2: metal-eco-function (476 s), rev2-flow (280 s)                            756 s
3: signoff-function (410 s), compact-flow (277 s)                           687 s
4: eco-function (399 s), spares-flow (281 s), ci-flow (268 s)               948 s
5: compact-function (875 s), grade-flow (272 s)                             1,147 s
==========================================================================  =======

The release run of 3.0
----------------------

On a clean clone of d2aae90, ``make release`` stopped after 163 s: every check of sign-off failed with "there is no
file build/compact/design.json". The release target had asked only for the GDS; the design description, placed DEF,
cell models and hand-off views that sign-off also reads had come, in earlier release runs, from ``make signoff`` run
before it in the same clone. ``release-level`` now asks for all of them, and ``drc-seeds`` for the design description
(commit d611034).

Run release-3.0, ``make release CPUS=0-14`` at 8 threads on a clean clone of d611034 with only ``HOME`` and ``PATH``
set, took 56 min 26 s: synthesis, the layout (DEF bc0107f6.. again), the views, then the ``--release`` run and three
more draws of the DRC deck side by side. The ``--release`` run passed (``"release": true`` in its report); its last
lines, cut at 110 characters::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  lvs          7 of 7 items passed, 121 s
    PASS  crossings    8 of 8 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  parasitics   3 of 3 items passed, 691 s
    PASS  electrical   13 of 13 items passed, 691 s
    PASS  slack        36 of 36 items passed, 692 s
    PASS  corners      11 of 11 items passed, 692 s
    PASS  macros       7 of 7 items passed, 1070 s
    PASS  routing      6 of 6 items passed, 1366 s
    PASS  power        4 of 4 items passed, 1723 s
    PASS  bench        16 of 16 items passed, 1804 s
    PASS  coverage     3 of 3 items passed, 1841 s
    PASS  constrained  19 of 19 items passed, 1886 s
    PASS  clocks       16 of 16 items passed, 1886 s
    PASS  exceptions   3 of 3 items passed, 1886 s
    PASS  sdc          21 of 21 items passed, 1887 s
    PASS  ir           2 of 2 items passed, 2121 s
    PASS  rtl          7 of 7 items passed, 2199 s
    PASS  gatesim      24 of 24 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  mutants      2 of 2 items passed, 2378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS prn_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The figures in its report are those of run signoff-13: setup slack +47.7 ps at SS, hold +12.2 ps at FF, 65.9 mW,
wire 367,390 um. Sign-off listed the lock comparison as not applicable, as the clone had no locked limits beside
it to compare with; run alone (``--only lock``) in the working tree at commit d611034, it passed 3 of 3 items.

Each run of the DRC deck checks 36 of the die's 180 windows. ``scripts/drc_windows.py`` counted them across the four
runs::

    build/signoff-release-compact: pass, 36 windows (36 not checked before), 0 violations, 35809 stock markers
    build/signoff-drc-compact-2: pass, 36 windows (22 not checked before), 0 violations, 35236 stock markers
    build/signoff-drc-compact-3: pass, 36 windows (15 not checked before), 0 violations, 33480 stock markers
    build/signoff-drc-compact-4: pass, 36 windows (7 not checked before), 0 violations, 34814 stock markers
    80 distinct windows checked

So 80 of the 180 windows were checked, with no violation; the other 100 were not.

What was not checked
--------------------

* 100 of the die's 180 DRC windows were in none of the four draws.
* ``make signoff`` was not timed alone.
* CI's 19 min 8 s was measured once, on a host with nothing else running.
