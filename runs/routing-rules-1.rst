routing-rules-1: the routing check's markers on the top move with the gcell grid
=================================================================================

Question: why does the sign-off routing check report rule markers on route-5's top (257 on its
first nine strips in signoff-9, mostly in the spine's western crossbar channel) where the router
and its own checker report none?

The sign-off routing check reads the layout back into OpenROAD, sets a gcell grid of 2,428 nm
(its 17 um tile over 7) from the die's origin, and runs OpenROAD's ``drt::check_drc`` over one
vertical strip at a time (its strip scripts were read in signoff-9's routing folder). Everything
below was run with the installed OpenROAD (``openroad``) on route-5's top, 13:15 to 13:35 on
2026-12-25; the layouts were not changed.

Step 1: the whole channel under the router's grid
-------------------------------------------------

The same read-back as the sign-off check (its ``final.odb`` and ``nets.def`` of signoff-9), but
with the router's own gcell grid (570 nm, origin 0), checked over x = 300 to 380 um and the full
height: 777 markers (471 LEF58 end-of-line keep-out, 107 metal spacing, 98 corner spacing, 76
LEF58 spacing end-of-line, 25 minimum width), 10 minutes and 30 GB. So the markers are not an
effect of the check's coarser grid alone. A run under the check's own grid over the same box was
stopped for memory, since sign-off run signoff-11 was starting beside it.

Step 2: the markers on their own nets, under two grids
------------------------------------------------------

Forty markers were drawn at random from step 1's report (seed 7). For each, a DEF was written
with only the marker's source nets, copied from route-5's final DEF with their pin lists dropped
and no cells, under the router's grid once at origin 0 and once at origin 285 nm (half a gcell).
The only difference between the two files of a pair is the ``GCELLGRID`` lines. Scratch scripts,
not kept: the committed probe below repeats the decisive cases.

- 38 of the 40 markers reproduce on their nets alone at origin 0. The other two (a corner
  spacing and a metal spacing within one net) need shapes of other nets.
- All 38 vanish at origin 285: none of them is reported when only the grid moves. Fourteen of the
  38 lie between two nets (corner spacing and end-of-line keep-out on M2 to M7), 24 within one
  net (metal spacing and end-of-line keep-out between the via enclosures of one wire).

Step 3: a solid wire, and the first marker of signoff-9
-------------------------------------------------------

``tests/checker_grid/run.sh`` (committed) writes three small DEFs, each under two grids that
differ only in origin, and runs OpenROAD's checker and the router's checker
(``tools/router_check.sh``) on each. Output of the committed script::

    case             step    origin  markers (type layer xcount)
    solid            570     0       openroad  Min Area M2 x2, Lef58EolKeepOut M3 x3, Metal Spacing M3 x1
    solid            570     0       router    Min Area M2 x2
    solid            570     285     openroad  Min Area M2 x2
    solid            570     285     router    Min Area M2 x2
    control          570     0       openroad  Metal Spacing M3 x1
    control          570     0       router    RightWayOnGridOnly M3 x1, Metal Spacing M3 x1
    control          570     285     openroad  Metal Spacing M3 x1
    control          570     285     router    RightWayOnGridOnly M3 x1, Metal Spacing M3 x1
    pair             2428    0       openroad  Min Area M1 x5, Lef58EolKeepOut M2 x1
    pair             2428    0       router    Min Area M1 x5
    pair             2428    1214    openroad  Min Area M1 x5
    pair             2428    1214    router    Min Area M1 x5

- ``solid`` is one net: an 18 nm M3 wire from y = 93.807 to 93.915 um with two VIA23 on it, 36
  nm apart, at x = 329.193 um. Its M3 is one solid rectangle, which no spacing or end-of-line
  rule can fault, yet OpenROAD's checker reports M3 spacing and end-of-line keep-out between the
  two via enclosures under the grid at origin 0, and nothing with the origin at 285 nm. A scan of
  the same shape over 278 M3 tracks from x = 324.0 to 334.0 um flagged only x = 329.157 and
  329.193 um under the 570 nm grid, and only x = 325.413 um under a 600 nm grid. The two Min
  Area markers on M2 are true: the via enclosures there have no M2 wire.
- ``control`` is two parallel M3 wires 9 nm apart, a true spacing fault: both checkers find it
  under both grids (the router also notes that the second wire is off its track).
- ``pair`` holds the two nets of signoff-9's first marker (net475 and net105912, an end-of-line
  keep-out on M2 at 324.923, 15.516 um), copied from route-5's final DEF. OpenROAD's checker
  reports it under the sign-off check's grid (2,428 nm from origin 0) and not with that grid
  moved by half a gcell. The Min Area markers on M1 are the lone VIA12 enclosures of the pins,
  whose cells the probe leaves out.

Step 4: signoff-11's own markers under the check's own grid
-----------------------------------------------------------

The top's next whole run (``signoff-11.rst``) wrote its routing check's read-back (``nets.def``)
and its strip reports again. Its first six strips (x = 0 to 331 um, the last of them the densest
part of the western crossbar channel) held 0, 0, 4, 11, 15 and 90 markers, as in signoff-9. Every
one of these 120 markers was run the same way as in step 2, now from the check's own ``nets.def``
and under the check's own grid (2,428 nm from origin 0), with the top's M1 to M3 tracks, and again
with that grid moved by half a gcell (1,214 nm)::

    strip (um)   markers   reproduce on their own nets   reported with the grid moved
    145 - 217        4               4                              0
    217 - 276       11              11                              0
    276 - 309       15              15                              0
    309 - 331       90              90                              0

Of the 120, 97 lie within one net and 23 between two. The 90 of the densest strip are 59 LEF58
end-of-line keep-out, 12 metal spacing, 9 corner spacing, 9 LEF58 spacing end-of-line and one
minimum width.

Step 5: the routing check's own second pass
-------------------------------------------

After its strips at a 17 um tile (gcell 2,428 nm), signoff-11's routing check went over the same
strips again at a 21.3 um tile (gcell 3,042 nm). Its own reports of the two passes share no marker
location on any strip compared, while the counts change in both directions::

    strip (um)   17 um tile   21.3 um tile   locations in both
    145 - 217         4             0                0
    217 - 276        11            20                0
    276 - 309        15            32                0
    309 - 331        90           170                0
    331 - 347        43            18                0
    347 - 372        81            22                0

(Locations are the markers' distinct bounding boxes.) On the later strips of the first pass,
x = 331 to 571 um, 344 of the 347 markers reproduce on their own nets under the 2,428 nm grid and
none is reported with that grid moved by half a gcell; the other three need other nets' shapes.
The strips east of 571 um held none.

Finding and what stands in
--------------------------

The sign-off routing check's rule engine gives verdicts on fixed metal that depend on where the
gcell grid falls, and it reports a spacing fault inside one solid wire. Its markers on the top
therefore cannot be taken as a reading of the layout, and the miss is listed as a tool fault in
``signoff/pending`` (row ``zdec_top:routing:rules``, reason beginning ``tool:``). Not shown: that
every marker is of this kind. Of the first pass's 467 markers, 464 reproduce on their own nets and
vanish with the grid moved, and three need other nets' shapes and were not settled. The second
pass's markers were only compared by location, and its strips east of x = 372 um had not ended
when this was written. The cause inside the checker was not
looked for.

The check that stands in is the router's own rule check on the final, filled database over the
whole die (``tools/hooks/final.tcl``), whose count the flow gate (``flow/check_flow.py``) fails on
unless it is listed: route-5's top gives 0. The gate was seen to fail on a bad input: with
route-5's top reports copied and ``router_violations`` set to 3, ``flow/check_flow.py`` printed
``FAIL flow.zdec_top.router_violations 3`` and ``flow gate: 1 failed`` and exited 1. The router's
checker itself finds the control's true spacing fault (above).

Outcome with sign-off 1.6d
--------------------------

Sign-off version 1.6d keeps a routing-rule marker only where the checker reports it at every tile
size. On the same layout rebuilt (``signoff-12.rst``) its first pass again found 467 markers at
17 um tiles and its second 349 at 21.3 um, with no place in common, and the routing check passed.
The tool-fault row was removed from ``signoff/pending``.
