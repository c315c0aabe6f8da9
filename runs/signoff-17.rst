signoff-17: the engine's whole sign-off run on route-7
======================================================

``signoff run signoff/zdec_engine.toml -D build=build -j 6 --record --out build/signoff/zdec_engine``
ran on route-7's engine (``route-7.rst``; its layout and views are route-6's, byte for byte) at
commit 8c57171, sign-off version 1.6d, from 04:28 on 2026-12-27. Beside it ran the top's
``--only drc,lvs,routing`` group of ``route-7.rst``.

The run ended after 56 min with **SIGNOFF PASS**: 27 checks passed. The figures it wrote to
``runs/signoff.csv`` equal signoff-14's. Lines (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 106 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  bench        15 of 15 items passed, 163 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  crossings    4 of 4 items passed, 271 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  lvs          7 of 7 items passed, 621 s
    PASS  rtl          6 of 6 items passed, 636 s
    PASS  grid         7 of 7 items passed, 1009 s
    PASS  electrical   13 of 13 items passed, 1177 s
    PASS  parasitics   3 of 3 items passed, 1180 s
    PASS  slack        36 of 36 items passed, 1184 s
    PASS  corners      11 of 11 items passed, 1184 s
    PASS  macros       15 of 15 items passed, 1993 s
    PASS  power        3 of 3 items passed, 2057 s
    PASS  gatesim      24 of 24 items passed, 2165 s
    PASS  ir           2 of 2 items passed, 2636 s
    PASS  routing      6 of 6 items passed, 2991 s
    PASS  drc          3 of 3 items passed, 3154 s
    PASS  mutants      2 of 2 items passed, 3334 s
    PASS  exceptions   3 of 3 items passed, 3336 s
    PASS  constrained  19 of 19 items passed, 3338 s
    PASS  clocks       10 of 10 items passed, 3338 s
    PASS  sdc          20 of 20 items passed, 3338 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Timing: setup +11.6 ps and hold +7.9 ps (``figures``: setup_slack_ns=0.011649,
hold_slack_ns=0.007899), as in signoff-14.
