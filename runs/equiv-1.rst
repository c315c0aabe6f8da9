equiv-1: the top's equivalence proof
====================================

Run with ``make equiv-top THREADS=2`` on the clock-tree netlist of a clean build of commit
68f3fa3. Its top is that of route-1 (82,070 cells, 24,426 registers, +1.4 ps after the tree).
Since the port-path change of cbba5c8 the proof of this netlist had ended undecided when its
budget ran out, after 2,146 s in route-1 and 300 s here. The report named no point that stayed
open, only the budget.

Cause
-----

The checker pairs the netlist's registers with the RTL's by following the netlists that
synthesis writes after each of its steps. At the top each of these netlists instantiates the
engine, which is a black box there and is declared only in the reference's box file. The checker
then left out all of the stage netlists and looked for the pairing on its own. That has been so
at the top from its first proof, and the search found the pairing on the RTL before cbba5c8 in
about 70 s.

On the current RTL the search without the stages still closes on the synthesized and the
floorplanned netlists, but no longer once the flops are swapped for their scan cells, even with
every scan input tied low. It does not close when only the AXI write unit has scan cells, nor
when only the four units that cbba5c8 changed have them, nor when all other units have them, and
not even when only the descriptor queue (628 flops) or the register units (807 flops) have them.
The new skid registers are therefore not the cause on their own. We did not find out what in the
new RTL makes the search fail. With the stages read, the netlist with scan cells and tied scan
inputs is proven in 50 s.

Synthesis is not at fault. Its stage report lists all 24,426 registers as kept under their RTL
names, each read at its inverting output (the library's flops have no other), and none as
merged, removed or copied. The clock-tree netlist holds the same 24,426 flops (24,418 scan cells
and the 8 synchronizer stages left plain). The job names both clocks (clk and reg_clk), holds
scan_en at 0, and compares the netlist without its scan outputs.

Fix
---

The equivalence script appends the black boxes' declarations to each stage netlist before it
hands them to the checker, so that the stages are read at the top as well. The engine has no
black box, and its job is unchanged.

.. list-table::
   :header-rows: 1

   * - netlist
     - stages read
     - threads
     - result
     - time (s)
   * - top, synthesized
     - no
     - 1
     - equivalent
     - 29
   * - top, floorplan
     - no
     - 1
     - equivalent
     - 37
   * - top, scan cells, scan inputs tied low
     - no
     - 1
     - undecided
     - 400
   * - top, scan cells, scan inputs tied low
     - yes
     - 1
     - equivalent
     - 50
   * - top, placed and stitched
     - no
     - 1
     - undecided
     - 400
   * - top, clock tree
     - no
     - 2
     - undecided
     - 300
   * - top, clock tree
     - yes
     - 1
     - equivalent
     - 61
   * - top, clock tree (``make equiv-top``)
     - yes
     - 2
     - equivalent
     - 40 to 43
   * - engine, routed (``make equiv-engine``)
     - yes
     - 2
     - equivalent
     - 70 to 95

An undecided run stopped at its budget.

The top's proof compares all 475 outputs other than the scan outputs and the 7,864 input pins of
the 20 boxes, and pairs 24,450 state elements on each side (the registers and 24 clock gates),
with none left on one side only.

What the proof leaves out
-------------------------

- With two clocks the checker counts no reset tick, so the top's proof starts from any state of
  the netlist, where the engine's starts after four ticks of reset.
- The glitch and crossing guard is off at the top. Crossings are left to the sign-off crossing
  check.
- Shift mode and the scan outputs are outside the proof. The scan shift simulation covers them.
- The routed top is not proven yet, because its detailed route has not converged.
