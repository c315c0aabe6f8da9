place-2: first placement of both levels on the full RTL
=======================================================

Run with ``make BUILD=build/flow all`` on the RTL of commit 42547f5, six threads. The flow took
5 min 27 s from synthesis to the placed pictures and the floorplan check, which passed at both
levels (0 failed).

Engine
------

The engine synthesized to 83,365 cells (15,799 registers), 11,622 um2 of standard cells beside
23,222 um2 of macros, and the core of 261.6 x 214.9 um starts at 62.0% utilization. After
placement and repair it stands at 66%, with a worst slack of -154 ps and a TNS of -55.4 ns.

Every one of the worst endpoints lies in the one-stream Huffman decoder (``u_literals.u_decoder0``).
The path starts at a table macro's read data (240 ps clock-to-output with the derate), and about
27 gate levels follow, ending in a carry chain that updates the bit position::

    u_literals.g_copy[0].g_bank[0].u_table.u_macro/rd_out[66]   239.80
    ...
    _152997_/Y (MAJx2_ASAP7_75t_L)                               813.31
    u_literals.u_decoder0.point[7]$_DFFE_PP_/D                   934.23
    slack (VIOLATED)                                            -154.07

An earlier placement (place-1, on the working RTL before commit 0fb266e, 62,914 cells) stood at
-52 ps after the four decoders were moved close together at mid-height, where their tables face
them. Both the RTL and the synthesis settings changed between the two runs, and which change moved
the decoder's path was not isolated. The cause is logic depth in the RTL, not
wire length: the loads on the path are 1 to 10 fF. The fix is to precompute the candidate bit
positions before the table read, so that only selects follow it.

Top
---

The top synthesized to 83,146 cells (23,729 registers) with the engines as blocks, on a die of
750.9 x 600.8 um (5:4) with a 219 um spine. Placed worst slack is -37 ps, TNS -0.10 ns, inside
the -42 ps that the placement stage aims at. The remaining misses are in the write master's
packing. A strip about 90 um tall above the partitions is empty, because the die keeps its 5:4
shape around the partition columns.

Not run
-------

Clock tree, routing, hold, extraction and sign-off were not part of this run.
