route-3: the engine's table loop, scan outputs and spare cells
===============================================================

We took up three of the engine's misses from route-1 and signoff-1 and added the spare cells for
the window-check ECO. Every run started from the synthesized netlist (97,637 cells) of a clean
build of 68f3fa3, whose engine RTL and synthesis are unchanged since, and ran from the floorplan or
the placement to GDS at three or four threads. Run f is the flow as it stands now.

Table loop
----------

After routing the engine missed by 68 ps on the one-stream second-symbol lookup, which runs from
one Huffman table's read data through the decoder to the address pins of all eight tables. At
placement the worst path of that loop ran 215 um::

    u_literals.g_copy[0].g_bank[1].u_table.u_macro/rd_out[44]   188.5, 23.5
    _167027_/Y (AO332x1)                                         229.7, 114.2
    _178412_/Y (AO222x2)                                         234.7, 196.6
    u_literals.g_copy[3].g_bank[1].u_table.u_macro/addr_in[4]    242.0, 117.7
    slack (VIOLATED)  -32.9

A table's address and clock pins sit at the north end of its pin edge and its read data at the
south end. With all four pairs upright, the north pairs' address pins were 95 um above the south
pairs', and the address logic was pulled to both. The tree then cost another 38 ps, because each
table took its leaf buffer from the tree net of its own nearest register, and the launching table
arrived 49 ps after the capturing one.

The fix is in three parts:

- The two north pairs are turned upside down (R180 and MX), so that the address and clock pins of
  all eight tables lie in one band about 22 um high at mid-height.
- The eight tables take their leaf buffers from one tree net, that of the register nearest to
  their centre. In run f they arrive within 8 ps of each other. One buffer for all eight clock
  pins was tried first and came 70 ps later, because the pins load it with 200 fF.
- Setup repair after the tree may swap pins and rebuild cones of logic. Kept to sizing and buffers
  it stopped at -21 ps on the same placement, and with the logic free it reached -2.5 ps. The
  routed netlists of runs e and f are proven equivalent to the RTL.

After routing the loop has 35 ps in hand in run c, 30 ps in run e and 29 ps in run f. No SLVT
cell was needed, and no RTL change.

Scan outputs
------------

Synthesis drives each tied scan output from a TIELO cell through a BUFx2. The stitch disconnected
the port from that net and left the buffer driving a net named like the port, which sign-off read
as a second driver. The stitch now removes the buffers and ties that fed only the port. At the top
the same code removes the buffers of ``scan_out[16]`` and ``scan_out[17]`` (checked on the top's
scan database of an earlier build, without a new run).

Cutting one serpentine into four chains left chain ends up to 250 um from the scan pins, and the
path from the last flop of chain 3 to ``scan_out[3]`` missed by 8 ps in run d. Each chain is now
ordered in an even number of bands over its own stripe, so that it starts and ends on the pin
edge. Three chains end within 5 um of it. Chain 0 ends 89 um away, because the history and FSE
tables fill the pin side of its stripe.

Spare cells
-----------

After global placement, eleven clusters of a NAND2, a NOR2, an inverter, a buffer, an AO21, an
AO22 and a flop, each with a tie cell, are placed on a 3 x 3 grid and at the centres of the
resolver's and the executor's registers: 77 spare cells. The gates are marked dont_touch, the
flops are clocked by the nearest register's clock and are not. In runs c to e the spare flops
were plain flops, which the floorplan check refuses, so in run f they are scan flops on the
chains, which now hold 4,766 and 4,767 flops. The top gets 16 clusters on a 4 x 4 grid from the
same code, not yet run.

M4 markers of signoff-1
-----------------------

The markers at (231.9, 146.6) lie at the pin edge of ``u_literals.g_copy[3].g_bank[0]``, one of the
mirrored tables. Sign-off draws a macro without layout as its LEF pins. The fakeram abstract ends
each M4 supply bar 24 nm from the signal pin on the same track, where the deck wants 40 nm, and its
unused signal pins are 24 nm wide, where it wants 44 nm. Both come from the abstract itself, and
routing adds nothing to them. Drawing every macro pin as metal on the routed engine of route-1 gives
1,126 M4.S.2 and 18 M4.W.5 markers, all inside the macros' own pin areas, which sign-off 1.6d
leaves out as the abstract's own.

No whole DRC run was made with 1.6d: on run d's layout, at one core of the shared machine, it
reached 16 of its 125 windows in 30 minutes and was stopped. Those windows, and seven of route-1's
layout, also hold
GCUT.AUX.1, M2.A.1 and V1.M2.EN.2 markers at tap columns and at row ends beside macros (for example
GCUT.AUX.1 at 10.58, 76.25 and M2.A.1 at 259.18, 114.55). They are in route-1's layout as well,
and a whole run must show whether they count.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - tree WNS / TNS
     - global route WNS
     - routed WNS / TNS / hold
   * - base
     - 68f3fa3 as it was
     - -32.9
     - -70.8 / -16.8 ns
     - -72.6
     - -68.4 / -16.7 ns / +10.1
   * - a
     - north pairs turned, shared leaf net
     - -2.2
     - -21.3 / -2.36 ns
     - -
     - -
   * - b
     - as a, repair free to rebuild logic
     - -2.2
     - -2.5 / -2.5 ps
     - -
     - -
   * - c
     - as b, stitch and 9 spare clusters
     - +1.2
     - +1.0 / 0
     - +13.6
     - +3.4 / 0 / +9.9
   * - d
     - as c, 11 spare clusters
     - +1.3
     - -7.4 / -7.4 ps
     - +11.0
     - -8.1 / -8.4 ps / +10.1
   * - e
     - as d, chains loop to the pin edge
     - +4.0
     - -4.3 / -4.3 ps
     - +10.8
     - -7.1 / -7.1 ps / +9.6
   * - f
     - as e, spare flops on the chains
     - -6.2
     - +2.8 / 0
     - +10.6
     - -8.0 / -9.0 ps / +10.1

The base is the clean build of 68f3fa3. From run c on, the worst path after routing is a port path,
and it moves with where legalization and repair leave a few port registers. In run f::

    Startpoint: fill_data[235] (input port clocked by clk)
    Endpoint:   fill_data_q[235]$_DFF_P_
    rebuffer1085/Y (INVx2)   65.0
    rebuffer1084/Y (INVx2)   93.7
    slack (VIOLATED)  -7.97

In run e, 299 of the 865 registers behind the engine's input ports stood more than 20 um from
their pins, some 225 um away next to the logic they feed. Setting them down at their pins after
global placement crowded detailed routing at the pin edge (4,132 markers after the third pass and
1,034 after 12 minutes), so that run was stopped and the change left out. The port registers need
a region in the edge strip before global placement, and the miss stays listed. Sign-off's own
timing, which counts the port budgets from its own mean clock arrival, passes on run f.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
   * - sign-off slack and electrical
     - c
     - pass, setup +26.3 ps, hold +9.5 ps
   * - sign-off slack, func
     - e
     - setup +19.0 ps and hold +4.5 ps at SS; stopped before the fast corner and shift mode
   * - slew of the routed layout
     - e
     - two hold buffers at 459 ps against the SDC's 320 ps (``hold30931``, ``hold30932``)
   * - slew of the routed layout
     - f
     - no violation
   * - sign-off slack and electrical
     - f
     - pass in both modes at SS, TT and FF: setup +20.5 ps, hold +9.6 ps
   * - sign-off structure
     - e, f
     - drivers clean, the 21 unread fill bits listed
   * - equivalence of the routed netlist
     - e, f
     - equivalent
   * - scan shift through every chain
     - e, f
     - pass
   * - floorplan check, engine
     - f
     - pass
   * - router markers, unrouted nets
     - c to f
     - 0, 0
   * - SLVT share
     - f
     - 0%

Placement to GDS took 9.5 minutes at three threads in run f, of which setup repair after the tree
took about two.
