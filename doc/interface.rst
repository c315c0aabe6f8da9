GADWALL-ZDEC interface specification
====================================

The decoder takes descriptors from the storage DMA, reads records and dictionary images over an
AXI4 read master, writes decoded output over an AXI4 write master, returns a completion for each
descriptor, and is set up and watched through a register port. The engine partition has ports of
its own, given at the end. The design behind the ports, the status codes and their precedence, and
the reset lengths are in the design specification.

All signals are active high except the resets. All ports except ``reg_*`` and ``scan_*`` are in the
``clk`` domain and are sampled at the rising edge of ``clk``. The ``reg_*`` ports are sampled at the
rising edge of ``reg_clk``. A transfer on a valid/ready pair takes place at an edge where both are
high.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 10 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, shared with the fabric side of both AXI ports (see Resets at the
       ports)
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - descriptor
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - ``clk``
     - completion handshake
   * - ``cpl_data``
     - out
     - 32
     - ``clk``
     - completion
   * - ``axi_rd_ar*``
     - 
     -
     - ``clk``
     - ``arvalid``, ``arready``, ``araddr[39:0]``, ``arid[3:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``
   * - ``axi_rd_r*``
     -
     -
     - ``clk``
     - ``rvalid``, ``rready``, ``rdata[255:0]``, ``rid[3:0]``, ``rresp[1:0]``, ``rlast``
   * - ``axi_wr_aw*``
     -
     -
     - ``clk``
     - ``awvalid``, ``awready``, ``awaddr[39:0]``, ``awid[3:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``
   * - ``axi_wr_w*``
     -
     -
     - ``clk``
     - ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
   * - ``axi_wr_b*``
     -
     -
     - ``clk``
     - ``bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 300 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - ``reg_clk`` domain reset
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - register request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - write and read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     -
     - scan chains (chain ``4e + c`` is engine ``e`` chain ``c``, 16 the top's ``clk`` chain, 17 the
       top's ``reg_clk`` chain)

The AXI signals are named after the prefix with their AXI4 channel names (``axi_rd_arvalid``,
``axi_wr_wdata``). The ports carry no lock, cache, protection, QoS, region or user signals, and the
SoC integration ties them at the fabric.

``scan_en`` is held low in functional operation. In scan shift both clocks run at 200 MHz, and every
port has 1.0 ns outside the die, counted from the rising edge at the port registers. ``scan_en`` and
``scan_in`` may change from a rising edge of ``clk`` or ``reg_clk`` on, and must have settled 1.0 ns
after it, which is 4.0 ns before the next edge. ``scan_out`` holds until the edge and has settled
4.0 ns after it.

Descriptors
-----------

A descriptor is taken when ``desc_valid`` and ``desc_ready`` are both high. The DMA must hold
``desc_valid`` and ``desc_data`` stable until then. The descriptor queue holds five descriptors or
load commands, counting the one at its head. ``desc_ready`` is low while the queue is full, which is
also the result when no completion entry is free, while a load command waits to enter the queue,
and while the queue is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - bits
     - field
   * - [39:0]
     - record address, any byte alignment
   * - [53:40]
     - compressed length in bytes, block header included
   * - [56:54]
     - dictionary, 0 to 7
   * - [96:57]
     - output address, a multiple of 32
   * - [110:97]
     - output capacity in bytes
   * - [122:111]
     - tag, returned in the completion
   * - [127:123]
     - reserved, ignored

Tags are not interpreted and need not be unique.

Completions
-----------

The design holds ``cpl_valid`` and ``cpl_data`` stable until ``cpl_ready`` is high. Every descriptor
that is taken gets exactly one completion, unless ``rst_n`` drops it first.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - bits
     - field
   * - [11:0]
     - tag of the descriptor
   * - [15:12]
     - status code, as listed under Status codes in the design specification
   * - [17:16]
     - engine that decoded the record, 0 for a record completed by the dispatcher
   * - [31:18]
     - decoded byte count, the bytes sent in write bursts for this record

A record completed by the dispatcher has count 0. The completion of a record that writes is issued
only after the response to its last write burst. A record decoded by an engine, whether it writes
or not, completes only after every earlier record of that engine.

AXI read master
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - item
     - value
   * - beat
     - 32 bytes, ``arsize`` = 5, ``araddr[4:0]`` = 0
   * - burst
     - ``arburst`` = INCR (1), 1 to 16 beats (``arlen`` 0 to 15), never crossing a 512-byte boundary
   * - ID 0 to 3
     - record fetch for engine 0 to 3
   * - ID 4
     - dictionary image for the loader
   * - ``rready``
     - high whenever the ``clk`` domain is out of reset

A record of length ``N`` at address ``A`` is fetched as the beats from ``A`` rounded down to 32 up to
the beat that holds byte ``A + N - 1``, in address order, split into bursts at 512-byte boundaries
and after 16 beats. Up to 31 bytes on either side of the record are read and ignored. The fetch for
a record starts when its engine has room in its input ring, which can be well after dispatch.

A dictionary image is 512 beats from the load address with bits [4:0] cleared, in bursts of up to
16 beats that never cross a 512-byte boundary (32 bursts of 16 for an image on a 512-byte boundary).

Beats of different IDs may arrive in any interleaving, and beats of one ID arrive in order as AXI4
requires. Several bursts can be outstanding on an ID.

A response other than OKAY on any beat of a record fetch completes the record with READ_ERROR, and
nothing is written for it. On ID 4 it marks the dictionary invalid and counts in
``COUNT_LOAD_ERROR``. The master still takes all beats of the bursts it issued.

AXI write master
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - item
     - value
   * - beat
     - 32 bytes, ``awsize`` = 5, ``awaddr[4:0]`` = 0
   * - burst
     - ``awburst`` = INCR (1), 1 to 4 beats (``awlen`` 0 to 3), never crossing a 512-byte boundary
   * - ID 0 to 3
     - output of engine 0 to 3
   * - ``wstrb``
     - high for exactly the bytes of the record's output in the beat
   * - ``bready``
     - high whenever the ``clk`` domain is out of reset

A record's output goes to the bytes from its output address up to its count, and every 32-byte word
of that region is written once, in address order. Bytes beyond the count are never written, so
memory there keeps its old value. W beats follow the order of their AW transfers, and the master
may present a burst's W beats before or after its AW transfer.

A burst is issued only for 32-byte beats that are already packed, and an engine's 16 output
credits cover at most four of them. Once the first W beat of a burst is presented, ``wvalid`` stays
high until the burst's last beat is taken.

A response other than OKAY to any burst of a record gives WRITE_ERROR. The rest of the record is
still written.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The design performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high, and for a write it is 0.
3. The host drops ``reg_req``, after which the fields may change.
4. The design drops ``reg_ack`` after it sees ``reg_req`` low. The host may raise the next request
   once ``reg_ack`` is low.

Addresses are byte addresses of 32-bit words. An address that is not in the map, including one with
``reg_addr[1:0]`` not 0, reads 0 and ignores writes. Bits not listed read 0, and writes to read-only
registers are ignored. The registers below are reset by ``rst_n`` and kept through ``reg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 12 52

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5A440100
     - identifies the design
   * - 0x004
     - CONFIG
     - RO
     - 0x00008408
     - [7:0] ``ENGINE_WIDTH``, [11:8] engines, [15:12] dictionaries
   * - 0x008
     - STATUS
     - RO
     - 0
     - [7:0] dictionary valid, [15:8] load of the dictionary queued or running, [19:16] engine holds
       a record, [20] dispatch is stopped by a load command, from the command reaching the head of
       the descriptor queue until its load ends
   * - 0x010
     - LOAD_ADDR_LO
     - RW
     - 0
     - image address [31:0], bits [4:0] ignored by the loader
   * - 0x014
     - LOAD_ADDR_HI
     - RW
     - 0
     - [7:0] image address [39:32]
   * - 0x018
     - LOAD_CONTENT
     - RW
     - 0
     - [13:0] content size in bytes, 1 to 8,192
   * - 0x01C
     - LOAD_REP01
     - RW
     - 0
     - [13:0] repeat offset 1, [29:16] repeat offset 2
   * - 0x020
     - LOAD_REP2
     - RW
     - 0
     - [13:0] repeat offset 3
   * - 0x024
     - LOAD_TABLES
     - RW
     - 0
     - [3:0] literal-length table log, [7:4] match-length table log, [11:8] offset table log,
       [15:12] code length A, [19:16] code length B, [23:20] code length C
   * - 0x028
     - LOAD_CMD
     - WO
     -
     - [2:0] dictionary ``d``: queue a load of ``d`` with the staged values
   * - 0x040
     - COUNT_OK
     - RO
     - 0
     - completions with status 0
   * - 0x044
     - COUNT_SOFTWARE
     - RO
     - 0
     - completions with status 1
   * - 0x048
     - COUNT_CORRUPT
     - RO
     - 0
     - completions with status 2
   * - 0x04C
     - COUNT_OVERFLOW
     - RO
     - 0
     - completions with status 3
   * - 0x050
     - COUNT_DICT_INVALID
     - RO
     - 0
     - completions with status 4
   * - 0x054
     - COUNT_READ_ERROR
     - RO
     - 0
     - completions with status 5
   * - 0x058
     - COUNT_WRITE_ERROR
     - RO
     - 0
     - completions with status 6
   * - 0x05C
     - COUNT_WINDOW
     - RO
     - 0
     - completions with status 7, which the frozen design never sends
   * - 0x060
     - COUNT_LOAD_ERROR
     - RO
     - 0
     - loads that ended with an error response
   * - 0x080
     - PERF_BYTES
     - RO
     - 0
     - decoded bytes of all completions
   * - 0x084
     - PERF_MRD_MAX
     - RO
     - 0
     - [4:0] largest match-read round trip of any engine, in ``clk`` cycles
   * - 0x088
     - PERF_FILL_MAX
     - RO
     - 0
     - [9:0] largest fill pass of any engine, in ``clk`` cycles
   * - 0x08C
     - PERF_CLEAR
     - WO
     -
     - any write clears all COUNT and PERF registers

Write-only registers read 0. Counts are 32 bits and wrap. The counts at 0x040 to 0x05C are one
array indexed by the status code (address 0x040 + 4 x status), so COUNT_WINDOW reads 0 in the
frozen design and counts once the ECO sends status 7. Codes 8 to 15 are never sent and have no
count. The count and performance registers include a record by the time its completion has
entered the completion queue.

``PERF_MRD_MAX`` counts from the cycle the request is in the engine's output register to the cycle
the row is in its input register, and saturates at 31. ``PERF_FILL_MAX`` counts from ``fill_req`` in
the engine's output register to the last row in its input register, and saturates at 1,023.

A load command takes the staged values when it is performed, and its ``reg_ack`` waits while the
descriptor queue is full. The image address must be a multiple of 32 and the content size 1 to
8,192. The design checks neither.

Engine partition ports
----------------------

Each port of ``zdec_engine`` is a register on both sides of the partition edge. All are in the
``clk`` domain. The outputs are 0 while the engine is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 50

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the reset already synchronized at the top
   * - ``job_valid``
     - in
     - 1
     - one-cycle pulse: a new record, with the ``job_*`` fields
   * - ``job_addr_lo``
     - in
     - 5
     - record address [4:0]
   * - ``job_length``
     - in
     - 14
     - compressed length
   * - ``job_dict``
     - in
     - 3
     - dictionary
   * - ``job_capacity``
     - in
     - 14
     - output capacity
   * - ``job_content_size``
     - in
     - 14
     - dictionary content size
   * - ``job_rep1``, ``job_rep2``, ``job_rep3``
     - in
     - 14 each
     - dictionary repeat offsets
   * - ``job_tables``
     - in
     - 24
     - the dictionary's ``LOAD_TABLES[23:0]``
   * - ``rec_req``
     - out
     - 1
     - pulse: fetch the oldest record not yet fetched
   * - ``rec_valid``, ``rec_data``
     - in
     - 1, 256
     - one aligned 32-byte memory beat of the record
   * - ``rec_err``, ``rec_last``
     - in
     - 1, 1
     - the beat had an error response, and the beat is the record's last
   * - ``fill_req``, ``fill_dict``
     - out
     - 1, 3
     - pulse: stream the 256 rows of context-cache bank ``fill_dict``
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 256
     - one row, rows 0 to 255 in order
   * - ``mrd_req``, ``mrd_dict``, ``mrd_row``
     - out
     - 1, 3, 8
     - pulse: read one content-store row
   * - ``mrd_valid``, ``mrd_data``
     - in
     - 1, 256
     - one row, in request order
   * - ``out_valid``, ``out_last``
     - out
     - 1, 1
     - one output beat, and the record's last beat
   * - ``out_data``
     - out
     - 64
     - byte ``k`` in [8k+7:8k]
   * - ``out_count``
     - out
     - 4
     - valid bytes in the beat, from byte 0, 1 to 8
   * - ``out_credit``
     - in
     - 1
     - pulse: one output beat credit returned
   * - ``done_valid``
     - out
     - 1
     - pulse: end of a record, with the ``done_*`` fields
   * - ``done_status``
     - out
     - 4
     - status code
   * - ``done_count``
     - out
     - 14
     - bytes sent on ``out_`` for the record
   * - ``done_mrd_max``
     - out
     - 5
     - largest match-read round trip of the record, saturating at 31
   * - ``done_fill_max``
     - out
     - 10
     - largest fill pass of the record, saturating at 1,023
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, four ``clk`` chains

Rules at the engine ports:

- The top counts the records that each engine holds, from ``job_valid`` to ``done_valid``, and sends
  a job only while the count is below 3. Jobs are taken without back-pressure.
- The engine sends ``rec_req`` for its oldest unfetched job once that record's content fits whole
  in its input ring. The top answers with the beats that cover the record, in address order, with
  ``rec_last`` on the last. Gaps between beats are allowed, and the engine takes a beat in every
  cycle without back-pressure.
- A fill pass answers ``fill_req`` with rows 0 to 255 in order, gaps allowed. An engine has at most
  one pass outstanding.
- Match reads are answered in request order. An engine has at most 8 outstanding.
- The engine starts with 16 output credits after reset and sends a beat only while it holds one.
  The top returns a credit for each beat that leaves its buffer for that engine. Beats of a record
  fall on 8-byte positions of its output, so all beats but the last are full.
- ``done_valid`` comes strictly after the record's last output beat. A record that writes nothing
  sends ``done_valid`` alone.
- Without contention a match read returns within 8 cycles and a fill pass ends within 264, both
  counted from the request in the engine's output register.
- In scan shift every engine port, ``scan_en`` included, has 1.0 ns outside the partition, as at the
  die's pins.

Resets at the ports
-------------------

Each reset must be held for its minimum length, given in the design specification, with its clock
running.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - reset
     - at the ports
   * - ``rst_n`` asserted
     - ``desc_ready``, ``cpl_valid`` and all AXI valid and ready outputs are low within eight
       ``clk`` cycles after the pin falls. Queued descriptors, records in flight and queued
       completions are dropped. The fabric drops all outstanding AXI transactions. A register
       request that the ``clk`` side has not performed waits without ``reg_ack``.
   * - ``rst_n`` released
     - The registers hold their reset values and all dictionaries are invalid. ``desc_ready`` rises
       once the descriptor queue has left reset, one cycle before the engines and within eight
       ``clk`` cycles after the pin rises. A waiting register request is performed and
       acknowledged.
   * - ``reg_rst_n`` asserted
     - ``reg_ack`` falls and requests are not taken. Decoding, the AXI ports, the descriptor and
       completion ports and all registers carry on.
   * - ``reg_rst_n`` released
     - A request, including one raised in the first ``reg_clk`` cycle after the pin rises, is taken
       when the port leaves reset, within five ``reg_clk`` cycles after the pin rises.

A register request that ``rst_n`` meets before the ``clk`` side has performed it is performed after
``rst_n`` ends. A request that the ``clk`` side performed in the last cycles before the reset may
still be acknowledged, also after ``rst_n`` has risen. A read then returns its data from before the
reset, and a write's effect is cleared by the reset. A request that ``reg_rst_n`` meets is never
acknowledged, and has been performed once or not at all. The host must issue it again if it needs
it.

The AXI fabric that shares ``rst_n`` must take it through a synchronizer of at least three ``clk``
stages, with synchronous assertion and release. The decoder's AXI valids can stay high for up to
four ``clk`` cycles after the pin falls, and a fabric with a shorter chain would be in reset while a
valid is still high. The decoder does not gate its valids with the raw pin, because the raw reset
reaches only its synchronizer.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 56

   * - case
     - outcome
   * - descriptors taken before a load command of ``d``
     - decode with the old image and parameters of ``d``, or complete with DICT_INVALID if ``d`` was
       invalid when they reached the head
   * - descriptors taken after a load command of ``d``
     - decode with the new image and parameters, or complete with DICT_INVALID if the load had an
       error response
   * - a descriptor taken in the same ``clk`` cycle as a load command is performed
     - the descriptor is ahead of the command, and takes the last free queue entry first
   * - two load commands of the same ``d``
     - performed in order. Descriptors between them use the first image, and those after both use
       the second.
   * - load commands of different dictionaries
     - performed one at a time in queue order, each stopping dispatch of the whole queue
   * - a write to a staging register after a load command
     - does not change the queued command, and is used by the next one
   * - the loader and engines on bank ``d``
     - cannot meet, because the loader starts only when no engine holds a record of ``d``
   * - descriptors of one dictionary
     - all go to the engine that holds the dictionary while it holds any record of it, as the
       Dispatcher section of the design specification states. A descriptor whose holder has three
       records waits at the head, and the descriptors behind it wait too.
   * - two engines on one content-store or context-cache bank
     - cannot happen, because a dictionary is never on two engines. The banks' arbiters are
       round-robin, and the 8-cycle and 264-cycle bounds hold.
   * - completions of one engine
     - in dispatch order, whatever each record writes
   * - completions across engines, and of records completed by the dispatcher
     - order free
   * - write bursts of one record
     - in address order, each word written once
   * - write bursts of different records of one engine
     - in dispatch order, on one AXI ID
   * - write bursts of different engines
     - interleave in any order, and the fabric may complete them in any order
   * - output regions of two records that overlap
     - final memory contents free, unless both records are on one engine, where the later one's
       bytes are written later
   * - a record or image read from memory that another record writes
     - order free
   * - ``PERF_CLEAR`` in the same cycle as a completion is counted
     - the completion is counted after the clear
   * - a register read during traffic
     - returns the value in the ``clk`` cycle in which the read is performed
   * - a register access during or right after either reset
     - as in Resets at the ports
