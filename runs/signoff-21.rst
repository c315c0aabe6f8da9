signoff-21: the top's hierarchy check alone, after signoff-19
=============================================================

``signoff run signoff/zdec_top.toml -D build=build --only levels --out build/signoff_levels``
ran at commit 9889e36, sign-off version 1.6d, at 17:08 on 2026-12-27, after signoff-19 and
signoff-20 had ended, on the same files as signoff-20. It took 1 min 54 s::

    PASS  levels       1 of 1 items passed, 112 s
    SIGNOFF PARTIAL zdec_top (not signed off): 1 passed; not run: lock, design, bench, ...

Its one item reads "build/signoff/zdec_engine/report.json says PASS". This is a partial run, so it
gives no verdict of the top: with signoff-20 it shows that every check of the top passes or is
open on its pending row on route-7's files, but the two were not one run.
