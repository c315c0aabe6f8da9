signoff-16: the top's whole sign-off run on route-6
===================================================

``signoff run signoff/zdec_top.toml -j 12 --record`` ran on route-6's top (``route-6.rst``) at
commit 23905d8 (the configuration of 56d6ecd: each engine draws 145.39 mW, its own power in
``signoff-14.rst``), sign-off version 1.6d, from 16:48 on 2026-12-26, with 48 GB of swap. Beside it
ran only short layout-tool analyses of the top's drop and the engine's unconstrained endpoints
(``make ir-points``, ``make unconstrained-probe``, under a minute each).

The run ended after 5 h 43 min with **SIGNOFF OPEN**: 26 checks passed, and the open ones are on their
pending rows.

Lines (notes left out; a bracketed reason is the pending row as it stood during the run, and the
two drop rows were rewritten after it, as below; lines over 300 characters are cut)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 184 s
    PASS  design       14 of 14 items passed, 214 s
    PASS  structure    7 of 7 items passed, 234 s
    PASS  bench        16 of 16 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  coverage     3 of 3 items passed, 397 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 881 s
    PASS  rtl          6 of 6 items passed, 942 s
    PASS  crossings    9 of 9 items passed, 1568 s
    PASS  grid         7 of 7 items passed, 5962 s
    PASS  macros       11 of 11 items passed, 7157 s
    PASS  power        4 of 4 items passed, 7260 s
    PASS  lvs          7 of 7 items passed, 7816 s
    PASS  drc          3 of 3 items passed, 8440 s
    PASS  electrical   13 of 13 items passed, 8715 s
    PASS  parasitics   3 of 3 items passed, 8720 s
    OPEN  slack        35 of 36 items passed, 8726 s
            fail setup/func/SS: -0.005816 ns (at least 0), axi_wr_wready to u_axi_wr.axi_wr_wdata[34]$_DFFE_PP_/D; 41 of 56670 endpoints miss, by 0.03982 ns in all [open: -5.8 ps at SS on route-6 (41 of 56,670 endpoints, TNS -0.04 ns), all from axi_wr_wready into write-data registers, whose clock com...
    PASS  corners      11 of 11 items passed, 8726 s
    PASS  placement    4 of 4 items passed, 10123 s
    OPEN  ir           0 of 2 items passed, 11471 s
            fail drop/VDD: 6.5846 % (at most 2), 46.1 mV at u_engine2 (651.888, 174.789) [open: 6.58 % (46.1 mV) against the top's 2 % share on route-6, at the engine instances, with each engine drawing its own whole run's 145.39 mW (power.macro_mw, signoff-14; estimate: typical-only memory power); m...
            fail drop/VSS: 7.218 % (at most 2), 50.5 mV at u_engine2 (651.888, 174.405) [open: 7.22 % (50.5 mV) against the top's 2 % share on route-6, at the engine instances, with each engine drawing its own whole run's 145.39 mW (power.macro_mw, signoff-14; estimate: typical-only memory power); ma...
    PASS  exceptions   3 of 3 items passed, 14725 s
    PASS  clocks       16 of 16 items passed, 14727 s
    PASS  constrained  19 of 19 items passed, 14729 s
    PASS  sdc          21 of 21 items passed, 14730 s
    PASS  routing      6 of 6 items passed, 20541 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail throughput_per_width: 2.4759 (at least 2.5) [open: 19.807 bytes a cycle over an 8-byte engine width, 2.476 against 2.5 (workload run, seed 1): engine 1 holds dictionaries 2 and 3 and sets the figure since every dictionary stays on its holder]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN zdec_top (not signed off): 26 passed; open: ir, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

Timing
------

The worst path of the func/SS, func/FF and shift/SS sessions over every path group
(``timing/MODE/CORNER/sta.tsv``), in ns::

    session     setup     worst setup path                                     hold
    func/SS    -0.0058    axi_wr_wready -> u_axi_wr.axi_wr_wdata[34]           0.0128
    func/FF     0.1920                                                         0.0085
    shift/SS    0.6438    scan_en -> the engines' scan_en pins                 0.0128

The figures equal signoff-15's on the same database: setup at SS misses by 5.8 ps on 41 of
56,670 endpoints (TNS -0.04 ns), all write-data registers behind ``axi_wr_wready``, listed.

Drop
----

The drop check reads 6.58% on VDD (46.1 mV) and 7.22% on VSS (50.5 mV) against the top's 2%
share, at ``u_engine2``, as in signoff-15. Total power 766 mW with the engines. The run's current
files (``ir/VDD.current.csv``, ``ir/VSS.current.csv``) show where the figure comes from. For
``u_engine0``, 84 M6 segments meet the engine's centre line, x = 137.05 um: one either side on
each of the engine's 42 VDD pins, which run its whole 268 um width. Their currents add to
207.7 mA, the engine's 145.39 mW at 0.7 V, and each pin's current flows from the M7 straps at
x = 124.25 and 144.25 um (13 and 7 um from the line) to that point; the segments further out
carry 0.3 uA to 0.23 mA on the pin at y = 64.09 um. VSS gives the same sum, 207.7 mA. The check therefore loads each
engine at the middle of each supply pin, where the engine's cells draw over its whole area and its
own sign-off feeds each pin over its whole length. The top's own cells read at worst 12.3 mV
(1.76%) on VDD and 15.6 mV (2.22%) on VSS, beside the centre line of ``u_engine2`` and
``u_engine3`` (x = 645 to 648 um, y = 289 to 295 um).

Both drop rows are now tool rows (their reason starts with "tool:"). Our own analysis stands in:
``make ir-points`` analyses the same grid with the layout tool at sign-off's 0.7 V, with each bump
a point and each engine at 145.39 mW, and the analysis spreads each engine's load over the vias
between its pins and the top's straps. It reads 1.67% on VDD and
2.01% on VSS (cells at the timer's estimate, 833 mW in all), so VSS misses the share by 0.01%
there too. ``make ir-split`` (16 um bump pads, 0.63 V, the engines at 215 mW) reads the top at
1.33% and 1.49%.

Unconstrained endpoints in the flow gate
----------------------------------------

``make unconstrained-probe`` on route-6's engine counts 0 unconstrained endpoints under the
committed functional constraints, 0 with ``scan_en``'s case analysis removed, and 21 after the
flow's ``set_max_delay 5000 -from scan_en``. The same steps on the top count 6 in each. The
pending row of the engine's 21 now names that cause.
