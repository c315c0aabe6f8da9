Runs
====

One row per run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) in
``func`` mode, with ideal clocks before the clock tree. Cells are synthesized standard cells of
one level (the top's count leaves out the four engines). A dash means the stage was not reached.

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
     - detailed route, extracted, GDS and views
     - -14.5 (placed -9.2, tree +4.3)
     - -0.037
     - +10.1
     - 1 edge left to the detailed router
     - 0
     - 97,637
     - -
   * - route-4
     - zdec_top
     - 06ace08 (flow of 0b3f508)
     - detailed route, extracted, GDS and views
     - -13.1 (placed +44.8, tree +4.6)
     - -0.69
     - +9.0
     - 352 at global route, cleared by the detailed router
     - 0
     - 82,035
     - -

The records are in this folder: ``place-2.rst``, ``place-3.rst``, ``route-1.rst``, ``signoff-1.rst``,
``equiv-1.rst``, ``route-2.rst``, ``route-3.rst``, ``signoff-2.rst``, ``route-4.rst``, ``signoff-3.rst``.
