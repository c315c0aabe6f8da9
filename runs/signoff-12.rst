signoff-12: the top's fourth whole sign-off run, on route-5 rebuilt
===================================================================

The machine was replaced between working sessions, and its build folder went with it. Route-5 was
built again from the committed files with ``make all THREADS=8`` at commit a673a73 (the flow of
c6c169e, GDS stage of 29c6436, RTL of 06ace08), in 17 minutes from synthesis to the top's
views and pictures. The flow's own figures came out as route-5's: engine setup +12.38 ps and hold
+8.95 ps, top setup +5.98 ps and hold +8.20 ps, 0 router markers, 0 unrouted nets and 0 wiring or
supply faults at both levels, and the floorplan check passed.

``signoff run signoff/zdec_top.toml -j 14 --record`` then ran on that layout with sign-off
version 1.6d, from 22:20 on 2026-12-25, with 48 GB of swap. Beside it ran only the engine's DRC
windows review (``drc-review-1.rst``) and one short fill-count probe.

The run ended at 03:05 on 2026-12-26, after 4 h 45 min, with the top's first verdict of a whole
run: **SIGNOFF OPEN**, 27 checks passed, open levels and goals, both on their pending rows.
Lines (the mutant survivors' notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 157 s
            note: cells inside zdec_engine are not counted
    PASS  structure    7 of 7 items passed, 196 s
            note: constant outputs that are listed: 10
            note: unread inputs that are listed: 6
    PASS  design       14 of 14 items passed, 198 s
    PASS  bench        16 of 16 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 317 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
    PASS  coverage     3 of 3 items passed, 331 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 569 s
    PASS  crossings    7 of 7 items passed, 604 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_in
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  rtl          6 of 6 items passed, 775 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
    PASS  grid         7 of 7 items passed, 2252 s
    PASS  placement    4 of 4 items passed, 4565 s
    PASS  power        4 of 4 items passed, 5066 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, zdec_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  electrical   13 of 13 items passed, 5528 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 5535 s
    PASS  slack        36 of 36 items passed, 5538 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: zdec_engine
    PASS  corners      11 of 11 items passed, 5538 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 7589 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
            note: fakeram_256x64 is not placed at this level, so its views were not compared
            note: fakeram7_256x34 is not placed at this level, so its views were not compared
    PASS  ir           2 of 2 items passed, 8698 s
            note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 130 points of power.sources
    PASS  exceptions   3 of 3 items passed, 10142 s
    PASS  constrained  19 of 19 items passed, 10142 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 10142 s
    PASS  sdc          21 of 21 items passed, 10143 s
    PASS  lvs          7 of 7 items passed, 12427 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: zdec_engine
    PASS  drc          3 of 3 items passed, 14861 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
            note: the deck ran on 1012 of the die's 5056 windows; --seed draws others
            note: 929126 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 17092 s
            note: nothing fails under the pending row zdec_top:routing:rules in signoff 1.6d: remove the row if its fault is mended
    OPEN  levels       0 of 1 items passed, 0 s
            fail zdec_engine: no run of its own has judged this GDS; see 'signoff help levels' [open: the engine's last whole run (signoff-6, route-5) is OPEN: drc, and was made on the GDS that drew the memory abstracts; on the present GDS only the engine's decks were run (signoff-7: drc, lvs and macros pass)]
    OPEN  goals        2 of 3 items passed, 0 s
            fail throughput_per_width: 2.4759 (at least 2.5) [open: 19.807 bytes a cycle over an 8-byte engine width, 2.476 against 2.5 (workload run, seed 1): engine 1 holds dictionaries 2 and 3 and sets the figure since every dictionary stays on its holder]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_decoded_bytes_per_cycle=19.807 bench_engine_width_bytes=8 bench_match_read_cycles=7 bench_table_fill_cycles=262 bench_cycles=16819 synth_cells=82030 die_area_um2=4.9803e+05 core_area_um2=4.9191e+05 cell_area_um2=22970 wire_length_um=2.5796e+06 power_mw=182.78 period_ns=0.833 setup_slack_ns=0.003045 hold_slack_ns=0.004204 timed_endpoints=1.1421e+05 exceptions=20 excepted_endpoints=376 max_delays_ns=9.166 throughput_per_width=2.4759
    SIGNOFF OPEN zdec_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Timing, from the items of ``report.json`` (the worst path of each session over every path group),
in ns::

    session     setup     worst setup path                                    hold
    func/SS     0.0030    bank 0 memory rd_out[241] -> u_return.ret_data[241]  0.0258
    func/TT     0.1264    axi_wr_wready -> u_axi_wr.axi_wr_wdata[169]          0.0129
    func/FF     0.1874    axi_wr_wready -> u_axi_wr.axi_wr_wdata[169]          0.0042
    shift/SS    1.7288    scan_in[14] -> u_engine3/scan_in[2]                  0.0258
    shift/TT    2.4975    scan_in[14] -> u_engine3/scan_in[2]                  0.0129
    shift/FF    2.9169    scan_in[14] -> u_engine3/scan_in[2]                  0.0042

Output setup at SS is +84.9 ps, the engines' clock pins meet their minimum period by 12.4 ps at
SS, and register-port skew is 3.8 ps against 166.7 ps.

Correction to earlier records: signoff-8, signoff-9 and signoff-11 gave func/SS setup as +42.9 ps
and shift setup as 4.64 to 4.83 ns. Those were the first path of each session's ``setup.rpt``
(``rst_n`` to the core reset synchronizer, and the register port), not the worst path over all
groups. The same layout's worst func/SS setup is +3.0 ps, on the read data of a dictionary bank's
memory into the top's return register, a path whose memory timing is typical-only and so an
estimate. The hold figures of those records were right.

Paths that touch the memories are estimates, since their timing views are typical only. The drop
check reads 0.85% on VDD (5.96 mV at a clock leaf buffer) and 1.07% on VSS (7.48 mV at a bank
memory's clock pin) against 2% each, at the 130 bump points of each rail, an estimate for the
same reason and because the engines draw what their views state.

Routing
-------

Sign-off 1.6d's routing check keeps a rule marker only where the router's checker reports it at
every tile size. Its first pass (17 um tiles, 17 strips) reported 467 markers, the same counts by
strip as signoff-11 (0, 4, 11, 15, 90, 43, 81, 13, 23, 126, 39, 20, 2, then 0); its second pass
(21.3 um tiles) reported 349, none at a place of the first pass, so no third pass ran and
``rules`` passed with 0 violations, together with opens (0 of 172,417 signal nets), shorts, inside,
top_layer and top_supply_layer. This is what ``routing-rules-1.rst`` found by hand. The pending row
``zdec_top:routing:rules`` ("tool:") had nothing under it, and was removed after the run.

Open items
----------

- levels: "no run of its own has judged this GDS" for ``zdec_engine``. No whole run of the engine
  on the present GDS had ended; its row stays.
- goals: throughput_per_width 2.4759 against 2.5 (19.807 bytes a cycle), as listed.

Figures written to ``signoff.csv`` include power 182.78 mW (an estimate), wire length 2.58 m,
114,210 timed endpoints and 82,030 synthesized cells at the top level.

Why the run is long
-------------------

The top's DEF holds 5,848,439 components, 5,653,067 of them filler cells (FILLER and FILLERxp5,
0.108 and 0.054 um wide), so sign-off's own database of the layout is 1.49 GB. Sign-off plans
memory at 60 bytes of its own and 22 bytes for each tool run per database byte, against 80% of
this machine's 47 GB, so each tool run on the database waits until no other holds memory: the
timing, grid, drop, macro and routing runs go one at a time, most of them on one core. A probe in a
scratch folder filled the same ECO database with decap cells first (DECAPx10 down to DECAPx1, then
the fillers): 563,691 decaps and 90,777 fillers, 849,840 instances in all, and a DEF of 334 MB
against 767 MB. Sign-off would still run one large tool at a time on such a database, and the
decaps' M1 shapes, placed after routing, would need the router to see them, so the fill was not
changed.
