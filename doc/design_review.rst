Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and
reported only faults they could show. Rows R1 to R11 come from that review, and R12 to R16 from a
second reading of the revised plan. Every row held for the plan, and the plan was changed as the
table says. Where a covering run does not exist yet, the case stays open until it runs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 4 KB record with about 900 literals in one Huffman stream decodes at one symbol a cycle in
       about 910 cycles, and with the fill in series the period is 1,174 cycles, 14 bytes a cycle
       for four engines against 20.
     - serious
     - Huffman and FSE fills are separate passes hidden behind the previous record. A one-stream
       section uses all four table copies to take a second symbol in a cycle, aiming at 1.5
       symbols a cycle.
     - model budget report, test=workload
   * - R2
     - Content size 8,192, position 40, offset 48, length 20 reads 12 bytes past the end of the
       content bank.
     - serious
     - The resolver splits the match into a content segment and a history segment from position 0.
     - model self-test, test=directed
   * - R3
     - A Raw record of 8,192 content bytes is 8,195 bytes long and never fits an 8 KB ring that
       takes only whole records, so the engine hangs.
     - serious
     - The block header goes to the parser on arrival and the content is realigned to the ring. The
       dispatcher completes lengths below 3 or above 8,195 as CORRUPT.
     - test=directed (8,192-byte records at unaligned addresses, lengths 0, 2 and 8,196)
   * - R4
     - Regenerated_Size 9,000 deadlocks stages L and S on the 8 KB literal buffer, and 12,000
       output bytes wrap the history and return wrong bytes marked OK.
     - serious
     - Sizes above 8,192 are CORRUPT, and output stops at the smaller of capacity and 8,192 with
       OVERFLOW.
     - test=directed
   * - R5
     - A SOFTWARE record writes nothing and waits forever for a write response, and with
       ``cpl_ready`` low for 2,000 cycles short records overflow any fixed completion queue.
     - serious
     - A record that writes nothing completes when ``done_`` arrives. The dispatcher reserves a
       completion entry for every descriptor.
     - test=short, test=directed
   * - R6
     - The window check placed in the executor cannot tell offset 8,293 from the legal offset 101
       at position 100 with 8 KB of content.
     - serious
     - The comparison sits in the sequence resolver, which holds the full offset, and uses its
       corrupt flag. Spare cells sit next to the resolver and the executor.
     - ECO directed run (offsets of position plus content plus 1, and 2^20 + 101)
   * - R7
     - A load that waits for no engine to hold ``d`` never starts under the workload, and staged
       parameters reach records that still read the old banks.
     - serious
     - A load command is a fence in descriptor order that stops dispatch, and its parameters take
       effect with the image. An error response marks ``d`` invalid.
     - test=reload, test=errors
   * - R8
     - Four unbroken columns of 84 um banks do not fit beside the keep-out in a 196 um spine.
     - serious
     - The spine is sized from its contents (200 um) and the west bank column is split three and
       one around the keep-out.
     - placed top, floorplan check in CI
   * - R9
     - Counted from the ``clk`` pin, port registers see 435 to 720 ps of tree latency and AXI
       outputs miss 375 ps by up to 390 ps.
     - none as budgeted
     - No change. Port budgets count from the mean clock arrival at the port registers, which the
       SoC balances to.
     - sign-off sdc and clocks checks at the top
   * - R10
     - A 40/60 split counted from the partition clock pin gives its insertion delay to nobody, and a
       zero hold budget needs hold buffers on about 945 inputs.
     - minor
     - Budgets at both levels count from the mean arrival, and the input hold budget is the edge
       register's shortest clock-to-output plus wire.
     - flat timing across both levels, slow and fast corners
   * - R11
     - ``ENGINE_WIDTH`` 6 loses a decoder and its macros, and 12 raises the target to 30 bytes a
       cycle.
     - minor
     - The width stays between 8 and 12, and the budget is rerun at the chosen width.
     - first synthesis run record, model budget report
   * - R12
     - A 20-byte record sits in the write packer when ``done_`` arrives with no response
       outstanding, so its completion goes out before the bytes are written.
     - serious
     - A completion waits for ``done_``, for every counted byte to be sent in a burst and for every
       burst's response. A record that writes nothing completes at once.
     - test=directed, test=mixed (region checked at completion, with ``awready`` and ``bvalid``
       held off)
   * - R13
     - With two slots, record ``r`` is dispatched only when ``r - 2`` ends, so its fill and fetch
       fall in series with stage L: 984 cycles against 819.
     - serious
     - A third slot (P) per engine fetches and fills ``r`` while ``r - 1`` is in L and ``r - 2``
       in S. Its dictionary counts as held for load fences.
     - model budget report, test=workload
   * - R14
     - An asynchronously asserted ``reg_rst_n`` reaches some flops of a live register request a
       cycle early, and the ``clk`` side performs a write with a damaged address.
     - serious
     - Both reset synchronizers assert and release synchronously, and the minimum reset lengths
       include their stages.
     - test=reset_reg (in each cycle of a transfer), test=reset_min
   * - R15
     - ``rst_n`` in mid-traffic leaves AXI transactions outstanding, so old read beats enter a new
       record and a half-sent write burst takes a new record's beats.
     - serious
     - ``rst_n`` is shared with the fabric side of both AXI ports, which drops every outstanding
       transaction, and the testbench's memory does the same.
     - test=reset_clk (mid-burst on both ports, then the work again)
   * - R16
     - Length 103 with a Compressed ``Block_Size`` of 2,000 passes every bound, and the streams
       start at bytes that were never fetched.
     - serious
     - CORRUPT unless the length is 3 plus ``Block_Size`` (4 for RLE), the literals and sequences
       sections must fit the block, and ring space follows the descriptor's length.
     - test=directed, model self-test

Cases that held up in the first review: the active and shadow table swap never overwrites a table
in use, the context-cache row of 96 + 64 + 64 + 32 bits fills the 2,048, 512, 512 and 256 entries,
the Huffman loop through its SRAM uses about 580 of the 808 ps available, and the match read needs
neither of its two spare wire stages.
