signoff-20: the top's second whole sign-off run on route-7
==========================================================

``signoff run signoff/zdec_top.toml -D build=build -j 11 --record --out build/signoff/zdec_top``
ran on route-7's top at commit 9889e36, sign-off version 1.6d, from 12:37 on 2026-12-27, on the
GDS files that signoff-18 judged, not written again since (top sha256 3cff5e01..., engine
d353dd8c...; both are among the inputs of its ``report.json``). It was started beside the engine's run signoff-19, which judged
the engine GDS and ended at 14:02 with SIGNOFF PASS, so that the top's hierarchy check would find
that run when it came to it, at the end. From 15:15 to 15:54 a CI run of the same commit in a
clean clone ran beside it as well (``.ci/run``, 10 passed).

The run ended after 4 h 30 min with **SIGNOFF FAIL**: 26 checks passed, ir and goals are open on
their pending rows, and the hierarchy check (levels) failed again. Lines (notes left out; the
bracketed reasons of the pending rows are left out too; lines over 300 characters are cut)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 197 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  structure    7 of 7 items passed, 249 s
    PASS  bench        16 of 16 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 398 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  placement    4 of 4 items passed, 1021 s
    PASS  crossings    9 of 9 items passed, 1204 s
    PASS  rtl          6 of 6 items passed, 1343 s
    PASS  power        4 of 4 items passed, 5035 s
    PASS  grid         7 of 7 items passed, 5567 s
    PASS  drc          3 of 3 items passed, 5867 s
    PASS  lvs          7 of 7 items passed, 6601 s
    PASS  electrical   13 of 13 items passed, 9050 s
    PASS  parasitics   3 of 3 items passed, 9064 s
    PASS  corners      11 of 11 items passed, 9072 s
    PASS  slack        36 of 36 items passed, 9074 s
    PASS  macros       11 of 11 items passed, 11457 s
    OPEN  ir           0 of 2 items passed, 11489 s
            fail drop/VDD: 6.5846 % (at most 2), 46.1 mV at u_engine2 (651.888, 174.789)
            fail drop/VSS: 7.2179 % (at most 2), 50.5 mV at u_engine2 (651.888, 174.405)
    PASS  exceptions   3 of 3 items passed, 12751 s
    PASS  constrained  19 of 19 items passed, 12752 s
    PASS  clocks       16 of 16 items passed, 12752 s
    PASS  sdc          21 of 21 items passed, 12753 s
    PASS  routing      6 of 6 items passed, 16172 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail zdec_engine: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        2 of 3 items passed, 0 s
            fail throughput_per_width: 2.4759 (at least 2.5)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL zdec_top (not signed off): 26 passed; failed: levels; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check but levels gave what signoff-18 gave on the same files: setup at SS +3.8 ps
(``setup_slack_ns=0.00383``), hold +8.5 ps (``hold_slack_ns=0.008475``), power 765.54 mW, drop
6.5846% and 7.2179%, DRC on 1,012 of the die's 5,056 windows with 0 markers beyond the 16 rules
that stock blocks break too, LVS 7 of 7, routing 6 of 6. The figures written to
``runs/signoff.csv`` equal signoff-18's, so the file did not change.

Why levels failed: the check reported after 0 s at the end of the run, at 17:07, that no engine
run had judged the engine GDS, although ``build/signoff/zdec_engine/report.json`` had said PASS on
that GDS since 14:02. Three minutes later, ``--only levels`` on the same files passed it
(``signoff-21.rst``). So the whole run judged the engine's runs as they stood before 14:02, when
the engine folder held signoff-17's report (on the earlier GDS) or signoff-19's unfinished run;
``signoff help levels`` asks for the block's whole run first and the top's after it, and this run
did not keep that order. Which moment the check reads was not looked up further. The next whole
run of the top, started with the engine's run already done, is the one to give the top's verdict.
