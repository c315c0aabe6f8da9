signoff-15: the top's checks on route-6, run in groups
======================================================

A whole sign-off run of the top takes about five hours on this machine (``signoff-12.rst``), so on
route-6 the top's checks were run in groups with ``--only``, each with its own ``--out``, sign-off
version 1.6d, on 2026-12-26, beside the engine's whole run (``signoff-14.rst``) and after it. No
group gives a verdict: the lines below are the checks' own. The configuration is that of commit
56d6ecd (each engine draws 145.39 mW in the drop check).

.. list-table::
   :header-rows: 1

   * - group
     - started
     - checks
   * - ``--only lock,design,bench,coverage,mutants -j 4``
     - 12:27
     - all pass: design 14 of 14 (twelve bench runs), bench 16 of 16, lines 98.2% and branches
       97.2%, mutants 30 of 30 and 15 of 20 (survivors 91, 92, 93, 99 and 108, as in
       signoff-10)
   * - ``--only levels -j 2``
     - 13:27
     - levels passes: signoff-14 judged the same GDS and RTL
   * - ``--only timing -j 6``
     - 13:48
     - slack fails at func/SS (listed after this run began, so the run printed FAIL); electrical
       13 of 13, parasitics 3 of 3, corners 11 of 11, clocks 16 of 16, exceptions 3 of 3,
       constrained 19 of 19 and sdc 21 of 21 pass; 7,129 s
   * - ``--only size,structure,equiv,rtl,gatesim,crossings -j 6``
     - 15:15
     - all pass: size, structure 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, crossings
       9 of 9
   * - ``--only ir -j 4``
     - 13:48
     - ir fails on both rails (listed): 6.58% on VDD (46.1 mV) and 7.22% on VSS (50.5 mV), at
       ``u_engine2``; 85 min

An earlier ``--only lock,design,bench,coverage,mutants`` run on the fourteen-run bench failed
design ("bench/runs: 14 runs (at most 12)"), which led the bench to chain its tests. The first
``--only timing`` and ``--only ir`` runs, and one of ``size``, ``structure``, ``equiv``, ``rtl``,
``gatesim`` and ``crossings``, started at 12:42 and 13:40, ended with "No space left on device" at
13:45: scratch layouts of this session had filled the disk. The scratch was removed and the three
groups were run again.

Timing
------

The worst path of each session over every path group (``setup.rpt`` and ``hold.rpt``), in ns::

    session     setup     worst setup path                                     hold
    func/SS    -0.0058    axi_wr_wready -> u_axi_wr.axi_wr_wdata[34]           0.0128
    func/TT     0.1218                                                         0.0121
    func/FF     0.1920                                                         0.0085
    shift/SS    0.6438    scan_en -> u_engine0 (its scan_en pin)               0.0128
    shift/TT    1.7159                                                         0.0121
    shift/FF    2.3073                                                         0.0085

Setup at SS misses by 5.8 ps on 41 of 56,670 endpoints (TNS -0.04 ns), all write-data registers
behind ``axi_wr_wready``. The flow's own timing of the same database reads +0.07 ps and flat timing
-3.9 ps. In shift mode ``scan_en`` is now timed, and its worst path runs through the top's tree
into the engines' ``scan_en`` pins with 0.64 ns to spare at SS. Electrical, parasitics and corners
pass.

Drop
----

With each engine drawing its own run's 145.39 mW, the drop check reads 6.58% on VDD (46.1 mV) and 7.22% on VSS (50.5 mV), against the top's
2% share, the worst points at the engine instances, as the run on route-5's layout had found
(6.59% and 7.23% with 145.61 mW). The figures rest on typical-only memory power and are estimates.

Not run on route-6
------------------

The top's placement, grid, macros, power (other than as the drop check's input), routing, drc and
lvs checks, and goals and record. Their last results are those of signoff-12 on route-5.
