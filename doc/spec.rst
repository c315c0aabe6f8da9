GADWALL-ZDEC design specification
=================================

GADWALL-ZDEC decodes the compressed asset records of the console SoC's streaming path. A record is
one Zstandard block of at most 8 KB of output, compressed against one of eight trained dictionaries
that stay loaded on chip. The storage DMA hands over a 128-bit descriptor for each record, the
decoder fetches the record over AXI, decodes it and writes the output back over AXI, and a 32-bit
completion reports the outcome.

Four identical engine partitions (``zdec_engine``, instances ``u_engine0`` to ``u_engine3``) decode
records side by side. The top (``zdec_top``) holds the descriptor queue, the dispatcher, a 256-bit
AXI4 read master and write master, the completion queue, the register port and sixteen dictionary
banks: eight context-cache banks with each dictionary's decoded entropy tables and eight
content-store banks with each dictionary's content. Each engine reads all sixteen banks through
crossbars.

The design is built in ASAP7 for a 1.2 GHz core clock at the slow corner (SS, 0.63 V, 100 C). The
engine output width ``ENGINE_WIDTH`` is 8 bytes a cycle, and the design must sustain 2.5 times that
in decoded bytes a cycle on the workload described below.

Ports, handshakes, bit layouts and the register map are given in the interface specification.
Figures in this document are estimates until synthesis and layout have run, except where a run is
named.

Records
-------

Each record is decoded independently, as the first block of a frame that uses the record's
dictionary (Zstandard Compression Format (RFC 8878 text), sections Blocks and Compressed Blocks).
Its initial repeat offsets and its repeat-mode tables are therefore the dictionary's.

The engines decode:

- block types Raw, RLE and Compressed (``Last_Block`` is ignored)
- literals sections of type Raw, RLE and Treeless, with one or four Huffman streams, where Treeless
  uses the dictionary's Huffman table
- sequences with ``Predefined_Mode``, ``RLE_Mode`` or ``Repeat_Mode`` for each of literal lengths,
  offsets and match lengths, where ``Repeat_Mode`` uses the dictionary's table

A record that carries its own entropy tables (Compressed literals, or any ``FSE_Compressed_Mode``)
goes to software. It completes with the status SOFTWARE and writes nothing, unless a check that
comes earlier under Precedence finds a fault first.

Bounds
~~~~~~

- The descriptor's compressed length counts the 3-byte block header and is 3 to 8,195 bytes.
- ``Block_Size`` and the literals' ``Regenerated_Size`` are at most 8,192.
- The compressed length must equal 3 plus ``Block_Size`` for Raw and Compressed blocks, and 4 for
  an RLE block.
- The output of a record is limited to the smaller of the descriptor's output capacity and 8,192
  bytes.

The equality of length and ``Block_Size`` matters because the Huffman and sequence streams are read
backward from their ends. A block that claimed more bytes than were fetched would start its streams
in memory that belongs to no record, so such a record is CORRUPT. Ring space is always allocated and
freed by the descriptor's length.

Window
~~~~~~

A match copies from the record's output so far (at most 8 KB) or from the dictionary's content (at
most 8 KB). An offset ``o`` at output position ``p`` with ``o > p`` reads content byte
``content_size - (o - p)``. A match that starts in the content and runs past its end continues with
output byte 0.

The frozen design does not check that ``o <= p + content_size``. For a larger offset it copies
bytes from an address taken modulo the content bank, their values are not specified, and the
record completes as if the offset were legal. Tests of the frozen design do not use such offsets.
The ECO adds the check (see ECO design-in).

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 60

   * - code
     - name
     - meaning
   * - 0
     - OK
     - decoded and written in full
   * - 1
     - SOFTWARE
     - record carries its own entropy tables, nothing written
   * - 2
     - CORRUPT
     - malformed record, bytes before the fault written
   * - 3
     - OVERFLOW
     - output reached its limit, bytes up to the limit written
   * - 4
     - DICT_INVALID
     - the record's dictionary is not loaded, or its last load failed
   * - 5
     - READ_ERROR
     - a beat of the record's fetch had an error response, nothing written
   * - 6
     - WRITE_ERROR
     - a write burst of the record had an error response
   * - 7
     - WINDOW
     - reserved for the match-window check of the ECO, never sent by the frozen design
   * - 8 to 15
     - reserved
     - never sent

Precedence
~~~~~~~~~~

The checks below are made in this order, and the first that applies sets the status.

1. The dispatcher completes a record without an engine (engine number 0, count 0) when its length is
   outside 3 to 8,195, then when its output address is not a multiple of 32 (both CORRUPT), then
   when its dictionary is not valid (DICT_INVALID).
2. Any beat of the record fetch with an error response gives READ_ERROR.
3. Block header. A reserved block type, a length that does not match ``Block_Size`` as stated in
   Bounds, or a ``Block_Size`` above 8,192 gives CORRUPT.
4. Literals section. Compressed literals give SOFTWARE ahead of this item's CORRUPT checks once
   the section's first byte lies in the block. A ``Regenerated_Size`` above 8,192, a section that
   runs past the block, a one-stream section with ``Compressed_Size`` 0, a four-stream section
   shorter than 6 bytes or with fewer than 6 literals, or a jump table that leaves the fourth
   stream no byte gives CORRUPT. Streams 1 to 3 of a four-stream section each decode
   ``ceil(n / 4)`` of its ``n`` literals and stream 4 the rest, which is 0 for 6 and 9 literals.
5. Sequences section header. Any ``FSE_Compressed_Mode`` in a modes byte that lies in the block
   gives SOFTWARE ahead of this item's CORRUPT checks. Nonzero reserved bits, a header or RLE
   symbol past the block's end, an RLE symbol above the largest code, bytes left over after a
   section of zero sequences, or a sequence bitstream that is empty or has no end mark in its last
   byte give CORRUPT.
6. Decoding faults give CORRUPT. A Huffman stream with no end mark, a table entry of length 0, above
   11 or longer than the bits left, or a stream that does not end exactly on its first bit after its
   literal count is found in stage L, before any output, so the record writes nothing. The
   other faults are flagged on a sequence, listed below. The record stops at the first flagged
   sequence. Bytes of earlier sequences are written. The flagged sequence writes nothing, not even
   its literals, and the literals that follow the last sequence are not written either.

   - A read past the start of the sequence bitstream flags the sequence whose decode step ran
     short. The step of a sequence reads its offset, match-length and literal-length bits and
     then, for every sequence but the last, the three state updates. A short read of the initial
     states flags the first sequence.
   - Bits left over after the last sequence's bits flag the last sequence, so a record with a
     leftover bit writes nothing of its last sequence.
   - A table symbol above the largest code (35 for literal lengths, 52 for match lengths and 31
     for offsets) flags its sequence.
   - An offset that resolves to 0 (``Repeated_Offset1 - 1`` included) or a literal length that
     runs past the remaining literals flags its sequence.

7. OVERFLOW ends the record at the first byte that would pass its output limit. The bytes up to the
   limit are written. Items 6 and 7 are taken in output order, so whichever is reached first ends
   the record. A flagged sequence that starts exactly at the limit gives CORRUPT.
8. An offset beyond the window is not checked in the frozen design.
9. An error response to any write burst of the record gives WRITE_ERROR, which replaces the status
   from items 2 to 8. The rest of the record is still written.

The count in the completion is the number of bytes sent in write bursts for the record, error
responses included.

Descriptors and completions
---------------------------

A descriptor carries the record address (any byte alignment), the compressed length, the dictionary
number, the output address (a multiple of 32), the output capacity and a 12-bit tag. A completion
carries the tag, the status, the engine number and the decoded byte count.

A completion is issued when all of these hold:

- the engine's ``done_`` for the record has arrived
- every byte that ``done_`` counts has been sent in a write burst
- every write burst of the record has its response
- every earlier record of the same engine has completed

A record that writes nothing completes once ``done_`` arrives and the records before it on its
engine have completed. The write master packs output into 32-byte beats, so the last bytes of a
record can sit in the packer after ``done_``. The second condition keeps the completion behind
them. The last condition keeps the dispatch order of each engine. Without it a SOFTWARE record
whose ``done_`` arrives at cycle 1,005 would complete ahead of the 4 KB record before it, whose
``done_`` came at cycle 1,000 but whose last write response comes at 1,250.

Completions of one engine leave in dispatch order. Across engines, and between engine records and
records completed by the dispatcher, the order is free.

Dispatcher
----------

Descriptors are dispatched in queue order. The head waits until it can go, and the descriptors
behind it wait with it.

Each engine holds at most three records, one in each of its slots (see Engine). A record is held
from the cycle it is dispatched until its ``done_`` arrives. A descriptor for dictionary ``d`` goes:

1. to the engine that holds ``d``, if there is one, and it waits while that engine holds three
   records
2. if no engine holds ``d``, to the engine that holds the fewest records (the lowest engine number
   on a tie), and it waits while that engine holds three records

A dictionary is therefore never on two engines at once, so no context-cache or content-store bank
is ever read by two engines. The banks' round-robin arbiters are kept so that the crossbars do not
depend on the dispatch rule. Note that a stream of records on one dictionary uses one engine, and
that a descriptor waiting for its holder also holds up the descriptors behind it.

Before it dispatches a descriptor or completes one itself, the dispatcher reserves an entry in the
completion queue (16 entries). Completions therefore need not be dropped or held back inside
an engine while ``cpl_ready`` is low. When no entry is free, the head waits, the descriptor queue
fills and ``desc_ready`` falls.

Under the workload (dictionary ``2 (i mod 4) + ((i div 4) mod 2)`` for descriptor ``i``) engine
``e`` takes dictionaries ``2e`` and ``2e + 1`` in turn, and descriptor ``i`` goes to engine
``i mod 4``.

We do not let a second engine take a dictionary that is held, even when the holder is full. With
that allowed, engines 0 and 3 could both hold dictionary 1 and share bank 1. Round robin then
stretches each fill pass to about 512 cycles, and engine 0's fill port needs 776 of its 819 cycles,
or 1,024 once both of its passes are shared.

Load fence
~~~~~~~~~~

A dictionary load command is written over the register port and enters the descriptor queue behind
every descriptor accepted before the register write is performed. A descriptor accepted in the same
clk cycle as the command is ahead of it. When the command reaches the head:

1. Dispatch stops for the whole queue.
2. The loader waits until no engine holds a record of ``d`` in any slot.
3. The loader fetches the 16 KB image and writes both banks of ``d``.
4. The parameters staged with the command take effect, ``d`` becomes valid (or invalid after an
   error response on any beat) and dispatch resumes.

Descriptors ahead of the command therefore decode with the old image and parameters, and those
behind it with the new. A dictionary is invalid after reset until its first load.

Dictionaries
------------

A dictionary image is 16 KB, built by software from a Zstandard dictionary (Zstandard Compression
Format (RFC 8878 text), section Dictionary Format). The reference model builds it for the tests.
Image bytes are little endian: row ``r`` of a bank is image bytes ``32r`` to ``32r + 31``, and byte 0
of a row is bits [7:0].

- Bytes 0 to 8,191 are the 256 context-cache rows.
- Bytes 8,192 to 16,383 are the content. Content byte ``i`` is image byte ``8192 + i``, and
  content-store row ``j`` holds content bytes ``32j`` to ``32j + 31``.

Context-cache row
~~~~~~~~~~~~~~~~~

Each 256-bit row carries one row of each engine table, so that a fill pass is 256 row reads.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - bits
     - contents
   * - [95:0]
     - Huffman entries ``8r`` to ``8r + 7``, entry ``k`` at [12k+11:12k] as symbol [11:4] and code
       length [3:0]
   * - [127:96]
     - literal-length entry ``2r``
   * - [159:128]
     - literal-length entry ``2r + 1``
   * - [191:160]
     - match-length entry ``2r``
   * - [223:192]
     - match-length entry ``2r + 1``
   * - [255:224]
     - offset entry ``r``

The Huffman table has 2,048 entries and is indexed by the next 11 bits of the stream. A table whose
longest code is shorter than 11 bits repeats each entry ``2^(11 - maxbits)`` times. An FSE entry is
32 bits: symbol [7:0], number of bits [11:8], baseline of the next state [27:12], and zero in
[31:28]. The literal-length and match-length tables hold 512 entries (table log at most 9) and the
offset table 256 (table log at most 8). The engine recodes each entry to its table's width as it
writes it. A Huffman entry is stored in 16 bits with its code length as two one-hot fields (length
divided by 4, and length modulo 4) and a flag for a length of 0 or above 11, so that the decoder
needs no decode of the length after the table read.

Parameters
~~~~~~~~~~

A load command carries the content size (1 to 8,192 bytes), the three initial repeat offsets, the
three table logs and the three most frequent Huffman code lengths (A, B, C, weighted by symbol
frequency, 0 where unused). They are staged in registers and copied into the command when it is
written, so a later write to the staging registers does not change a queued command. The dispatcher
passes the dictionary's parameters to the engine with each record.

A, B and C only set how often one-stream decode takes two symbols in a cycle. Any values, 0
included, give the same output.

Registers
---------

Every register of the map is held in the ``clk`` domain. The register port on ``reg_clk`` only
carries requests across (see Crossings), so ``reg_rst_n`` alone changes no register of the map.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - addresses
     - group
   * - 0x000 to 0x008
     - identification, configuration and status
   * - 0x010 to 0x028
     - load staging and the load command
   * - 0x040 to 0x060
     - completion counts by status and the load error count
   * - 0x080 to 0x08C
     - performance: decoded bytes, largest match-read and fill times, and a clear


Top units
---------

- **Descriptor queue.** A FIFO of descriptors and load commands.
- **Dispatcher.** Applies the checks and the rule above, sends a job to an engine as a one-cycle
  ``job_valid`` with the record's fields and its dictionary's parameters, and counts each engine's
  held records.
- **Read master.** Fetches a whole record when the engine asks for it (``rec_req``), as aligned
  32-byte beats on the engine's AXI ID, and routes the beats back by ID. Also fetches dictionary
  images for the loader on ID 4.
- **Dictionary loader.** Writes context-cache bank ``d`` and content-store bank ``d`` from the
  image, 256 rows each.
- **Write master.** Packs each engine's output into 32-byte beats, writes bursts at the output
  address on the engine's ID, returns an output credit to the engine for each beat it takes, and
  counts each record's bursts against their responses. A burst is issued only for 32-byte beats
  that are already packed, which is at most four for the 16 credits of an engine, so the W channel
  never waits on an engine. A 16-beat burst (512 bytes) would hold W for 64 cycles while one
  engine filled it 8 bytes at a time, and the other engines would stall behind it.
- **Completion queue.** Sixteen entries, reserved by the dispatcher.
- **Register block.** The register port, its crossing, the registers and counters.
- **Context cache and fill crossbar.** Eight ``fakeram7_256x256`` banks. A fill pass streams the 256
  rows of one bank to one engine back to back. Two engines asking for the same bank would be served
  in round-robin order, each still receiving rows 0 to 255 in order, but the dispatch rule never
  puts one dictionary on two engines.
- **Content store and match crossbar.** Eight ``fakeram7_256x256`` banks. Engine row reads go to the
  banks with round-robin arbitration per bank, and each engine receives its responses in request
  order, with at most 8 reads outstanding.

Engine
------

An engine holds up to three records, one in each slot:

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - slot
     - work
   * - P
     - record fetch into the input ring, Huffman table fill
   * - L
     - block and section headers, literal decode into the literal buffer, FSE table fill
   * - S
     - sequence decode and execution, output

A record moves from P to L when its data has arrived, its Huffman fill has finished and L is free.
It moves from L to S when its literals are done, its FSE fill has finished and S has room.

Stage S is split into a decode side (sequence bitstream, FSE states, repeat offsets, resolver) and
an executor, and holds two records. The decode side takes record ``r`` as soon as it has resolved
the last entry of ``r - 1``, while the executor is still writing ``r - 1``'s output, so the 30 to 40
cycles from a record's start to its first output beat no longer fall between records. Resolved
entries wait in a 32-entry backlog ahead of the executor's 8-entry queue, and the bit buffer of the
sequence reader holds four 16-byte rows. ``done_`` still follows the record's last output beat, in
record order. Records
whose status is decided before stage S (READ_ERROR, SOFTWARE, or CORRUPT from the headers or a
Huffman stream) pass through the slots in order and complete with count 0.

Fill passes
~~~~~~~~~~~

The Huffman tables in use belong to the record in L, and the FSE tables in use to the record in S.
Each set has an active and a shadow copy, and the two sets swap at different times, so they are
filled by separate passes.

- When record ``r - 1`` enters L, the Huffman shadow is free, and a Huffman pass writes ``r``'s table
  into all four decoder copies. The Huffman tables swap when ``r`` enters L.
- When ``r - 1`` enters S, the FSE shadow is free, and an FSE pass writes ``r``'s three tables. The
  FSE tables swap when ``r`` enters S and the decode side has finished ``r - 1``, since the
  executor's queued entries no longer need the table. The next FSE pass waits until the older
  record in S has completed.

Each pass reads all 256 rows of bank ``d(r)`` and writes only the fields of its tables. An engine
runs one pass at a time.

The third slot is needed because ``r`` must already be dispatched and fetched when ``r - 1`` enters
L. With two slots, ``r - 2`` would still be in S at that time, ``r`` could not be dispatched, and the
Huffman fill and the fetch would fall in series with ``r``'s literal decode. A one-stream record near
1,023 literals would then take 264 + 720 = 984 cycles against the 819 allowed.

Literal buffer space
~~~~~~~~~~~~~~~~~~~~

Stage L of record ``r`` writes literals while stage S of ``r - 1`` is still reading its own.
Literal-buffer positions are absolute and grow across records, and the sequence path reports the
position up to which it has consumed literals. Every literal-buffer write waits until its position
is below that consumed position plus 8,192. The wait applies to each write on its own, so in a
four-stream section a stream that has run ahead waits while streams 1 to 3 go on. Stage S never
waits for stage L, so the wait cannot deadlock.

The streams need the per-write rule because stream 4 starts three quarters of the way into its
record's literals. With 6,000 literals of ``r - 1`` unread and 4,000 four-stream literals of ``r``
placed at 6,000 to 10,000, stream 4 would write its first literal at 9,000, which is buffer byte
808 and not yet read by S.

History banks
~~~~~~~~~~~~~

Output word ``w`` (8 bytes) is written to history bank ``w mod 4``. A match at a distance under 48
bytes takes its source from the last six beats, which are kept in registers, and reads no bank. A
farther match reads one word, or two where the source is unaligned, and the read takes its banks
ahead of the write queue, whose head then waits. The executor plans a bank read only while fewer
than three beats are queued, so a read never needs a beat that is not yet written. Where the two
words read lie in the banks of the two youngest queued beats, two writes in a row are held and the
executor stalls (see Known weaknesses). The stall counts in T_S. The model's budget below leaves it
out, so its T_S is a lower bound.

Units
~~~~~

In data-flow order:

1. **Input ring.** 8 KB in two ``fakeram_256x128``, interleaved by 16-byte row. The block header goes
   to the header check as the record arrives, and the content is realigned to start on a ring row.
   A record is fetched only when its content fits whole.
2. **Header parser.** Block, literals and sequences headers. Decides SOFTWARE and CORRUPT, and
   names the table source of each FSE table (dictionary, predefined ROM, or RLE).
3. **Stream readers.** A bit buffer per Huffman stream and one for the sequence bitstream, refilled
   by 16-byte ring reads.
4. **Huffman decoders.** ``ENGINE_WIDTH / 2`` of them (four), each with an active and a shadow table
   of 2,048 entries in two ``fakeram_256x128``. A four-stream section gives each decoder one stream
   at one symbol a cycle. A one-stream section (at most 1,023 literals) uses all four copies: copy
   0 reads at the bit position, and copies 1 to 3 at the position advanced by code length A, B or
   C, so that a second symbol is taken in the same cycle when the first code has that length. The
   target is 1.5 symbols a cycle on the workload's tables.
5. **Literal buffer.** 8 KB in two ``fakeram_256x128``, interleaved by 16-byte row.
6. **FSE decoder.** Literal-length and match-length tables (active and shadow, one
   ``fakeram_256x64`` each), offset tables (two ``fakeram7_256x34``), the predefined tables and the
   repeat offsets. One sequence every two cycles. The largest offset code is 31 (Zstandard
   Compression Format (RFC 8878 text), section Offset codes), so an offset value can reach
   2^32 - 1, and it is held in full in 32 bits.
7. **Sequence resolver and queue.** Turns each offset into a source in the history or the content
   store, splits a match that runs past the end of the content, and flags corrupt sequences. The
   flag travels with the queue entry. The resolver keeps the full 32-bit offset, which the ECO's
   window check compares.
8. **Executor.** Copies literals and matches into output beats of ``ENGINE_WIDTH`` bytes, several
   segments to a beat, and stops on a flagged entry in sequence order. History of 8 KB in four
   ``fakeram_256x64`` banks of 8-byte words, interleaved by word. Content rows are requested over
   ``mrd_`` ahead of the copy.
9. **Output port and status.** Output beats with credits, then ``done_`` with status and counts.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 8

   * - level
     - unit
     - macro
     - count
   * - top
     - context cache
     - ``fakeram7_256x256``
     - 8
   * - top
     - content store
     - ``fakeram7_256x256``
     - 8
   * - engine
     - input ring
     - ``fakeram_256x128``
     - 2
   * - engine
     - Huffman tables
     - ``fakeram_256x128``
     - 8
   * - engine
     - literal buffer
     - ``fakeram_256x128``
     - 2
   * - engine
     - literal-length and match-length tables
     - ``fakeram_256x64``
     - 4
   * - engine
     - offset tables
     - ``fakeram7_256x34``
     - 2
   * - engine
     - history
     - ``fakeram_256x64``
     - 4

That is 16 macros at the top and 22 in each engine, 104 in all. They are single-port with a read
latency of one cycle and sit behind the ``zdec_sram_*`` wrappers. Their Liberty views are typical
only, so timing applies a 10% derate to them.

Throughput budget
-----------------

The workload is 4 KB records at about 2.5:1 on all four engines, each engine changing dictionary on
every record, never to one that another engine holds. The requirement is 2.5 times
``ENGINE_WIDTH`` in decoded bytes a cycle:

- 2.5 x 8 = 20 bytes a cycle for the decoder, or 5 bytes a cycle for each engine
- 4,096 / 5 = 819 cycles for each 4 KB record on each engine

With three slots the record period of an engine is the largest of T_L (stage L), T_S (stage S), the
fill port and the fetch.

- **Stage L, four streams.** About a quarter of the literal count, plus the header time.
- **Stage L, one stream.** At most 1,023 literals. At 1.5 symbols a cycle that is about 682 cycles,
  about 720 with the header. At one symbol a cycle it would be about 1,060, which misses.
- **Stage S.** 4,096 bytes at 8 bytes a beat is 512 beats. Sequences at one every two cycles and
  beats with several segments were planned at about 550 to 650 cycles. The model measures 541 on
  four-stream records and 936 on one-stream records, which carry twice as many sequences.
- **Fill port.** Two passes of at most 264 cycles for each record. One pass runs at a time, so when
  ``r`` enters L the Huffman pass of ``r + 1`` and the FSE pass of ``r`` run one after the other and
  must both end within the period. The port is busy 528 cycles of every 819.
- **Fetch.** About 1.6 KB a record, 52 beats. The read master carries about 8 bytes a cycle for all
  four engines, and the write master 20 of its 32 bytes a cycle.

The reference model measured T_L and T_S on the workload before the engine RTL was fixed. The
run is ``python3 model/budget.py`` on the vector set ``workload`` (``tests/cases/vectors/workload``,
48 records of 4 KB, 24 of each kind). The text dictionaries (even ``d``) give four-stream literals
and the binary ones (odd ``d``) one stream. The model's assumptions are listed at the top of the
script. It leaves out output credits, the history bank stall and any contention. It also runs the
engines independently and so leaves out the wait of a descriptor at the head of the queue for its
holder. On this set no engine falls three records behind another, so that wait would not bind,
but over a longer run it ties the four engines to the slowest one.

.. list-table:: Mean cycles a record at ``ENGINE_WIDTH`` 8, fill pass 264 cycles
   :header-rows: 1
   :widths: 22 10 10 10 12 10 12 10 16

   * - records
     - bytes in
     - literals
     - sequences
     - T_L
     - T_L at 1 a cycle
     - T_S
     - period (worst)
     - bytes a cycle, four engines on this kind only
   * - one-stream literals
     - 1,649
     - 781
     - 462
     - 428
     - 789
     - 936
     - 936 (1,051)
     - 17.51
   * - four-stream literals
     - 1,496
     - 1,611
     - 226
     - 411
     - 411
     - 541
     - 541 (589)
     - 30.30

The period of a record is the largest of T_L, T_S and the two fill passes (528 cycles). On the
workload's mix the model runs each engine's records through its three slots:

.. list-table:: Workload mix, steady state from the second record's end
   :header-rows: 1
   :widths: 12 12 12 16

   * - engine
     - records
     - last record done (cycle)
     - bytes a cycle
   * - 0
     - 12
     - 9,150
     - 5.84
   * - 1
     - 12
     - 10,328
     - 5.13
   * - 2
     - 12
     - 9,255
     - 5.71
   * - 3
     - 12
     - 9,475
     - 5.59

Four engines give about 22.3 bytes a cycle (22.27) against the 20 required on the workload, which
mixes the two kinds, so the target is met by 11%. Dual decode brings one-stream T_L down to 428 cycles, well inside
the period, so stage S sets the pace. A one-stream record carries about 462 sequences, and at one
sequence every two cycles that alone is about 924 of its 936 cycles. If every engine were fed only
the one-stream binary records, the four would give about 17.5 bytes a cycle (4,096 bytes every 936
cycles each), 12.5% short of 20. We list this as a weakness of the design. The target stays as it
is. It holds on the workload because each engine alternates a binary and a text dictionary, and
the short T_S of the four-stream records makes up the difference.

The testbench's workload run reports the sustained figure as ``decoded_bytes_per_cycle`` and the
longest fill pass as ``table_fill_cycles``.

Measured on the RTL
~~~~~~~~~~~~~~~~~~~

The workload run of the testbench (``+test=workload``, Verilator, seed 1) measures the steady
state after every engine has completed its first record:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 26

   * - RTL
     - bytes a cycle
     - cycles a record, mean over engines
     - note
   * - stage S one record at a time (commit 42547f5)
     - 18.49
     - 873
     - 35 to 50 cycles lost at each record boundary
   * - stage S overlapped (commit 0df1890)
     - 20.35
     - 794
     - seeds 2 to 8: 19.75 to 20.63

The margin is about 2%. With seed 6 one engine ends the run with two one-stream records in a row,
and the figure falls to 19.75. Output credits never throttled an engine in these runs. One-stream
records stay decoder-bound at two cycles a sequence, as the model predicts.

Fixed latencies
---------------

Both bounds hold without contention. The dispatch rule leaves none between engines, because a
bank only ever serves the one engine that holds its dictionary. They are measured by the engine and
reported in ``PERF_MRD_MAX`` and ``PERF_FILL_MAX``.

Match read, at most 8 cycles round trip. Cycle 0 is the request in the engine's output register.

.. list-table::
   :header-rows: 1
   :widths: 8 50

   * - cycle
     - register
   * - 1
     - top edge register
   * - 2
     - bank select and address register
   * - 3
     - SRAM read
   * - 4
     - return register
   * - 5
     - top edge register
   * - 6
     - engine input register

That is 6 cycles, with 2 left for wire stages.

Shadow fill, at most 264 cycles for each pass (256 row reads plus at most 8 cycles of pipeline),
from ``fill_req`` in the engine's output register to the last row in its input register. The first
row follows the same six stages as a match read and the other 255 follow back to back, which gives
261 cycles. The design has one wire stage on that path, so the testbench measures 7 cycles for a
match read and 262 for a fill pass, and checks in every run that a pass takes the match read
plus 255. Four engines on four banks fill at once without conflict.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 40

   * - clock
     - function
     - scan shift
     - uncertainty (setup, hold)
     - serves
   * - ``clk``
     - 1.2 GHz (0.833 ns)
     - 200 MHz
     - 25 ps, 8 ps
     - all of the design except the register port
   * - ``reg_clk``
     - 300 MHz (3.333 ns)
     - 200 MHz
     - 100 ps, 8 ps
     - the register port, at the west end of the south band

The clocks are asynchronous to each other. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV
derates on cells and nets, and at the kit's fast corner (FF, 0.77 V, 0 C) with the same
derates.

``clk`` enters on the south edge. The top's tree serves the top registers, the sixteen banks and
the four partition clock pins, and is balanced against each partition's insertion delay, taken from
its timing view.

An SRAM's clock pin gets a leaf buffer of its own, fed from the tree net of the register nearest to
it, so that it is clocked with the registers that it exchanges data with. The eight Huffman tables
of an engine take their leaf buffers from one tree net, because their outputs address each other
within one cycle and any skew between them is lost on that loop.

The constraints set no limit on the slew of clock paths (no ``set_max_transition -clock_path``),
so the clock trees are held only to the libraries' limits, which the sign-off command's electrical
and clock checks judge at every corner. No clock-path slew check of our own is run.

Port budgets count from the mean clock arrival at the port registers, which the SoC's tree is
balanced to. The top's port registers are kept within the sign-off's skew window of that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - ports
     - input and output delay
   * - ``axi_rd_*``, ``axi_wr_*``
     - 375 ps
   * - ``desc_*``, ``cpl_*``
     - 290 ps
   * - ``reg_*``
     - 1.5 ns
   * - every port in scan shift
     - 1.0 ns

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are asynchronous
and active low at the pins. Each enters a two-flop synchronizer of its domain (``zdec_reset_sync``),
and both assertion and release are synchronous. All other registers take the synchronized reset
through their D inputs, since ASAP7's scan flops have no asynchronous reset. Synchronous assertion
keeps a register from seeing the reset one cycle before its neighbours, which could otherwise let a
request flop and its address flops disagree for a cycle. Both clocks must run while their reset is
asserted.

Each engine takes its reset from a registered copy in the top's edge strip, and registers it again
at its input, so the engines enter and leave reset two cycles after the rest of the top. The
descriptor queue and dispatcher take the top's own synchronized reset, two cycles ahead of the
engines. A job still reaches an engine only after the engine has left reset, because a descriptor
takes more than two cycles from the port to the engine's job inputs.

No port accepts a transfer while the logic behind it is in reset. In a ``clk`` reset ``desc_ready``,
``cpl_valid`` and all AXI valid and ready outputs are low, and a register request that the ``clk``
side has not performed waits without ``reg_ack``. In a ``reg_clk`` reset ``reg_ack`` is low and no
request is taken.

``rst_n`` alone
~~~~~~~~~~~~~~~

- Descriptors and load commands in the queue, records in the engines and completions in the queue
  are dropped without completions.
- All dictionaries become invalid, and their parameters, the staging registers, the counts and the
  performance registers are cleared. Each dictionary must be loaded again.
- Both AXI masters abandon their transactions. ``rst_n`` is shared with the fabric side of both AXI
  ports, which drops all outstanding transactions, so no beat of an old read reaches a new record
  and no write burst is completed with a new record's data. Memory in the output regions of
  dropped records is not specified. The masters raise a valid only after ``rst_n`` is high at the
  pin, because their reset is released two or more cycles later.
- The fabric must take ``rst_n`` through a synchronizer of at least three ``clk`` stages, as the
  interface specification states. The decoder's own synchronizer output falls at the second or
  third edge after the pin, and the valids clear one edge later, so a valid can be high for three
  or four cycles while the pin is low. A fabric with a shorter chain would be in reset while a
  valid is still high. The valids are not gated with the raw pin, because the raw reset must reach
  only synchronizer chains. After power-on these cycles show the start state of the port registers
  and of the queues behind them, so a valid and its data there are not a transfer.
- The ``reg_clk`` side keeps working. A register request that the ``clk`` side has not performed
  waits and is performed after the reset ends. A request that it performed just before the reset
  is acknowledged as the interface specification states under Resets at the ports. A load command
  performed after the reset uses the cleared staging values, so software stages and commands each
  load again after a ``clk`` reset.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

- The register port clears its request and ``reg_ack``. Its holding registers have no reset.
- The ``clk`` domain keeps decoding and keeps all registers.
- A request in flight is never acknowledged. It has been performed once if the ``clk`` side had
  performed it before it saw the request fall, and not at all otherwise. A load command that is
  waiting for room in the descriptor queue is dropped.
- After the reset the port takes a new request only once the crossing is idle, which the minimum
  length below guarantees.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be long enough to be sampled, to pass the reset pipeline, and to leave the register
crossing in a state that both sides agree on. A pulse of ``L`` cycles at a pin gives a synchronized
reset of at least ``L - 1`` cycles, because the first sampling edge can be lost to metastability.
Below, ``T`` is the ``clk`` period (0.833 ns) and ``P`` the ``reg_clk`` period (3.333 ns, or 4 ``T``).

For ``rst_n``, the top must stay in reset until the engines, which take the reset two cycles later,
have entered it and their outputs are clear at the top's input registers, which takes 3 cycles. The
register crossing needs no time of its own in operation, since its acknowledge outlasts the reset
(see Crossings). At power-on, however, both resets start together, and the port's request and
holding registers are unknown. The ``clk`` side must then stay in reset until ``reg_rst_n`` has
cleared the request and the ``clk`` synchronizer shows it low. Otherwise it would perform a request
with unknown address and data when ``rst_n`` ends. The table counts from the start of both resets.

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - step
     - clk cycles
   * - ``reg_rst_n`` passes the port's synchronizer (2 P) and clears the request (1 P)
     - 12
   * - the fall passes the ``clk`` synchronizer, one edge possibly lost (3 T), and is sampled (1 T)
     - 4
   * - ``clk`` reset needed (the larger of 3 and 12 + 4)
     - 16
   * - pin, since the ``clk`` synchronizer holds the reset for two edges after the pin rises
     - 14

We round this up to a whole number of ``reg_clk`` periods, which leaves two cycles of margin for the
phase between the clocks. The minimum length of ``rst_n`` is therefore 16 ``clk`` cycles (13.3 ns).
``reg_clk`` may run slower than 300 MHz. ``rst_n`` then lasts at least four ``reg_clk`` cycles as
well as 16 ``clk`` cycles. The fabric's reset must fit in the same pulse.

For ``reg_rst_n``, the ``reg_clk`` side must stay in reset until the ``clk`` side has seen the
request fall and the port has seen the acknowledge fall.

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - step
     - reg_clk cycles
   * - the request falls at the first reset edge, the ``clk`` side sees it through its
       synchronizer and drops the acknowledge, finishing an access in progress (5 T), and the
       first ``reg_clk`` synchronizer stage takes the fall at the next clean edge
     - 2
   * - the second stage (1 P), and the port samples it (1 P)
     - 2
   * - synchronized reset needed
     - 4
   * - pin, with the lost first edge
     - 5

With a margin of three cycles, the minimum length of ``reg_rst_n`` is 8 ``reg_clk`` cycles
(26.7 ns).

The testbench applies each reset at its minimum length, alone and together, from random
start states and in each cycle of a register transfer.

Crossings
---------

The register request is the only crossing between the clocks. It is a four-phase handshake of two
single bits, each through a ``zdec_sync2`` two-flop synchronizer.

1. The ``reg_clk`` side takes a request from the port when it is idle and its synchronized
   acknowledge is low. It loads write enable, address and data into holding registers and raises
   its request in the same edge.
2. The ``clk`` side sees the request through its synchronizer, copies the held fields into ``clk``
   registers and performs the access. A read is performed at once. A load command waits until the
   descriptor queue has room. The read data goes into a holding register without reset, and the
   acknowledge is raised.
3. The ``reg_clk`` side sees the acknowledge, captures the read data and raises ``reg_ack``. It
   holds its request until the host drops ``reg_req``, and then drops the request and ``reg_ack``
   together.
4. The ``clk`` side sees the request fall and drops the acknowledge. If the request falls before the
   access has been performed, which only a ``reg_rst_n`` reset can cause, the access is dropped.

The ``clk`` side holds its acknowledge through ``rst_n`` until the request falls, so it never
performs a request twice. The held fields change no earlier than one ``reg_clk`` period after the
request rises, even in a reset, and the ``clk`` side copies them at most three ``clk`` cycles
(2.5 ns) after it rises. The read data is stable from before the acknowledge rises until the next
access. Its holding register has no reset, so that a value acknowledged just before a ``clk`` reset
reaches the ``reg_clk`` side intact. The held buses are constrained to one period of the receiving
clock with ``set_max_delay -ignore_clock_latency``, and their hold checks are removed. Synchronizer
stages carry no logic between them.

Scan
----

Scan uses muxed-D scan flops (``SDFH``). Their only output is inverted, so a chain inverts once at
each flop and once at each inverter that repair puts on it. Chains are per clock domain and are
stitched by the flow after placement.

.. list-table::
   :header-rows: 1
   :widths: 16 40

   * - chains
     - registers
   * - 0 to 15
     - engine ``e`` chain ``c`` on ``scan_in[4e+c]`` and ``scan_out[4e+c]``, ``clk``
   * - 16
     - top, ``clk``
   * - 17
     - top, ``reg_clk``

``scan_en`` selects the scan input of all scan flops and drives the test enable of all clock gates,
so the gates pass the clock during shift. The synchronizer stages (both reset synchronizers and the
crossing's two synchronizers) are not scanned. In scan mode both resets are held high, and the
synchronous reset of a scan flop acts only through its functional input, which shift does not use.
Both clocks shift at 200 MHz.

The scan shift check (``make scan-shift``) runs on each level's last netlist, the top's with the
routed engine netlist in its four instances. It first traces every chain from its ``scan_in`` bit
through buffers, inverters and scan flops, and fails on a chain that is cut, forks, ends on
another ``scan_out`` bit or passes through an engine chain twice, and on a scan flop that no chain
reaches. The simulation then holds ``scan_en`` high and both resets high, starts from unknown
register contents, and shifts all chains at once for 256 cycles more than the longest chain. Each
pattern begins with a walking one and a walking zero of 16 bits at a position that differs between
chains, and continues with random bits. Once a chain of ``L`` flops is full, its output after shift
``k`` must equal input bit ``k - L + 1``, inverted when the chain holds an odd number of
inversions. Any mismatch or unknown bit fails. ``make scan-shift-negative`` leaves one scan input
of engine chain 1 open in a copy of the netlist, and passes only when the shift fails on that chain
alone.

Clock gating
------------

Clock gates stop idle units. Each gate is a ``zdec_clock_gate`` whose enable comes from a register
of the same clock, and whose test enable is ``scan_en``.

- Each of the four Huffman decoders in an engine.
- The FSE decoder and the executor in an engine.
- The logic of each of the sixteen banks at the top.

Floorplan
---------

The planning tables below were made before the first synthesis. The outline at RTL freeze, at the
end of this section, replaces their sizes, and the flow derives every position from it.

The die is a 5:4 rectangle. A south band holds the AXI masters, the descriptor and completion
queues, the dispatcher and, at its west end, the register block. Above it stand two columns of two
partitions, and between the columns the spine holds the sixteen banks and their crossbars.

Partition size
~~~~~~~~~~~~~~

Each partition starts at 62% utilization, counted as the standard-cell area plus the macro area over
the core area. We take 0.145 um² as the mean area of a cell with scan flops and buffers included,
which the first synthesis replaces.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - item
     - area (um²)
   * - 12 ``fakeram_256x128`` at 16.72 x 84.0 um
     - 16,854
   * - 8 ``fakeram_256x64`` at 16.72 x 42.0 um
     - 5,618
   * - 2 ``fakeram7_256x34`` at 8.93 x 42.0 um
     - 750
   * - 62,000 cells at 0.145 um²
     - 8,990
   * - total
     - 32,212
   * - core at 62%
     - 51,955

We plan each partition at 236 x 220 um (51,920 um²). Two rows of the 84 um tall macros and the
logic between them fill the height.

Inside an unmirrored partition (pins on the west edge), the input ring and the executor with its
history sit next to the pins, the literal buffer and the FSE decoder in the middle, and the four
Huffman decoders at the far side. Each Huffman decoder's logic sits between its active and shadow
tables, which face it, so that the symbol loop through the SRAM stays short. The FSE tables face the
FSE logic in the same way.

The four Huffman table pairs stand in two columns of two. In one-stream mode the outputs of all four
copies set the next address of every copy in the same cycle, so this loop spans all eight tables.
The macros' address and clock pins lie at one end of their pin edge and the read data at the other,
so the two north pairs are turned upside down. The address and clock pins of all eight tables then
lie in a band about 22 um high at mid-height, where the loop's logic is placed, and only the read
data comes from the far ends.

Spine
~~~~~

The sixteen banks stand in four columns of four. The macros have all pins on one edge (M4), so the
columns come in two pairs that face a logic channel holding their crossbar: the content-store pair
to the west and the context-cache pair to the east. Edge-register strips run along both sides of
the spine, next to the partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - item
     - width (um)
   * - four bank columns at 33.25 um
     - 133
   * - two crossbar channels
     - 2 x 20
   * - two edge-register strips
     - 2 x 13.5
   * - spine
     - 200

The keep-out must also fall in the spine, at least 10 um from the partitions. With partition width
``Wp``, spine width ``S`` and margin ``m`` at each side of the die, the die is ``2 Wp + S + 2m`` wide
and the keep-out with its halo (40 um across) starts at 40% of that less 20 um. Setting its start at
least 10 um east of the west column gives ``S >= 0.5 Wp + 75 + 0.5 m``, which is 196 um for
``Wp`` = 236 um and ``m`` = 6.5 um. The 200 um spine meets it.

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - item
     - size (um)
   * - width: 6.5 + 236 + 200 + 236 + 6.5
     - 685
   * - height at 5:4
     - 548
   * - south band
     - 60
   * - two partitions and the channel between them: 220 + 12 + 220
     - 452
   * - left above the partition columns
     - 36

The west column holds ``u_engine0`` (south) and ``u_engine1`` (north), mirrored about the vertical
axis so that their pin edge faces east. The east column holds ``u_engine2`` (south) and
``u_engine3`` (north), unmirrored, pin edge facing west. The channel between the two partitions of a
column is at most 12 um.

Keep-out
~~~~~~~~

The SoC's thermal and voltage monitor needs 30 x 30 um plus a 5 um halo, centered 40% across from
the west edge and 70% up. On the planned die that is (274, 383.6) um, and with its halo it spans
x 254 to 294 um and y 363.6 to 403.6 um. It lies 11.5 um east of the west column. No cells, macros
or M1 to M4 routing go inside it, and buses pass over it on M5 to M7.

The keep-out falls on the west bank column (x 256 to 289.25 um), which is therefore split three and
one: three banks from y 64 to 316 um below it, and one from 408 to 492 um above it. The keep-out
also reaches 4.75 um into the western crossbar channel, which routes around it.

To the west the keep-out overlaps the west edge-register strip (x 242.5 to 256 um) by 2 um over
its height. ``u_engine1``'s clock pin, at mid-height of the partition (y 402 um), falls in that
band. The flow blocks the strip from x 254 um over y 363.6 to 403.6 um, and places
``u_engine1``'s edge registers and clock route there in the remaining 11.5 um. The floorplan check
covers the keep-out, strip included.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 06ace08 (see RTL freeze). The outline below follows from it by the
rules above, and ``flow/engine/floorplan.tcl`` and ``flow/top/floorplan.tcl`` compute it the same
way. Sizes are snapped to the site (0.054 um) and the row (0.270 um).

Partition. Synthesis of the frozen engine gives 13,777 um² of standard cells, and the 22 macros
take 23,222 um². At 62% the core is (13,777 + 23,222) / 0.62 = 59,676 um². The core is made 1.2
times as wide as it is tall, which gives 267.62 x 223.02 um. With 1.08 um (four rows) from core to
die on each side, the partition is 269.784 x 225.180 um.

Spine. The crossbar channels carry about 1,280 nets north-south beside the middle bank rows (the
read data of four banks and the 256-bit load bus). M3, M5 and M7 give 64 vertical tracks a micron,
of which the global router is given three quarters, so a channel needs about 27 um. It is 39 um,
where the demand is about two thirds of the tracks (run route-2; at 26 um the detailed route did not
converge).

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - item
     - width (um)
   * - two edge-register strips: 2 x 12
     - 24
   * - four bank columns: 4 x 33.25
     - 133
   * - two crossbar channels: 2 x 39
     - 78
   * - gap between the content-store and context-cache pairs
     - 10
   * - spine
     - 245.05

Die. The width is two margins, two partitions and the spine: 2 x 2.16 + 2 x 269.784 + 245.05 =
788.94 um. The height that the partition columns need is 2 x 2.16 + 60 (south band) + 2 x 225.18 +
10 (channel) = 524.68 um, below the 631.15 um that the 5:4 ratio gives, so the width sets the die
and the height is 631.15 um rounded up to whole rows.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - item
     - value
   * - die width
     - 788.94 um
   * - die height
     - 631.26 um
   * - die area
     - 498,026 um²
   * - partition
     - 269.784 x 225.180 um
   * - channel between the partitions of a column
     - 10.0 um
   * - keep-out centre (40% across, 70% up)
     - (315.58, 441.88) um
   * - keep-out with its halo
     - x 295.58 to 335.58 um, y 421.88 to 461.88 um

The west bank column (x 283.93 to 317.18 um) holds the content store and the east pair the context
cache. The keep-out falls on the west column, so its fourth bank stands above the keep-out at
y 466.32 um and the other three at y 64.27, 188.50 and 312.43 um. The keep-out starts 23.6 um east
of the west partition column. The 106.6 um of height that the partition columns do not need lies
above them, at the north edge.

Pins and layers
~~~~~~~~~~~~~~~

- Die, south edge: ``clk``, ``rst_n``, ``desc_*``, ``cpl_*``, ``axi_rd_*`` and ``axi_wr_*``, 848 pins
  next to their units in the band.
- Die, west edge: ``reg_*`` and ``scan_*``, 122 pins.
- Partition: all signal pins on the spine edge, on M4 and M6, grouped by bus in the order that the
  spine's buses reach the edge, with the south band's buses lowest and the clock pin at mid-height.
  Mirroring keeps a pin's height, so one pin plan serves all four placements. That is 898 inputs
  and 125 outputs on a 220 um edge.
- The top routes on M1 to M7 and keeps M8 and M9 for power. Partitions route on M1 to M6. Over a
  partition only M7 is free to the top, and it runs vertically, so all connections from the top to a
  partition land on its spine edge.

Power grid
----------

- Top: an M8/M9 mesh over the die, fed at the SoC's bump sites, with via stacks down to the
  partitions' M6 supply pins and to the top's M5/M6 straps and M1/M2 rails.
- Partition: M1/M2 rails and M5/M6 straps, with the supply pins on M6.

The straps of each net are placed as follows (width and pitch in um):

.. list-table::
   :header-rows: 1

   * - layer
     - engine
     - top
   * - M5
     - 0.12 every 1.8
     - 0.12 every 2.7
   * - M6
     - 0.288 every 5.4
     - 0.288 every 5.4
   * - M7
     - none
     - 0.544 every 20
   * - M8, M9
     - none
     - 2.0 every 6.0

The M5 pitch is set by the rails, not by the straps above them. An 18 nm M1/M2 rail pair is
about 28 ohm per um, so the worst cells are strong drivers at a row end beside a macro halo,
fed along the rail from the last M5 strap. With M5 every 5.4 um, a clock buffer at such a row
end in the engine dropped 5.1 mV (0.73% at the typical corner). M8 and M9 carry no signals, so
each net takes a third of both layers, with the 1.0 um gap that the kit requires beside straps
wider than 1 um. M7 stays sparse because it is the top's only free signal layer over the
partitions. Each assumed bump lies within 0.1 um of the centre of an M9 strap of its own net, so
the M9 offset and the bump list must change together.

Static IR drop is limited to 2.5% of 0.63 V (15.75 mV) on each rail, and the drops of the two levels
add. We give the engine 0.5% (3.15 mV) and the top 2.0% (12.6 mV). The engine's grid is short and
dense and carries only the partition's current from M6 down, while the top's mesh carries the
current of all four partitions and the banks from the bumps.

Macro power is taken as an estimate for a macro accessed every cycle: 4.0 mW for a 256x256, 2.5 mW
for a 256x128, 1.5 mW for a 256x64 and 1.0 mW for a 256x34. That is 44 mW of macros in each engine
and 64 mW at the top. Cell power comes from the workload run's activity.

The SoC's bump map is not known yet. Until it is, we take a bump for each rail every 60 um in x and
y, each on an M9 strap of its own net, with every VSS bump 30 um north of a VDD bump. The bump
points are listed as the top's supply sources in ``signoff/zdec_top.toml``.

``make ir-split`` checks the split on the final layouts. It analyses each level at the slow corner,
with the timer's own activity estimate for the cells in place of the workload's and the figures
above for the macros:

- the engine fed over its own M6 supply pins;
- the top fed at the bumps, each taken as a 16 um pad over its strap, with each engine drawing its
  own total at its supply pins.

It fails where a level's worst drop exceeds its share or the two added exceed 2.5% on either rail,
and where a report is missing or cannot be read.

``make ir-points`` analyses the top alone at the conditions of sign-off's drop check: the typical
corner's 0.7 V, each bump a single point, and each engine drawing the power that
``signoff/zdec_top.toml`` gives it. It differs from sign-off's check in two ways: the cells draw the
timer's estimate, and the analysis spreads each engine's load over the vias that join the engine's
M6 supply pins to the top's M7 straps, where sign-off loads it at the middle of each pin (Known
weaknesses). It fails where the top's worst drop exceeds 2.0% on either rail, and where a report is
missing or cannot be read.

Partition budgets
-----------------

One budget set holds in all four placements. Each engine port is a register on both sides of the
edge, so each path between the levels has one partition segment and one top segment.

- An input may use 40% of the period (333 ps) from its pin to its first register, and an output 40%
  from its register to its pin. The setup uncertainty (25 ps) is taken from this share, which
  leaves the partition 308 ps on each input and output path.
- The top's wiring gets the remaining 60%, 500 ps. In the partition's constraints this is an input
  and output delay of 500 ps.
- Budgets at both levels count from the mean clock arrival at the port registers. The top's tree
  reaches each partition's clock pin early by that partition's insertion delay, so that the two
  means line up.
- The hold budget of an input is the shortest clock-to-output of the top's edge register plus its
  shortest wire, not zero, so that inputs need no hold buffers.

Flat timing across both levels with extracted parasitics checks the budgets at the slow and fast
corners.

ECO design-in
-------------

After sign-off the match-window check is added as an ECO on the routed database. A record whose
match offset reaches beyond the bytes decoded plus the dictionary's content aborts, writes nothing
more, and completes with WINDOW (7). The frozen design is prepared for it:

- The sequence resolver holds the full offset, the output position at the start of the match and
  the dictionary's content size, so the check is one comparison there (offset above position plus
  content size). An offset compared after resolution would alias a legal one.
- The resolver's corrupt flag already travels with each queue entry and stops the record in sequence
  order with no further writes. The ECO joins the new comparison to that flag and selects code 7.
  Its sequence writes nothing, as for a flagged corrupt sequence, and precedence stays as listed
  under Precedence, with the window check after the corrupt checks of the same sequence.
- The completion counts are one array of eight counters indexed by the status code, so the count
  for status 7 (0x05C) already exists in the frozen top and reads 0 there. The ECO therefore
  touches only the engines.
- Spare cells are placed after global placement, in clusters of a NAND2, a NOR2, an inverter, a
  buffer, an AO21, an AO22 and one flop, with their inputs tied low. Each engine has nine clusters
  on a 3 x 3 grid over its core and one more in each of the resolver and the executor, 77 cells in
  all. The top has sixteen on a 4 x 4 grid for changes of its own. The gates are marked dont_touch.
  The flops are not, because the tree builder stops on a flop that cannot be touched. They are scan
  flops on the chains like any other, and each takes the ungated clock of the register nearest to
  it.
- The ECO keeps the outline, the ports and the macro placement, and moves at most 2% of each
  partition's cells.

Sizes
-----

The plan is 35,000 cells at the top and 62,000 in each engine, about 283,000 in all, with 104
macros. ``ENGINE_WIDTH`` stays 8 whatever the first synthesis gives. A narrower engine loses
Huffman decoders and their macros, and a wider one raises the throughput target faster than the
engine can follow. At width 10 the record period must be 655 cycles and at 12 it must be 546,
while stage L on a one-stream record near 1,023 literals stays at about 720 cycles and stage S on
the workload's one-stream records at about 936. The model's budget at those widths gives 23.30
bytes a cycle against 25 and 23.45 against 30 (``python3 model/budget.py --width 10`` and
``--width 12`` on the vector set ``workload``). No synthesis or layout run has been made for the
figures in this document yet.

Threshold voltages
------------------

At most 25% of the cells may be SLVT. Flops and clock buffers use RVT, the rest of the logic starts
on LVT, and SLVT is used only where timing repair needs it. A script of the project counts the
cells of each threshold voltage in every level's netlist and fails above 25%.

RTL freeze
----------

The RTL was frozen at commit 06ace08. Its last changes before the freeze, each with the report that
called for it:

- 06ace08: a descriptor for a held dictionary goes only to its holder. The testbench's fixed-latency
  check and a port monitor showed fill passes of up to 1,024 cycles and match reads of 21 cycles
  where another engine shared the holder's banks.
- cbba5c8: every top input reaches a register within a few gates and every output leaves a
  register, after the top missed the clock by 188 ps from ``axi_wr_awready`` after its clock tree.
- d4045c8: no adder on the Huffman symbol loop after the table read, after the engine's first
  placement missed by 154 ps on that loop.

After the freeze the register block alone changed, at 9b99767: a load command that waits for room
in the descriptor queue is dropped when its request falls (``reg_rst_n``), and STATUS[15:8] also
shows load commands that the queue has accepted and the dispatcher has not started. Both levels
were laid out again on it (route-6, and route-7 with a changed ECO stage). The checks that ran
on this RTL are listed in the README with their runs.

Known weaknesses
----------------

These were found by the model, the testbench, the layout runs or by reading the design, and are
not yet fixed. Each stays listed until a run shows it closed.

- An engine fed only one-stream records is bound by the sequence decoder at two cycles a sequence
  and gives about 17.5 bytes a cycle for four engines in the model, against 20.
- The workload gives 19.81 bytes a cycle at seed 1 and 19.48 to 19.92 over seeds 1 to 8, against
  the target of 20. Until commit 06ace08 the dispatcher sent a descriptor for a held dictionary to
  another engine when the holder had three records, which the Dispatcher section forbids. Two to
  four engines then read one bank, and the round-robin arbiters stretched fill passes to 510, 767
  and 1,024 cycles and match reads to 21 cycles (the high ``PERF_FILL_MAX`` and ``PERF_MRD_MAX``
  readings outside the workload). That dispatch gave 20.30 to 20.51 on the workload. With the
  holder rule enforced every testbench run stays within 262 and 7 cycles.

  The wait of the head for a full holder is not what costs the margin. At seed 1 the head waits on
  a full holder in 8,303 of the 11,085 cycles in which any engine holds a record, and another
  engine has a free slot in 1,494 of them, but no engine is ever left without a record during such
  a wait. A trial with a queue of two descriptors for each engine, which lets the head pass a full
  holder, gave 19.60 to 19.97 over seeds 1 to 8. Engine 1, which holds dictionaries 2 and 3, takes
  840 cycles a record in every run with or without the queues, against 761 to 801 on the others,
  and the holder rule sends every record of those two dictionaries to it. The steady-state figure
  ends with engine 1's last completion, so it stays near 4 x 4,096 / 840 bytes a cycle whatever
  the dispatch order. The earlier dispatch won its margin by moving records of dictionaries 2 and
  3 onto other engines, which brought engine 1 down to 775 to 813 cycles a record. Under the
  holder rule the target needs a shorter record time in the engine.
- From a random start state the testbench took a completion at the second and third ``clk`` edge
  of the power-on reset, before the synchronized reset reaches ``cpl_valid``, and the RTL's
  assertions could fire before the engines' delayed reset arrives. Both are start state, not
  decoder behaviour. The testbench now judges neither until the power-on reset has acted, and the
  gate simulation then passes from three random starts and from all ones at both levels (route-4,
  signoff-4).
- The top's worst flow path after the ECO stage, the write-data enable behind ``axi_wr_wready``
  into ``u_axi_wr.w_skid_valid``, meets by 4.2 ps on the top's own extraction (route-7). The
  loader's write data into a bank's context memory, near the worst before the ECO stage, is timed
  by the memory's typical-only view, so its margin is an estimate that a real memory's slow view
  may not leave.
- Sign-off's routing check before version 1.6d found rule markers in route-5's top that the
  router and its own checker do not (257 on the first nine strips in signoff-9), and its rule
  engine, OpenROAD's ``drt::check_drc``, was seen to move its verdicts with the gcell grid
  (routing-rules-1). Version 1.6d keeps a marker only where every tile size shows it; its run on
  the same layout (signoff-12) found 467 markers at 17 um tiles and 349 at 21.3 um, none at the
  same place, and passed. Three of the markers studied by hand needed other nets' shapes and were
  not settled; the check's verdict is what stands.
- The top's clock tree reaches its registers 650 to 780 ps after the clock port at SS, because the
  registers are balanced against the engines' internal insertion. A port budget counts from the
  register nearest the mean arrival, with no credit for the clock path that it shares with the
  port's own register, so the 5% derates take about 90 ps of setup at SS and 70 ps of hold at FF
  from every input path. An input path therefore needs about 90 ps of data delay at FF and at
  most about 300 ps at SS, and hold repair that pads it spends twice as much setup. The layout
  flow takes back, on extracted wires, hold padding on paths short of setup (route-7: 555 hold
  buffers out of the top), and its ECO stage counts the top's output budgets 60 ps longer than
  the constraints, since its own timing credits an output path with the clock path that the
  port's register shares with the reference register (95 ps on ``axi_wr_awaddr[38]``), which
  flat timing and sign-off, with other reference registers, may not. Sign-off's setup margin on
  ``axi_wr_wready`` stays a few picoseconds.
- Six top inputs are never read (``desc_data[127:123]``, reserved, and ``axi_rd_rlast``), and the
  layout tool counts them as unconstrained endpoints. It counts the engine's 21 unread inputs too,
  but only once the flow has set its maximum delay from ``scan_en`` (``make unconstrained-probe``:
  0 under the committed constraints, 21 after that step).
- Sign-off's drop check of the top, with each engine drawing its own whole run's 145.39 mW, reads
  6.58% on VDD and 7.22% on VSS against the top's 2% share, at the four engine instances
  (signoff-16 on route-6, signoff-18 and signoff-20 on route-7). Its current files show where the figure comes from: each engine's 207.7 mA enters
  all 42 of the engine's M6 pins of the rail at the engine's centre line (x = 137.05 um for
  ``u_engine0``), and reaches the top's mesh through the M7 straps 7 and 13 um either side of that
  line. The engine's cells draw over its whole area, and its own sign-off feeds each pin over its
  whole length, so the figure is the command's model of a hardened block rather than the grid's
  drop. With each engine's load spread over the vias between its pins and the top's straps, at
  sign-off's 0.7 V, point bumps and engine power, the top reads 1.67% and 2.01% (``make
  ir-points``, route-7): VSS is over its share by 0.01%.
  ``make ir-split``, which feeds each engine over its own supply pins at 215 mW and each bump over
  a 16 um pad at 0.63 V, reads the top at 1.30% and 1.48%, and the engine at 0.61% and 0.62%,
  over its 0.5% share; the sums are 1.92% and 2.10% (route-7).
- The split does not count the drop along the engine's M6 supply pins between the top's M7
  straps. Fed only where those straps land, every 20 um, the engine dropped 2.37% and 2.65% in
  place of 1.59% and 1.90% on the earlier grid. This has not been measured on the present grids.
- The top's ``clk`` chain (16) holds 24,335 scan flops, five times an engine chain, so one load of
  the chains takes 24,335 shifts (122 us at 200 MHz) where the engines alone would need 4,764.
- Synthesized cells are about 97,600 for each engine and 81,800 for the top, about 472,000 in all,
  against the estimate of 283,000.
- Synthesis removes 122 engine registers that nothing reads (for example 20 bits of ``fill_data_q``
  and ``u_sequences.u_core.third``), so the RTL holds registers that serve no function.
- The top's equivalence proof depends on the checker reading the synthesis stages. If it drops
  them again, it only says so in its verdict line, and the proof runs to its budget.
- The GDS merge writes the time of writing into each GDS, so a GDS merged again from the same
  database differs from the one that sign-off judged (a clean build of commit e4de9ee made the
  same engine DEF as signoff-19's build and a different engine GDS). A rebuild of the GDS asks for
  new whole sign-off runs of both levels; the merge runs only when its inputs' content changes.
- The kit has no layout for the memory macros, so the GDS holds each as an empty cell of its
  name (a black box), to be replaced by the memory's own layout at integration. The router's wires
  end on the LEF pin squares at the macro's edge, and no DRC has been run with a memory's real pin
  shapes. Until the flow of 29c6436 the GDS drew the abstracts' pin squares and M4 supply stripes,
  which gave 438 M4.S.2 and 4 M4.W.5 markers on the engine (signoff-6). On the new GDS the engine's
  DRC is clean on the 125 of its 621 windows that sign-off runs (signoff-7), and the top's on 1,012
  of its 5,056 (signoff-8; route-7's top, signoff-18 and signoff-20). The other windows have not been run.
- Ten mutants of the last whole runs survive the testbench (five at each level). We applied each
  by hand to a copy of the RTL, as the sign-off command describes it, and ran that copy in a
  scratch comparison, which is not kept in this repository: in lockstep beside the design through
  the 12 bench runs, with every port compared in every cycle. That is a simulation, not a proof,
  because the sign-off command's proofs time out at the top. Seven showed no difference at any
  port: a reset condition on a field read only while busy, an RLE value read only in RLE mode, a
  decoder size that a header check keeps above zero, a byte queue rewritten with its own
  contents, a status loaded one cycle before it is final, a beat count that wraps to zero, and an
  execution clock gate held open while every register under it holds. Two change timing only, and
  no rule of this specification bounds them: a record's completion one or two cycles early on an
  OVERFLOW or CORRUPT record (still after its last output beat), and an FSE pass that starts when
  the record ahead enters L, which is the schedule this specification states, rather than earlier
  as the RTL does (12.7% more cycles in the old directed run).
- The tenth, engine mutant 105, keeps the literal count of a record decided by its sequences
  header. Applied by hand with the record's mode and segment counts kept too, it frees
  literal-buffer space that the record never used, so a later block overwrites rows that the
  executor has not read. The directed set now holds four such records, each followed by two 8 KB
  RLE blocks, and catches that version in two of its four turns (the catch depends on the
  literal-buffer arbitration, so an RTL timing change could hide it). The sign-off command's own
  mutant 105 changes the 14-bit count alone, and it still survives the new set (signoff-10).
  Applied by hand in that form, it was run in lockstep beside the design through the 12 bench
  runs (a scratch comparison, not kept): engine 0's outputs match in every cycle of every run. The
  kept count reaches the sequence stage as ``seq_cmd.lit_count`` and makes its literal executor
  report a finish for the decided record, which moves the executor's free position by 1 to 15
  bytes for up to 1,394 cycles in three runs, but the slot clamps that position to the record's
  literal floor, so the free position that reaches the literal writer is the same. We judge it to
  have no effect at the ports. That is a simulation, not a proof, and it also shows that a copy
  applied by hand from the command's description can differ from the command's mutant.
- A long history match stalls the executor when its two source words lie in the banks of the two
  youngest beats in the write queue. That holds at distances of 57 to 63 bytes and again every 32
  bytes (89 to 95, 121 to 127 and so on up to 8 KB). After two blocked writes the queue holds the
  three beats at which no bank read is planned, and the beats still in the pipeline keep it there
  for four cycles, so the executor moves 6 beats in every 10 cycles. In
  ``tests/history_sweep/run.sh`` (records of one 4,000-byte match each, at the ``rates`` run's
  memory timing) these distances take about 333 cycles a record more than their neighbours (857
  against 524 at 57 to 63 bytes), and every output compares equal. The workload holds 910 such
  matches, nearly all under 16 bytes, which cost it a few cycles a record, but a stream of
  fixed-size structures whose size falls in this class would be slowed in full. The fix is to let a
  bank read at a distance of 56 or more go with three beats queued, since its source words are then
  written, and to deepen the write queue from five to six entries
  (``tests/history_sweep/write_queue.patch``, not in the frozen RTL). The same script run on a copy
  with the patch brings every such distance to its neighbours' figure, and the workload from 19.48
  to 19.92 bytes a cycle over seeds 1 to 8 to 19.57 to 19.99 (19.81 to 19.91 at seed 1). Its timing,
  equivalence and the other bench runs were not checked.
