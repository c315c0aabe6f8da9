Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and
reported only faults they could show. Rows R1 to R11 come from that review, and R12 to R16 from a
second reading of the revised plan. Rows R17 to R26 come from a review of the plan after it gained
the third slot and the reference model's first figures. Every row held for the plan, and the plan
was changed as the table says. Where no test or run covers a case yet, the row says open, and the
case stays open until one runs.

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

   * - R17
     - Engine 0 alternates d0 and d1 and engine 3 d6 and d7, every engine holds three records and a
       d1 descriptor is at the head. Engine 3 drops to two records first, so the holder-first rule
       sends d1 there. Both engines then fill from bank 1, round robin stretches each pass to about
       512 cycles, and engine 0's fill port needs 776 of its 819 cycles, or 1,024 once both of its
       passes are shared.
     - serious
     - A descriptor for ``d`` goes only to the engine that holds ``d`` and waits while it is full.
       Only when no engine holds ``d`` does it go to the least-loaded engine with a free slot. A
       dictionary is then never on two engines and no bank serves two engines. A run of records on
       one dictionary uses one engine.
     - test=workload (FIGURE table_fill_cycles), test=mixed
   * - R18
     - Record ``r - 1`` is in S with 6,000 literals unread, and ``r`` enters L with 4,000
       four-stream literals at positions 6,000 to 10,000. Stream 4 writes its first literal at
       9,000, which is buffer byte 808, not yet read by S.
     - serious
     - Every literal-buffer write waits until its position is below the consumed position plus
       8,192, each write on its own, so streams 1 to 3 go on. S never waits for L, so there is no
       deadlock.
     - test=directed in part (two records of about 8 KB of raw literals back to back on dictionary
       1), test=raw (raw sections of 5,000 to 7,400 bytes back to back on every engine).
       Four-stream literals written ahead of S are open.
   * - R19
     - Record A on engine 0 writes 4 KB, its ``done_`` comes at cycle 1,000 and its last write
       response at 1,250. Record B behind it is SOFTWARE with ``done_`` at 1,005 and would complete
       first, against the rule that completions of one engine leave in dispatch order.
     - serious
     - A record also waits for every earlier record of its engine to complete.
     - test=short, test=directed (the bench checks the order per engine)
   * - R20
     - A 16-beat write burst is 512 bytes, while an engine's buffer holds 128. W data cannot
       interleave, so one engine holds the W channel for 64 cycles while the others stall, which
       gives about 8 bytes a cycle.
     - serious
     - A burst is issued only for 32-byte beats already packed, at most four with 16 credits, so W
       never waits on an engine.
     - test=workload (FIGURE decoded_bytes_per_cycle)
   * - R21
     - ``rst_n`` falls at edge 0, the synchronizer output falls at edge 2 or 3 and the AXI valids
       clear one edge later. For three or four cycles a valid can be high while a fabric that uses
       ``rst_n`` directly is in reset.
     - minor
     - The fabric must take ``rst_n`` through a synchronizer of at least three ``clk`` stages, an
       integration rule in the interface specification. The valids are not gated with the raw pin,
       because the raw reset must reach only synchronizer chains.
     - open (no test at the SoC level)
   * - R22
     - Output word ``w`` goes to history bank ``w mod 4``, and a match at offset 32 reads word
       ``w - 4`` in the same bank in the same cycle.
     - minor
     - The read wins and the write waits in a small buffer. The stall counts in T_S.
     - open until the executor's stalls are measured
   * - R23
     - The sizing rule can choose a width that misses throughput. At width 10 the period must be
       655 cycles and at 12 546, while one-stream stage L stays at about 720.
     - minor
     - ``ENGINE_WIDTH`` stays 8.
     - model budget report at widths 10 and 12 (23.30 bytes a cycle against 25, 23.45 against 30)
   * - R24
     - The keep-out with its halo starts at x 254 um over y 363.6 to 403.6 um, inside the west
       edge-register strip (x 242.5 to 256 um), and ``u_engine1``'s clock pin at y 402 um is in
       that band.
     - minor
     - The flow blocks the strip there and places ``u_engine1``'s edge registers and clock route in
       the remaining 11.5 um.
     - floorplan check in CI on the placed top (keep-out clear)
   * - R25
     - The ECO might need logic in the top, which has no spare cells.
     - minor
     - The completion counts are one array of eight indexed by the status code, so the count for
       status 7 at 0x05C already exists in the frozen top and reads 0. The ECO touches only the
       engines.
     - open in the frozen design (no test reads 0x05C yet), ECO directed run
   * - R26
     - The plan gave no threshold-voltage plan for the 25% SLVT cap, no fast corner and no largest
       offset code.
     - minor
     - RVT for flops and clock buffers, LVT by default, SLVT only where timing repair needs it,
       counted by a script of the project. Fast corner FF, 0.77 V, 0 C from the kit. Largest
       offset code 31, with offset values up to 2^32 - 1 held in full in 32 bits.
     - sign-off timing at the fast corner. The threshold-voltage count and a record with offset
       code 31 are open.

Cases that held up in the first review: the active and shadow table swap never overwrites a table
in use, the context-cache row of 96 + 64 + 64 + 32 bits fills the 2,048, 512, 512 and 256 entries,
the Huffman loop through its SRAM uses about 580 of the 808 ps available, and the match read needs
neither of its two spare wire stages.

Cases that held up in the review of the changed plan: 62.04% partition utilization, 898 inputs
and 125 outputs per partition on the spine edge, a 685 x 548 um die, a spine of at least 196.25 um
against 200, the port budget of 333 + 475 + 25 = 833 ps, the match read in 6 stages, the fill pass
in 261 cycles, about 510 ps of logic in the Huffman loop, the fill port busy 528 of 819 cycles, a
ring that holds three 1.6 KB records, a completion queue of 16, reset lengths rounded from 13 to 16
and from 5 to 8 cycles, bit layouts that add up, 104 macros and IR drops of 3.15 and 12.6 mV.
