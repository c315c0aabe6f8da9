signoff-11: the top's third whole sign-off run on route-5
=========================================================

``signoff run signoff/zdec_top.toml -j 12 --record`` on route-5's top (RTL 06ace08, flow of
c6c169e, GDS of 29c6436 with the memories as black boxes) and the engine's views of the same
layout, in the clone that built route-5, with the configuration, bench and pending rows of
c7a3790. It started at 13:15 on 2026-12-25 with 48 GB of swap, first thing in the working session,
and ran beside short simulations and the small checker probes of ``routing-rules-1.rst``.

Lines so far (the mutant survivors' notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 378 s
    PASS  structure    7 of 7 items passed, 398 s
    PASS  design       14 of 14 items passed, 411 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 636 s
    PASS  coverage     3 of 3 items passed, 694 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 1512 s
    PASS  mutants      2 of 2 items passed, 1642 s
    PASS  rtl          6 of 6 items passed, 1985 s
    PASS  lvs          7 of 7 items passed, 4404 s
    PASS  crossings    7 of 7 items passed, 4610 s
    PASS  grid         7 of 7 items passed, 5832 s
    PASS  drc          3 of 3 items passed, 8966 s
            note: the deck ran on 1012 of the die's 5056 windows; --seed draws others
            note: 929126 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  placement    4 of 4 items passed, 11525 s
    PASS  power        4 of 4 items passed, 12611 s
    PASS  ir           2 of 2 items passed, 17327 s
    PASS  electrical   13 of 13 items passed, 18362 s
    PASS  parasitics   3 of 3 items passed, 18374 s
    PASS  slack        36 of 36 items passed, 18382 s
    PASS  corners      11 of 11 items passed, 18385 s
    PASS  macros       11 of 11 items passed, 20712 s
    PASS  exceptions   3 of 3 items passed, 22560 s
    PASS  constrained  19 of 19 items passed, 22560 s
    PASS  clocks       16 of 16 items passed, 22560 s
    PASS  sdc          21 of 21 items passed, 22562 s

The bench ran the directed set of 798fa4c (four decided records ahead of 8 KB RLE blocks), and
the mutant check drew the same survivors as signoff-10 (engine-level survivors are not drawn at
the top).

Timing
------

All six sessions had ended when this record was written, with the same figures as in signoff-9
(same layout, same thread count). From their reports, in ns::

    session     setup     hold
    func/SS     0.0429    0.0258
    func/TT     0.2538    0.0129
    func/FF     0.3771    0.0042
    shift/SS    4.6414    0.0258
    shift/TT    4.7631    0.0129
    shift/FF    4.8288    0.0042

The paths that touch the memories are estimates, since their timing views are typical only.

State at the landing
--------------------

The drop check passed on both rails: 0.85% on VDD and 1.07% on VSS at the top, an estimate, since
the memories' and engines' power is only what their views state. The routing check runs one
vertical strip at a time. Its first pass, at a 17 um tile, ended at 20:30 with 467 markers, all
between x = 145 and 571 um (4, 11, 15, 90, 43, 81, 13, 23, 126, 39, 20 and 2 by strip), as in
signoff-9 where the strips overlap. It then began a second pass at a 21.3 um tile, which on the six strips compared marks
none of the first pass's places (``routing-rules-1.rst``). Still running or not started when this
record was written: routing (second pass, seventh strip), levels, goals and record. The routing check will fail on its markers, which ``signoff/pending`` lists as a tool
fault, and levels will fail on the engine's last whole run, which was made on the older GDS.

End of the run
--------------

The run was stopped with the working session, its routing check still in the second pass, so it
reached no verdict and wrote nothing to ``signoff.csv``. The machine was replaced before the next
session and its reports went with it; what is above is all that is kept. ``signoff-12.rst`` is the
next whole run of the top, on the same layout rebuilt from the committed files.

Correction
----------

The setup column above is the first path of each session's ``setup.rpt``, not the worst path over
all path groups. On the same layout sign-off's own items (``signoff-12.rst``) give func/SS setup
+3.0 ps (a dictionary bank's memory read data into the top's return register, an estimate since
the memory's timing view is typical only), func/TT +126.4 ps, func/FF +187.4 ps and shift setup
1.73 to 2.92 ns. The hold figures above are right.
