route-2: the top through detailed routing
=========================================

The top's detailed route had not converged: 3,218 router markers were left after 43 minutes,
most of them in the content crossbar's channel beside ``u_content.g_bank[1]`` and ``[5]``. We
started from the clock-tree database of commit 68f3fa3 and judged each change at global route
before running the detailed router. All runs used five threads.

Cause
-----

The global router counted every track, so it packed the channel to what it could hold and not
to what the detailed router can use. Its own summary said so::

    [INFO GRT-9011] Tightest area (314.6, 238.3) (316.9, 240.5) um: 130% of what detailed
    routing can fill; 4.1% of the die is above 100%.

With a quarter of each layer kept back, the same placement showed where the demand lies: an
overflow of 11,368 tracks, 6,418 of them across vertical edges, almost all inside the 26 um
content channel beside the second and third bank rows and at the bank pin edges on both sides.
The nets in the overflowed cells beside the second row were the banks' read data (505 nets),
the 256-bit load bus (367 nets of its buffer trees), loader and edge registers, and 4,164 nets
between unnamed synthesized gates, which include the four return multiplexers that the placer
had put in the channel.

Beside the second row the channel carries the read data of the four banks below and beside it
(1,024 nets) and the load bus, which runs the whole height of both channels because every bus
bit reaches all sixteen banks. That is about 1,280 nets north-south. M3, M5 and M7 give 64
vertical tracks per um, so at three quarters a 26 um channel has about 1,250. The context
channel sees the same demand and overflowed less.

Fix
---

- ``flow/top/floorplan.tcl``: crossbar channels of 39 um in place of 26 um, about 1,880 tracks
  each, so the demand is about two thirds of them. The floorplan check allows a facing gap of
  40 um between a bank and its partner.
- ``flow/top/route.tcl`` (sourced by ``flow/route.tcl`` for the top only): a layer adjustment
  of 0.25 on M2 to M7 before global routing, so that the global router leaves room for pin
  access and vias and reports the overflow that the detailed router would meet.
- ``constraints/zdec_top.func.sdc``: both reset inputs get an input delay on their own clock. The
  layout tool otherwise left the first stage of each reset synchronizer unconstrained.

The die grows from 762.9 x 610.5 um to 788.9 x 631.3 um (465,700 to 498,000 um2, 7% more),
because the spine is 26 um wider and the 5:4 ratio takes the height with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - channel (um)
     - global overflow (tracks)
     - tightest area
     - WNS / hold after global repair (ps)
     - markers after detailed route
     - WNS / TNS / hold routed (ps)
   * - earlier run, RTL before cbba5c8, all tracks counted
     - 26
     - 1
     - 121%
     - -96 / +10
     - 3,218 after 43 min
     - not extracted
   * - 68f3fa3, all tracks counted
     - 26
     - 3
     - 130%
     - not run
     - not run
     - not run
   * - 68f3fa3, adjustment 0.25
     - 26
     - 11,368
     - 150%
     - not run
     - not run
     - not run
   * - 68f3fa3, wider channel
     - 40
     - 344
     - 107%
     - -11 / +10
     - 0 after 3.6 min
     - -26 / -868 / +8.5
   * - route-2
     - 39
     - 712
     - 110%
     - -22 / +10
     - 0 after 3.8 min
     - -19.7 / -153 / +9.2

The routed figures are the flow's, with the constraints read before extraction. Timed as
sign-off does, with the parasitics read first, route-2 gives WNS -7.1 ps, TNS -41 ps and hold
+8.9 ps at the slow and fast corners together. With the shift constraints the same layout has
2.0 ns of setup slack and 8.9 ps of hold slack.

After repair the global routes still overflowed by 754 tracks, in the content channel beside
the second bank row. The detailed router started from 13,412 markers and reached 0 in seven
passes. The whole top took 16 minutes from synthesis to the extracted database with five
threads: global route and repair 4 minutes, detailed route 4. The routed netlist is proven
equivalent to the RTL (``make equiv-top``, 64 s on two threads), and the GDS holds the four
engine layouts, two of them mirrored.

The remaining misses are all input paths into port registers of the read master
(``u_axi_rd.axi_rd_araddr``, ``u_axi_rd.r_data``). Those registers arrive 7 to 32 ps before
the mean clock arrival at the slow corner and up to 18 ps before it at the fast corner, so the
input paths lose that much of their budget. At the clock tree the same registers stood 3 ps early
to 23 ps late by the placement estimate, so a correction made there would have gone the wrong
way. In four runs with the wider channel the worst slack after global repair ranged from +1 to
-56 ps, depending on whether the repair kept its buffering pass.

Flat timing of both routed levels (``make flat-timing``) agrees: at SS in ``func`` the top
misses by 7.0 ps on the same 18 endpoints, and the engines by 44.2 ps as before. Hold is met at
both corners in both modes, shift setup is met, and every path across the partition edge has at
least 30 ps of hold and 32 ps of setup slack.

Not checked
-----------

- The port-register spread (-31.7 ps at the slow corner) is 1.7 ps outside 30 ps.
- Six inputs that the design never reads (``desc_data[127:123]``, reserved, and
  ``axi_rd_rlast``) still count as unconstrained endpoints in the layout tool's check.
- No sign-off run has been made on this layout, so the GDS has not been through DRC or LVS.
