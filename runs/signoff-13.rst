signoff-13: the engine's whole sign-off run on the present GDS
==============================================================

``signoff run signoff/zdec_engine.toml -j 13 --record`` on route-5's engine rebuilt from the
committed files (``signoff-12.rst``; GDS with the memories as black boxes), sign-off version
1.6d, started at 03:05 on 2026-12-26, after the top's whole run had ended, alone on the machine.
It ended after 47 minutes with **SIGNOFF PASS**: 27 checks passed, none open, and levels, goals,
faults and record had nothing to judge. This is the engine's first whole run on the GDS that holds
the memories as empty cells, and the first that passes.

Lines (the mutant survivors' notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 82 s
            note: unread inputs that are listed: 21
    PASS  placement    4 of 4 items passed, 103 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  bench        15 of 15 items passed, 111 s
            note: tested through a level above, as zdec_tb.dut.u_engine0, zdec_tb.dut.u_engine1, zdec_tb.dut.u_engine2, zdec_tb.dut.u_engine3
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  crossings    2 of 2 items passed, 216 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        6 of 6 items passed, 297 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  grid         7 of 7 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  macros       15 of 15 items passed, 523 s
            note: fakeram7_256x256 is not placed at this level, so its views were not compared
    PASS  rtl          6 of 6 items passed, 525 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  lvs          7 of 7 items passed, 605 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 828 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 839 s
    PASS  slack        36 of 36 items passed, 844 s
            note: paths that touch fakeram7_256x34, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 844 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 1233 s
    PASS  drc          3 of 3 items passed, 1376 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeram_256x64
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 99084 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 1658 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2044 s
            note: static, with ideal supplies: VDD over its 42 pin shapes on M6; VSS over its 42 pin shapes on M6
    PASS  routing      6 of 6 items passed, 2119 s
    PASS  exceptions   3 of 3 items passed, 2808 s
    PASS  clocks       10 of 10 items passed, 2810 s
    PASS  constrained  19 of 19 items passed, 2810 s
    PASS  sdc          20 of 20 items passed, 2811 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_decoded_bytes_per_cycle=19.807 bench_engine_width_bytes=8 bench_match_read_cycles=7 bench_table_fill_cycles=262 bench_cycles=16819 synth_cells=97615 die_area_um2=60750 core_area_um2=59686 cell_area_um2=16843 wire_length_um=1.0428e+06 power_mw=145.61 period_ns=0.833 setup_slack_ns=0.017684 hold_slack_ns=0.007254 timed_endpoints=81176 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS zdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

After it, ``signoff run signoff/zdec_top.toml --only levels`` (190 s, ``--out build/signoff/top-levels``)
passed the engine's item and failed only on the pending row ``zdec_top:levels``, under which
nothing failed any more; the row was removed. The top's whole run signoff-12, made before this
engine run, is OPEN on levels; no whole top run has been made since.
