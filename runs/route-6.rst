route-6: the register-block mends, scan_en timed in shift, and the top's repair settings
========================================================================================

``make all THREADS=8`` in the working tree of commit 5c3e632 (RTL of 9b99767). Changes since
route-5:

- RTL: the register block drops a load command that waits for descriptor-queue room when its
  request falls (``reg_rst_n``), and STATUS[15:8] also shows load commands that the queue has
  accepted and the dispatcher has not started. The top gains 130 cells (82,165); the engine is
  unchanged (97,637).
- Constraints: shift mode no longer holds ``scan_en`` by case analysis at either level, and times
  it with the 1.0 ns budget of every shift port. The flow frees ``scan_en`` in its one mode with
  ``set_max_delay 5000`` (the shift period) in place of the old setup false path, and writes the
  timing views with ``scan_en`` free. The final stage hands off the committed mode constraints.
- Top only: setup repair behind the clock tree keeps 40 ps in hand, and setup repair on global
  routes may rebuild logic (``flow/top/cts.tcl``, ``flow/top/route.tcl``).

Why the top's repair settings
-----------------------------

With the first two changes alone the top came out of the ECO stage at -156 ps (TNS -54 ns), on
the write-data enable that ``axi_wr_wready`` (375 ps input budget) drives into some 290 write
data and strobe registers. Those registers are clocked about 120 ps ahead of the mean arrival
that the port budget counts from at SS, so the cone has little room. Global routes added 50 to
100 ps to it (-48 ps before repair on global routes, from met at the clock tree), and setup
repair there put three hold buffers on its shared net (-112 ps); the ECO stage gained nothing on
it. Route-5 had met the same path (+12.9 ps) because its clock-tree repair had rebuilt the cone
into an OR2 and an OA21 with two buffers. Trials from the same placement, each through the ECO
stage with eight threads:

.. list-table::
   :header-rows: 1

   * - top, from route-6's placement
     - routed, before the ECO (ps)
     - after the ECO (ps)
   * - no change
     - -156.4
     - -156.4
   * - setup margin 40 ps behind the clock tree
     - -38.1
     - -14.0 (the same enable, hold buffers now at its ends)
   * - as above, with more ECO rounds or ``-all_gains``
     - -38.1
     - -14.0
   * - margin 40 ps and logic rebuilt on global routes
     - -39.2
     - +0.07

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS (ps)
     - engine hold (ps)
     - top WNS / TNS (ps)
     - top hold (ps)
   * - placement
     - +7.9 / 0
     - -
     - +35.4 / 0
     - -
   * - clock tree
     - +6.2 / 0
     - +10.0
     - +0.1 / 0
     - +6.3
   * - global route, after repair (estimate)
     - -5.8 / -82
     - +10.5
     - -81.8 / -9,374
     - +10.0
   * - routed, extracted, before the ECO
     - -5.2 / -6
     - +9.4
     - -39.2 / -3,830
     - +8.0
   * - after the ECO (one round at the engine, four at the top)
     - +9.0 / 0
     - +9.4
     - +0.07 / 0
     - +8.7

Both levels: 0 router markers, 0 unrouted nets, 0 wiring and supply faults (``6_final_checks``),
floorplan check and scan chains pass. The engine's netlist, DEF and views came out identical
when its clock-tree and route stages were run again with the new level settings (none for the
engine).

The top's worst path after the ECO is the loader's write data into bank 7's context memory
(``u_loader.write_data[249]`` to ``wd_in``), a path whose memory timing is typical-only, so the
+0.07 ps is an estimate and leaves no margin for sign-off's own timing.

Scan enable
-----------

On route-5's layout, a flat shift run with ``scan_en`` free failed by 498 ps at engine SE pins:
the tree took 2.1 ns in the top and up to 2.0 ns more in an engine, as chains of buffers built
for slew alone. On route-6 the engine's own shift timing from ``scan_en`` meets with 2,325 ps
(arrival 1.52 ns after the port at SS), and in the top's flow timing every ``scan_en`` path is
met (the worst path of the group that holds them is ``rst_n``, +5.8 ps).

Own checks on route-6
---------------------

- ``make flat-timing``: SS func misses by 3.9 ps (TNS -0.02 ns) on 18 write-data registers behind
  ``axi_wr_wready``, where the top's own extraction meets; hold +10.9 ps at SS and +8.4 ps at FF;
  shift +493 ps at SS and +2,230 ps at FF, both on ``scan_en`` into engine SE pins. Listed as
  pending (``flat.SS.func.setup.top``).
- ``make ir-split``: engine 0.61% (VDD) and 0.62% (VSS), over its 0.5% share; top 1.33% and
  1.49%; sums 1.94% and 2.10% against 2.5%.
- ``make equiv``: both routed netlists EQUIVALENT.
- ``make scan-shift`` and ``scan-shift-negative``: every chain of both levels shifts, and the cut
  chain fails.
- ``make early``: sign-off's early checks pass at both levels (PARTIAL, nothing failed).
- The flow gate (``flow/check_flow.py``) now counts 21 unconstrained endpoints in the engine, its
  21 unread inputs, where route-5 counted none; the cause was not found, sign-off's constrained
  check of the engine passes, and the count is listed as pending.
- SLVT share 0% at both levels.

Not checked here: sign-off timing of the top on this layout (see the sign-off records).
