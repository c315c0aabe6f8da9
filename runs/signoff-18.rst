signoff-18: the top's whole sign-off run on route-7
===================================================

``signoff run signoff/zdec_top.toml -D build=build -j 14 --record --out build/signoff/zdec_top``
ran on route-7's top (``route-7.rst``; ``make all THREADS=8`` at commit 157e32b rebuilt only the
GDS merge and the pictures, from route-7's databases) at commit 157e32b, sign-off version 1.6d,
from 06:36 on 2026-12-27, with 48 GB of swap. Nothing else ran beside it but reads of its
reports.

The run ended after 5 h 19 min with **SIGNOFF FAIL**: 26 checks passed; ir and goals are open on
their pending rows, and the hierarchy check (levels) failed, as below.

Lines (notes left out; a bracketed reason is the pending row as it stood during the run, cut
here; lines over 300 characters are cut)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 164 s
    PASS  design       14 of 14 items passed, 198 s
    PASS  structure    7 of 7 items passed, 204 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 354 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  placement    4 of 4 items passed, 713 s
    PASS  mutants      2 of 2 items passed, 739 s
    PASS  rtl          6 of 6 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 4723 s
    PASS  grid         7 of 7 items passed, 5830 s
    PASS  crossings    9 of 9 items passed, 6339 s
    PASS  lvs          7 of 7 items passed, 6747 s
    PASS  power        4 of 4 items passed, 8031 s
    PASS  electrical   13 of 13 items passed, 8594 s
    PASS  parasitics   3 of 3 items passed, 8605 s
    PASS  slack        36 of 36 items passed, 8609 s
    PASS  corners      11 of 11 items passed, 8609 s
    OPEN  ir           0 of 2 items passed, 12637 s
            fail drop/VDD: 6.5846 % (at most 2), 46.1 mV at u_engine2 (651.888, 174.789) [open: tool: 6.58 % (46.1 mV) against the top's 2 % share on route-6, at the engine instances (signoff-16; estimate: typical-only memory power). Sign-off loads each engine's 145.39 mW (power.macro_mw, the engine's o
            fail drop/VSS: 7.2179 % (at most 2), 50.5 mV at u_engine2 (651.888, 174.405) [open: tool: 7.22 % (50.5 mV) against the top's 2 % share on route-6, at the engine instances (signoff-16; estimate: typical-only memory power), with each engine's 145.39 mW loaded at the middle of each of its 42 M6
    PASS  macros       11 of 11 items passed, 12805 s
    PASS  exceptions   3 of 3 items passed, 14431 s
    PASS  clocks       16 of 16 items passed, 14432 s
    PASS  constrained  19 of 19 items passed, 14433 s
    PASS  sdc          21 of 21 items passed, 14433 s
    PASS  routing      6 of 6 items passed, 19135 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail zdec_engine: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        2 of 3 items passed, 0 s
            fail throughput_per_width: 2.4759 (at least 2.5) [open: 19.807 bytes a cycle over an 8-byte engine width, 2.476 against 2.5 (workload run, seed 1): engine 1 holds dictionaries 2 and 3 and sets the figure since every dictionary stays on its holder]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL zdec_top (not signed off): 26 passed; failed: levels; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

The hierarchy check
-------------------

``levels`` failed with "zdec_engine: no run of its own has judged this GDS". The engine's run
(signoff-17, at 05:24 on 2026-12-27) judged an engine GDS whose sha256 begins cf71e474; the
``make all`` of this run's build, in a new checkout, wrote the engine's GDS again at 06:27 from
the same database (sha256 d353dd8c), since the GDS merge was keyed by file dates and the
checkout gave ``flow/gds.py`` a new date. The merge writes the time of writing into the file, so
the bytes differ. The top's GDS of this run was merged from the new engine GDS. No engine run
has judged that GDS, so the check fails on the order of the runs, not on the layout. Commit
b801803 keys the merge by content (``Makefile``), so that a new checkout no longer writes the GDS
again; the GDS files of this run were kept. Still to run: the engine's whole sign-off on this GDS,
then the top's levels check.

Afterwards: the engine's run on this GDS passed (``signoff-19.rst``); the top's next whole run,
started before that one had ended, failed levels again (``signoff-20.rst``); ``--only levels`` then
passed (``signoff-21.rst``).

Timing
------

The worst path of each session over every path group (``timing/MODE/CORNER/sta.tsv``), in ns::

    session     setup     worst setup path                                     hold
    func/SS     0.0038    axi_wr_wready -> u_axi_wr.w_skid_valid               0.0124
    func/FF     0.1981    axi_wr_awready -> u_axi_wr.aw_skid_valid             0.0085
    shift/SS    0.6434    scan_en -> u_engine0/scan_en                         0.0124
    shift/FF    2.3075    scan_en -> u_engine0/scan_en                         0.0085

They equal route-7's ``--only slack,electrical`` group (``route-7.rst``). Setup at SS meets by
3.8 ps (``setup_slack_ns`` 0.00383 in ``runs/signoff.csv``, signoff-16 -0.005816).

Other figures
-------------

- DRC: 3 of 3 items pass on 1,012 of the die's 5,056 windows; the rest were not run.
- Drop: 6.58% on VDD (46.1 mV) and 7.22% on VSS (50.5 mV) at ``u_engine2``, as signoff-16 on
  route-6; both rows are tool rows with ``make ir-points`` standing in (1.67% and 2.01% on
  route-7). Power 765.5 mW with the engines.
- Mutants: the five control survivors of signoff-16 (91, 92, 93, 99, 108) survive again.
- Throughput goal 2.476 against 2.5, as before.
