Runs
====

One row per run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) in
``func`` mode, with ideal clocks before the clock tree. Cells are synthesized standard cells of
one level (the top's count leaves out the four engines). A dash means the stage was not reached.
Up to route-4 the flow's final stage timed the routed design on placement estimates, since its
extraction never reached the timer (``route-5.rst``), so the routed slacks of route-1 to route-4
are estimates unless marked extracted.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - place-1
     - zdec_engine
     - before 0fb266e
     - placement
     - -52
     - n/a
     - -
     - -
     - -
     - 62,914
     - n/a
   * - place-2
     - zdec_engine
     - 42547f5
     - placement
     - -154
     - -55.4
     - -
     - -
     - -
     - 83,365
     - 37,086
   * - place-2
     - zdec_top
     - 42547f5
     - placement
     - -37
     - -0.10
     - -
     - -
     - -
     - 83,146
     - 294,999
   * - place-3
     - zdec_engine
     - d4045c8 (literal path), 42547f5 (rest)
     - placement
     - +18
     - 0.00
     - -
     - -
     - -
     - 86,209
     - 37,493
   * - route-1
     - zdec_engine
     - 19478a8
     - detailed route, extracted
     - -68 (placed -33, tree -71)
     - -16.7
     - +10.1
     - 0 (5 edges left to the detailed router)
     - 0
     - 97,637
     - 40,399
   * - route-1
     - zdec_top
     - cbba5c8
     - clock tree
     - +1.4 (placed +48.3)
     - 0.00
     - +10.0
     - -
     - -
     - 82,070
     - 309,618
   * - signoff-1
     - zdec_engine
     - bb9f69f
     - whole sign-off run (partial results)
     - not timed (parasitics unreadable)
     - -
     - -
     - -
     - 386 (M4 spacing and width); LVS pass
     - 97,637
     - -
   * - equiv-1
     - zdec_top
     - 68f3fa3
     - clock tree, proven equivalent to the RTL
     - +1.4
     - 0.00
     - +10.0
     - -
     - -
     - 82,070
     - 309,618
   * - route-2
     - zdec_top
     - 68f3fa3
     - detailed route, extracted
     - -19.7 (sign-off order -7.1; global route -22)
     - -0.15
     - +9.2
     - 712 at global route, 754 after repair
     - 0
     - 82,070
     - 311,237
   * - route-3 (run c)
     - zdec_engine
     - 68f3fa3
     - detailed route, extracted
     - +3.4 (placed +1.2, tree +1.0)
     - 0.00
     - +9.9
     - 2 edges left to the detailed router
     - 0
     - 97,637
     - 40,686
   * - route-3 (run f)
     - zdec_engine
     - 68f3fa3
     - detailed route, extracted
     - -8.0 (placed -6.2, tree +2.8)
     - -0.009
     - +10.1
     - 1 edge left to the detailed router
     - 0
     - 97,637
     - 40,622
   * - signoff-2
     - zdec_engine
     - 68f3fa3
     - whole sign-off run, recorded
     - -41.2 (sign-off)
     - -3.83
     - +8.0
     - -
     - 386 (M4 spacing and width, 125 of 621 windows)
     - 97,615
     - 16,766 (cells)
   * - route-4
     - zdec_engine
     - 06ace08 (flow of 0b3f508)
     - detailed route, GDS and views
     - -14.5 on placement estimates; +10.4 extracted (placed -9.2, tree +4.3)
     - -0.037; 0 extracted
     - +10.1; +10.2 extracted
     - 1 edge left to the detailed router
     - 0
     - 97,637
     - -
   * - route-4
     - zdec_top
     - 06ace08 (flow of 0b3f508)
     - detailed route, GDS and views
     - -13.1 on placement estimates; -14.0 extracted (placed +44.8, tree +4.6)
     - -0.69; -0.43 extracted
     - +9.0; +9.1 extracted
     - 352 at global route, cleared by the detailed router
     - 0
     - 82,035
     - -
   * - signoff-4
     - zdec_engine
     - 06ace08 (route-4's layout)
     - whole sign-off run, recorded: OPEN (drc, electrical)
     - +16.2 (sign-off)
     - 0
     - +8.3
     - -
     - 442 (M4 spacing and width, 125 of 621 windows)
     - 97,615
     - 16,782 (cells)
   * - route-5
     - zdec_engine
     - 06ace08 (flow of c6c169e)
     - ECO on the routed design, extracted, GDS and views
     - +12.4 (before the ECO +12.4)
     - 0
     - +9.0 (before the ECO +4.8)
     - 4 edges left to the detailed router
     - 0
     - 97,637
     - 40,476 (design)
   * - route-5
     - zdec_top
     - 06ace08 (flow of c6c169e)
     - ECO on the routed design, extracted, GDS and views
     - +6.0 (before the ECO -20.5)
     - 0 (before the ECO -0.14)
     - +8.2
     - 878 at global route, cleared by the detailed router
     - 0
     - 82,035
     - 311,477 (design)
   * - signoff-6
     - zdec_engine
     - 06ace08 (route-5's layout)
     - whole sign-off run, recorded: OPEN (drc)
     - +17.7 (sign-off)
     - 0
     - +7.3
     - -
     - 442 (M4 spacing and width, 125 of 621 windows)
     - 97,615
     - 16,843 (cells)
   * - signoff-7
     - zdec_engine
     - 06ace08 (route-5's layout, GDS of 29c6436)
     - sign-off's drc, lvs and macros alone, memories as black boxes
     - -
     - -
     - -
     - -
     - 0 (125 of 621 windows)
     - 97,615
     - -
   * - signoff-8
     - zdec_top
     - 06ace08 (route-5's layout, GDS of 29c6436)
     - whole sign-off run, recorded (first attempt killed for memory)
     - see ``signoff-8.rst``
     - -
     - -
     - -
     - 0 (1,012 of 5,056 windows)
     - 82,035
     - -
   * - signoff-9
     - zdec_top
     - 06ace08 (route-5's layout, GDS of 29c6436)
     - whole sign-off run, stopped after 5 h 54 min
     - see ``signoff-9.rst``
     - -
     - -
     - -
     - 0 (1,012 of 5,056 windows)
     - 82,035
     - -
   * - routing-rules-1
     - zdec_top
     - 06ace08 (route-5's layout)
     - the routing check's rule engine under moved gcell grids
     - see ``routing-rules-1.rst``
     - -
     - -
     - -
     - 777 (OpenROAD, x 300-380 um); 0 (router, whole die)
     - -
     - -
   * - signoff-13
     - zdec_engine
     - 06ace08 (route-5 rebuilt at a673a73)
     - whole sign-off run, 47 min: SIGNOFF PASS
     - +17.7 (sign-off)
     - 0.00
     - +7.3
     - -
     - 0 (125 of 621 windows)
     - 97,615
     - 16,843
   * - signoff-12
     - zdec_top
     - 06ace08 (route-5 rebuilt at a673a73)
     - whole sign-off run, 4 h 45 min: SIGNOFF OPEN (levels, goals)
     - +3.0 (sign-off, func SS)
     - 0.00
     - +4.2 (FF)
     - -
     - 0 (1,012 of 5,056 windows); routing rules 0
     - 82,030
     - 22,970
   * - drc-review-1
     - zdec_engine
     - 06ace08 (route-5 rebuilt)
     - sign-off DRC alone, seeds 1 to 6
     - -
     - -
     - -
     - -
     - 0 beyond the stock rules on 360 distinct windows of 621
     - -
     - -
   * - signoff-11
     - zdec_top
     - 06ace08 (route-5's layout, GDS of 29c6436)
     - whole sign-off run, stopped with the session, no verdict
     - see ``signoff-11.rst``
     - -
     - -
     - -
     - 0 (1,012 of 5,056 windows)
     - 82,035
     - -
   * - signoff-10
     - both
     - 06ace08 (bench of 798fa4c)
     - bench, coverage and mutants only
     - see ``signoff-10.rst``
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-6
     - zdec_engine
     - 9b99767 (flow of 5c3e632)
     - ECO on the routed design, extracted, GDS and views
     - +9.0 (before the ECO -5.2)
     - 0 (before the ECO -0.006)
     - +9.4
     - 3 edges left to the detailed router
     - 0
     - 97,637
     - 40,522 (design)
   * - route-6
     - zdec_top
     - 9b99767 (flow of 5c3e632)
     - ECO on the routed design, extracted, GDS and views
     - +0.07 (before the ECO -39.2)
     - 0 (before the ECO -3.8)
     - +8.7
     - 1,236 at global route, cleared by the detailed router
     - 0
     - 82,165
     - 312,102 (design)
   * - signoff-14
     - zdec_engine
     - 9b99767 (route-6's layout)
     - whole sign-off run, recorded: PASS
     - +11.6 (sign-off)
     - 0
     - +7.9
     - -
     - 0 (125 of 621 windows)
     - 97,615
     - 16,889 (cells)
   * - signoff-15
     - zdec_top
     - 9b99767 (route-6's layout)
     - sign-off's function, levels, timing and drop checks in groups (--only)
     - -5.8 (sign-off)
     - -0.04
     - +8.5
     - -
     - -
     - 82,165
     - -
   * - signoff-16
     - zdec_top
     - 9b99767 (route-6's layout)
     - whole sign-off run, 5 h 43 min: SIGNOFF OPEN (slack, ir, goals)
     - -5.8 (sign-off, func SS)
     - -0.04
     - +8.5 (FF)
     - -
     - 0 (1,012 of 5,056 windows); routing rules 0
     - 82,145
     - 23,596
   * - route-7
     - zdec_top
     - 9b99767 (flow of 6714167; engine as route-6)
     - ECO on the routed design with hold padding taken back, extracted, GDS and views
     - +4.2 (constraints read after extraction; before the ECO -39.2)
     - 0 (before the ECO -3.8)
     - +7.4
     - 1,236 at global route, cleared by the detailed router
     - 0
     - 82,165
     - 312,030 (design)
   * - signoff-17
     - zdec_engine
     - 9b99767 (route-7's layout, route-6's engine)
     - whole sign-off run, 56 min: SIGNOFF PASS
     - +11.6 (sign-off, func SS)
     - 0
     - +7.9
     - -
     - 0
     - 97,615
     - 16,889
   * - signoff-18
     - zdec_top
     - 9b99767 (route-7's layout)
     - whole sign-off run, 5 h 19 min: SIGNOFF FAIL (levels: the engine's GDS written again after
       signoff-17); ir and goals open
     - +3.8 (sign-off, func SS)
     - 0
     - +8.5 (FF)
     - -
     - 0 (1,012 of 5,056 windows); routing rules 0
     - 82,145
     - 23,524
   * - signoff-19
     - zdec_engine
     - 9b99767 (route-7's layout, on the engine GDS that the top holds)
     - whole sign-off run, 1 h 25 min: SIGNOFF PASS
     - +11.6 (sign-off, func SS)
     - 0
     - +7.9
     - -
     - 0 (125 of 621 windows)
     - 97,615
     - 16,889
   * - signoff-20
     - zdec_top
     - 9b99767 (route-7's layout, the files of signoff-18)
     - whole sign-off run, 4 h 30 min: SIGNOFF FAIL (levels: started before signoff-19 had
       ended); ir and goals open
     - +3.8 (sign-off, func SS)
     - 0
     - +8.5 (FF)
     - -
     - 0 (1,012 of 5,056 windows); routing rules 0
     - 82,145
     - 23,524
   * - signoff-21
     - zdec_top
     - 9b99767 (the files of signoff-20)
     - ``--only levels``, 2 min: levels passes on signoff-19 (PARTIAL)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

The records are in this folder: ``place-2.rst``, ``place-3.rst``, ``route-1.rst``, ``signoff-1.rst``,
``equiv-1.rst``, ``route-2.rst``, ``route-3.rst``, ``signoff-2.rst``, ``route-4.rst``, ``signoff-3.rst``, ``signoff-4.rst``, ``route-5.rst``, ``signoff-5.rst``,
``signoff-6.rst``, ``signoff-7.rst``, ``signoff-8.rst``, ``signoff-9.rst``, ``signoff-10.rst``,
``routing-rules-1.rst``, ``signoff-11.rst``, ``signoff-12.rst``, ``drc-review-1.rst``, ``signoff-13.rst``,
``route-6.rst``, ``signoff-14.rst``, ``signoff-15.rst``, ``signoff-16.rst``, ``route-7.rst``, ``signoff-17.rst``, ``signoff-18.rst``,
``signoff-19.rst``, ``signoff-20.rst``, ``signoff-21.rst``.
