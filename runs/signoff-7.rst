signoff-7: the engine's decks on a GDS with the memories as black boxes
=======================================================================

``signoff run signoff/zdec_engine.toml --only drc,lvs,macros -j 4`` on route-5's engine, with the
GDS streamed again by the flow of 29c6436. Nothing else of the layout changed. It took 56 minutes.

Cause
-----

The DEF reader draws a cell that has no layout from its LEF abstract. Each fakeram cell of the
GDS therefore held its pin squares (24 x 24 nm) and its M4 supply stripes on the pin datatype,
which sign-off's deck reads as metal. In signoff-6 every M4.S.2 marker lay in the 24 nm gap
between a pin square and the end of the supply stripe on the same track, and every M4.W.5 marker
on a pin square that no wire reaches. Both shapes are the abstract's own, not the router's::

    40/251 fakeram7_256x34 (132.89,65.424;132.914,65.448)     pin square
    40/251 fakeram7_256x34 (124.032,65.376;132.866,65.472)    supply stripe, 24 nm away
    40/0   zdec_engine     (132.89,65.424;133.041,65.448)     router's wire on the pin

Fix
---

``flow/gds.py`` now empties every cell but the design and its vias before it merges the cell
layouts. The memory macros, which have no layout in the kit, stay empty cells of their names
(``GDS_BLACK_BOXES`` from the Makefile), and any other cell without a layout stops the stage. A
run with ``fakeram7_256x34`` left out of the list stopped with "no layout and not a memory macro:
fakeram7_256x34". Sign-off then takes the memories as black boxes drawn as their LEF pins.

Result
------

::

    PASS  macros       15 of 15 items passed
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeram_256x64
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row zdec_engine:drc: remove the row
            note: the deck ran on 125 of the die's 621 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - GDS
     - M4.S.2
     - M4.W.5
     - other rules that stock blocks do not break
   * - abstracts drawn (signoff-6)
     - 438
     - 4
     - 0
   * - memories as black boxes (signoff-7)
     - 0
     - 0
     - 0

The one failing item is the pending row that this run made stale, and the row is removed. The
deck ran on the same 125 windows as in signoff-6; the other 496 were not run. No whole run of
the engine has been made on the new GDS, and the other checks stand from signoff-6, whose GDS
differed only in the memory cells.
