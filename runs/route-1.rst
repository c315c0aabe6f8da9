route-1: the engine through detailed routing
============================================

Run with ``make ci-flow`` in a clean checkout of commit 19478a8, six threads. The engine went from
synthesis to an extracted, routed database, GDS and its three timing views in about six minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - placement
     - -32.9
     - -0.55
     - -
     - ideal clocks
   * - clock tree
     - -70.8
     - -16.8
     - +10.0
     - SRAM clock pins on leaf buffers of their own
   * - routed, extracted
     - -68.4
     - -16.7
     - +10.1
     - 0 router markers, 0 wiring faults, 0 unrouted nets

Synthesis gave 97,637 cells (19,055 registers), which now includes the overlapped sequence stage.
Global routing overflowed by 26,945 tracks on its first routes and by 5 gcell edges at the end,
which the detailed router cleared. The tightest area, at (110.6, 217.7) um, is 119% full.

The worst path after routing runs from the Huffman table of copy 0 to the address pins of copy 3,
the one-stream second-symbol lookup, which spans the four table pairs::

    Startpoint: u_literals.g_copy[0].g_bank[1].u_table.u_macro
    Endpoint:   u_literals.g_copy[3].g_bank[1].u_table.u_macro
    slack (VIOLATED)  -68.42

The placed figure met the -42 ps aim; the clock tree costs about 38 ps more, because the macros
and the decoder registers behind their clock gates arrive at different times. Next, the copies'
address registers can move next to the tables they drive, so that the long wire moves ahead of a
register. The miss is listed in ``signoff/pending``.

Top
---

The top ran in a second clean checkout of commit bb9f69f, whose top RTL is that of cbba5c8, where
every port input reaches a register within a few gates and every output leaves a register. It
synthesized to 82,070 cells (24,426 registers), placed at +48.3 ps and reached the clock tree at
+1.4 ps with TNS 0 and hold +10.0 ps. The same flow on the RTL before cbba5c8 stood at -188 ps
after the tree, from ``axi_wr_awready`` through about 440 ps of logic into the write packer. CI
takes the top only to its clock tree, because its detailed route has not converged (3,218 router
markers after 43 minutes in an earlier run, most of them in the content crossbar's channel).
Equivalence passed on the engine's routed netlist. The top's clock-tree netlist was proven
equivalent to the RTL of commit 19478a8, before the port-path change, in about 70 s; on bb9f69f
the proof ended INCONCLUSIVE after 2,146 s (budget exhausted), which is listed as pending.
