signoff-2: the engine's second whole sign-off run
=================================================

``signoff run signoff/zdec_engine.toml -j 4 --record`` on the routed engine of a clean checkout of
commit b3efc30 (the RTL and layout of 68f3fa3, route-1, with the unread fill bits listed under
``[[allow]]``). It took 2 h 38 min on a shared machine; the workload's gate-level model and the DRC
windows took most of it. It wrote ``runs/signoff.csv``. The verdict line::

    SIGNOFF FAIL zdec_engine (not signed off): 20 passed; failed: ir, slack;
    open: mutants, gatesim, structure, drc

Timing, power and drop ran this time, since the clock nets no longer carry backslashes. Design,
size, equivalence, placement, grid, crossings, LVS, bench, the RTL check, coverage, power, macros,
electrical, parasitics, corners, routing, exceptions, constrained, clocks and SDC passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what followed
   * - slack
     - ``setup/func/SS: -0.04117 ns``, copy 0's table ``rd_out[44]`` to copy 3's ``addr_in[4]``;
       337 of 40,452 endpoints, 3.825 ns in all
     - route-3 turned the north table pairs over and clocked all eight tables from one tree net;
       its own sign-off timing run read +20.5 ps
   * - ir
     - ``drop/VDD: 0.729 %``, ``drop/VSS: 0.71371 %`` against 0.5, at a clock buffer near
       (181.3, 64.5) um, workload activity at the typical corner
     - open; the engine grid needs denser straps
   * - structure
     - ``drivers``: ``scan_out[0]`` to ``[3]``
     - route-3's stitch removes the tie buffers; structure passed on its layout
   * - gatesim
     - all 18 items fail from start seed 2 and from all ones: ``1251 completion for tag 071, which
       is not outstanding``
     - the bench judged ``cpl_valid``'s start state in the power-on reset; fixed in the bench
       (c671678), not yet rerun here
   * - drc
     - ``M4.S.2``: 380 and ``M4.W.5``: 6 markers, 125 of 621 windows
     - at the fakeram abstracts' M4 pin edges (route-3's record); open
   * - mutants
     - 25 of 30 (bar 26)
     - mutant 18 is caught by the raw-copy run since fef5be7

The power figure was 146.1 mW at the typical corner with the workload's activity. The flow's own
report read -68.4 ps where sign-off read -41.2 ps on the same layout. The flow's final report
loads both corners in one session, and flat timing with one corner a session agrees with sign-off
(-44.2 ps), so the flow's figure is the pessimistic one.
