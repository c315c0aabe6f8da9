signoff-14: the engine's whole sign-off run on route-6
======================================================

``signoff run signoff/zdec_engine.toml -j 12 --record`` on route-6's engine (``route-6.rst``),
sign-off version 1.6d, started at 11:53 on 2026-12-26. Beside it ran the top's function checks
(``--only lock,design,bench,coverage,mutants``), the flow's own checks (flat timing, the drop
split, equivalence, early sign-off) and, from 12:42, the top's ``--only timing``. It ended after
53 minutes with **SIGNOFF PASS**: 27 checks passed, none open. The engine's RTL is that of
route-5, and its layout is new: the flow now bounds ``scan_en``, its shift mode times ``scan_en``
(no case analysis), and its views carry the ``scan_en`` arcs.

Lines (the mutant survivors' notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 90 s
            note: unread inputs that are listed: 21
    PASS  design       14 of 14 items passed, 119 s
    PASS  bench        15 of 15 items passed, 136 s
            note: tested through a level above, as zdec_tb.dut.u_engine0, zdec_tb.dut.u_engine1, zdec_tb.dut.u_engine2, zdec_tb.dut.u_engine3
    PASS  placement    4 of 4 items passed, 154 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  crossings    4 of 4 items passed, 285 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 372 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  rtl          6 of 6 items passed, 644 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  lvs          7 of 7 items passed, 822 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       15 of 15 items passed, 1063 s
            note: fakeram7_256x256 is not placed at this level, so its views were not compared
    PASS  electrical   13 of 13 items passed, 1071 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1079 s
    PASS  corners      11 of 11 items passed, 1082 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 1084 s
            note: paths that touch fakeram7_256x34, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1692 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeram_256x64
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 100710 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 1745 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2050 s
            note: static, with ideal supplies: VDD over its 42 pin shapes on M6; VSS over its 42 pin shapes on M6
    PASS  routing      6 of 6 items passed, 2319 s
    PASS  exceptions   3 of 3 items passed, 2947 s
    PASS  constrained  19 of 19 items passed, 2948 s
    PASS  clocks       10 of 10 items passed, 2949 s
    PASS  sdc          20 of 20 items passed, 2949 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Timing, from the items of ``report.json``, in ns::

    session     setup     worst setup path                                                 hold
    func/SS     0.0116    Huffman table rd_out[45] (copy 3) -> table addr_in[4] (copy 0)   0.0125
    func/TT     0.1103    rec_data[24] -> rec_data_q[24]                                   0.0136
    func/FF     0.1478    rec_data[24] -> rec_data_q[24]                                   0.0079
    shift/SS    2.349     scan_en -> u_sequences.u_reader.window_top[61] SE                0.0125
    shift/TT    2.873     scan_en -> u_sequences.u_backlog.store[11][48] SE                0.0136
    shift/FF    3.169     scan_en -> u_sequences.u_backlog.store[11][48] SE                0.0079

The worst shift paths are now ``scan_en`` into scan enables, with 2.35 ns to spare at SS: the tree
reaches the last SE pin 1.52 ns after the port. Timed endpoints went from 81,176 (signoff-13) to
100,248, and the exceptions counted from 2 to 1, since shift mode no longer holds ``scan_en``. The
func/SS setup path runs between two Huffman tables' memories, so it is an estimate (typical-only
views), as are power (145.39 mW) and the drop (0.25% on VDD, 0.26% on VSS, against 0.5%).

The bench list of this run was the one before the bench chained its tests (commit f2f2b8c); the
engine's own bench runs were not changed by it.

This run is the engine run that the top's levels check reads; the top's drop check now draws
145.39 mW in each engine instance (``signoff/zdec_top.toml``).
