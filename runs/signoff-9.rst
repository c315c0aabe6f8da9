signoff-9: the top's second whole sign-off run on route-5
=========================================================

``signoff run signoff/zdec_top.toml -j 12 --record`` on route-5's top (RTL 06ace08, flow of
c6c169e, GDS of 29c6436 with the memories as black boxes) and the engine's views of the same
layout, in the clone that built route-5. The configuration, bench and pending rows were those of
2cf2cd7, the inputs of signoff-8 with the stale DRC row removed. The run started at 06:21 with 48 GB
of swap and ran alone on the machine but for short simulations and signoff-10. It was still
running when the working session had to stop (see the end).

Lines at the stop (the mutant survivors' notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 241 s
            note: cells inside zdec_engine are not counted
    PASS  design       14 of 14 items passed, 301 s
    PASS  structure    7 of 7 items passed, 311 s
            note: constant outputs that are listed: 10
            note: unread inputs that are listed: 6
    PASS  bench        16 of 16 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 513 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
    PASS  coverage     3 of 3 items passed, 528 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1232 s
    PASS  rtl          6 of 6 items passed, 1603 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
    PASS  placement    4 of 4 items passed, 4412 s
    PASS  crossings    7 of 7 items passed, 5632 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_in
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 7356 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: zdec_engine
    PASS  drc          3 of 3 items passed, 7375 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
            note: the deck ran on 1012 of the die's 5056 windows; --seed draws others
            note: 929126 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed, 10965 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 10993 s
    PASS  slack        36 of 36 items passed, 11002 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: zdec_engine
    PASS  corners      11 of 11 items passed, 11004 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 12514 s
    PASS  power        4 of 4 items passed, 17809 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, zdec_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       11 of 11 items passed, 20476 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
            note: fakeram_256x64 is not placed at this level, so its views were not compared
            note: fakeram7_256x34 is not placed at this level, so its views were not compared

Timing
------

All six sessions met. The worst paths, from their reports (in ns)::

    session     setup    worst setup path                              hold     worst hold endpoint                 engine clock pins
    func/SS     0.0429   rst_n -> u_core_reset.u_sync.stage1           0.0258   u_axi_wr...u_beats.store[15][63]    min period met by 0.0124
    func/TT     0.2538   rst_n -> u_core_reset.u_sync.stage1           0.0129   u_axi_rd.r_data[122]                min period met by 0.166
    func/FF     0.3771   rst_n -> u_core_reset.u_sync.stage1           0.0042   u_axi_rd.r_data[59]                 min period met by 0.242
    shift/SS    4.6414   u_reg_port.request_addr[7] -> u_reg           0.0258   u_axi_wr...u_beats.store[15][63]    min period met by 4.18
    shift/TT    4.7631   u_reg_port.request_addr[7] -> u_reg           0.0129   u_axi_rd.r_data[122]                min period met by 4.33
    shift/FF    4.8288   u_reg_port.request_addr[7] -> u_reg           0.0042   u_axi_rd.r_data[59]                 min period met by 4.41

Slew and capacitance were within their limits in every session. The worst slew slack is 124 ps at
SS, on a content bank's clock pin. The paths that touch the memories are estimates, since their
timing views are typical only, and the engines are timed by their own views, not flat (flat timing
is ``make flat-timing``, route-5).

Routing
-------

The routing check reads the layout back and checks it for the routing rules in vertical strips,
one at a time. Its first nine strips, from the die's west edge to x = 406 um, held 257 markers,
all between or within signal nets and none on a block: 153 LEF58 end-of-line keep-out, 29
corner, 27 metal spacing, 25 minimum step or area and 23 LEF58 spacing end-of-line, on M2 (95),
M3 (96), M4 (19), M5 (18), M6 (28) and M7 (1). Most lie from x = 320 to 345 um, in the
spine's western crossbar channel (x = 317 to 356 um), where the bank read data and the load bus
run north-south::

    strip (um)        markers
    0 - 74               0
    74 - 145             0
    145 - 217            4
    217 - 276           11
    276 - 309           15
    309 - 331           90
    331 - 347           43
    347 - 372           81
    372 - 406           13

The router ended route-5 with 0 markers, and its own checker, run by hand on the same database,
counts 0 on the strip from 309 to 331 um and 0 over the whole die. Of the 166 nets that the first eight strips' markers name, 164 have the same wires
in the detailed route's DEF (``6_route.def``) as in the final one, so the markers come from the
detailed route and not from the ECO stage. The first marker read by hand, an
end-of-line keep-out on M2 at (324.923, 15.516), lies on the edge of a short M2 patch that the
router added to one of its two nets (a ``RECT`` in the DEF), and 143 of the 166 nets carry such
patches, against 53% of all the top's nets. The cause of the difference between the two checkers
is not yet found. The engine's routing check passed with 0 violations on the same flow (signoff-6).
Later, ``routing-rules-1.rst`` found that the check's rule engine moves its verdicts with the gcell
grid, and the row became a tool fault.
The markers are listed as the pending row ``zdec_top:routing:rules``, written after the run
started, so this run fails on them.

The stop
--------

The working session had to stop at 12:15, and the run was stopped with it, 5 h 54 min in. By then
macros had passed as well, the drop check had finished VDD and was on VSS, and the routing check
was on its tenth strip. Not run to their end: ir, routing, clocks, sdc, constrained, exceptions,
levels, goals and record, so the run has no verdict and ``runs/signoff.csv`` is not updated. The
drop check alone takes over 45 minutes a rail here, and the whole run needs about seven hours on
this machine.

Correction
----------

The setup column above is the first path of each session's ``setup.rpt``, not the worst path over
all path groups. On the same layout sign-off's own items (``signoff-12.rst``) give func/SS setup
+3.0 ps (a dictionary bank's memory read data into the top's return register, an estimate since
the memory's timing view is typical only), func/TT +126.4 ps, func/FF +187.4 ps and shift setup
1.73 to 2.92 ns. The hold figures above are right.
