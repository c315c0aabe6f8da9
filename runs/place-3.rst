place-3: the Huffman symbol loop without adders after the table read
====================================================================

Run with ``make all`` in a separate build folder on the literal path of commit d4045c8 and the
other units as in 42547f5, three threads. Synthesis gave 86,209 cells (15,807 registers).

place-2 had stopped at -154 ps in the one-stream decoder, with about 27 gate levels and a carry
chain after the table macro's read data. The decoder now forms the candidate bit position, window
shift, window-valid flag and next table addresses for every code length while the table reads,
and the table stores each code length as two one-hot fields, so only selects follow the read.
Each table macro also got its own registered source select.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - worst endpoint
   * - place-2
     - -154
     - -55.4
     - ``u_literals.u_decoder0.point[7]``
   * - candidates only
     - -54
     - n/a
     - table address pins
   * - with one-hot lengths
     - -4
     - n/a
     - a header-parser path
   * - place-3
     - +18
     - 0.00
     - ``u_literals.u_decoder0.window[0]``

Every unit test gave the same cycle counts and error flags as before, and all nine bench runs
passed. The flow scripts also changed between place-2 and place-3, so the gain is not the RTL's
alone, and differences of about 15 ps between neighbouring runs are within placement noise.
The overlapped sequence stage (commit 0df1890) was not in this run; its own synthesis met the
clock by the tool's estimate, but it has not been placed yet. Clock tree and routing are not run.
