signoff-19: the engine's whole sign-off run on the engine GDS that the top holds
================================================================================

``signoff run signoff/zdec_engine.toml -D build=build -j 4 --record --out build/signoff/zdec_engine``
ran on route-7's engine at commit 9889e36, sign-off version 1.6d, from 12:37 on 2026-12-27.
Its GDS is the one that the top's GDS holds and that signoff-18 judged (sha256 d353dd8c...,
written by the GDS merge at 06:27 from route-7's unchanged engine database; signoff-17 had
judged the GDS merged before it, cf71e474...). The run's ``report.json`` lists that GDS among its
inputs. Beside it ran the top's whole run, signoff-20, with 11 jobs; the two together used all
47 GB of memory and up to 24 GB of swap, which is why this run took longer than signoff-17.

The run ended after 1 h 25 min with **SIGNOFF PASS**: 27 checks passed. The figures it wrote to
``runs/signoff.csv`` equal signoff-17's, so the file did not change. Lines (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  crossings    4 of 4 items passed, 267 s
    PASS  bench        15 of 15 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 710 s
    PASS  equiv        6 of 6 items passed, 736 s
    PASS  grid         7 of 7 items passed, 802 s
    PASS  coverage     3 of 3 items passed, 1232 s
    PASS  rtl          6 of 6 items passed, 1704 s
    PASS  electrical   13 of 13 items passed, 1789 s
    PASS  parasitics   3 of 3 items passed, 1792 s
    PASS  slack        36 of 36 items passed, 1798 s
    PASS  corners      11 of 11 items passed, 1798 s
    PASS  macros       15 of 15 items passed, 2104 s
    PASS  power        3 of 3 items passed, 2353 s
    PASS  ir           2 of 2 items passed, 3462 s
    PASS  gatesim      24 of 24 items passed, 3803 s
    PASS  routing      6 of 6 items passed, 4133 s
    PASS  exceptions   3 of 3 items passed, 4479 s
    PASS  clocks       10 of 10 items passed, 4480 s
    PASS  constrained  19 of 19 items passed, 4480 s
    PASS  sdc          20 of 20 items passed, 4482 s
    PASS  drc          3 of 3 items passed, 4912 s
    PASS  mutants      2 of 2 items passed, 5127 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Timing: setup +11.6 ps and hold +7.9 ps (``figures``: setup_slack_ns=0.011649,
hold_slack_ns=0.007899), as in signoff-14 and signoff-17.
Drop: 0.25 % on VDD and 0.26 % on VSS against the engine's 0.5 % share (estimate: the memories'
power is what their Liberty views state). DRC: the deck ran on 125 of the die's 621 windows, with
0 markers beyond the 13 rules that stock blocks break too (100,710 markers in those rules, not
judged); the other windows were not run in this run.
