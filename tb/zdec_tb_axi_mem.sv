// AXI4 memory of 2 MiB behind the read and write masters, with random latency and back-pressure.
module zdec_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS       = 65536;
  localparam int GRACE       = 4;      // clk edges from rst_n low to ports quiet
  localparam int SETTLE      = 16;     // clk edges from rst_n high to rready and bready up
  localparam int READ_IDS    = 5;
  localparam int WRITE_IDS   = 4;
  localparam int MAX_REPORTS = 20;

  // MEMORY AND VECTOR DATA
  logic [255:0] mem      [WORDS];
  logic [256:0] expected [WORDS];    // bit 256 set: word not in any output region
  bit           rd_error [WORDS];
  bit           wr_error [WORDS];
  logic [31:0]  answered [WORDS];    // bytes whose write burst has had its response
  bit           read_end [WORDS];    // last word of a record or image that may be fetched
  longint       answer_cycle [WORDS];

  // SETTINGS
  int unsigned rng = 0;
  int          ar_ready_pct  = 100;
  int          aw_ready_pct  = 100;
  int          w_ready_pct   = 100;
  int          r_gap_pct     = 0;
  int          b_gap_pct     = 0;
  int          r_latency_min = 4;
  int          r_latency_max = 4;
  int          b_latency_min = 2;
  int          b_latency_max = 2;
  bit          interleave    = 0;
  int          hold_every    = 0;        // mean cycles between holds of AW and of B, 0 for none
  int          hold_min      = 0;
  int          hold_max      = 0;

  // STATE
  longint      cycle = 0;
  int          errors = 0;
  int          reports = 0;
  int          reset_low = 0;
  int          reset_high = 0;
  longint      activity = 0;               // handshakes on any channel

  // Read bursts: {ready cycle[39:0], id[3:0], len[3:0], word[15:0]}, in arrival order.
  logic [63:0] read_queue  [$];
  int          read_beat   [16];
  int          read_lock = 0;              // ID whose burst is part sent, -1 if none

  // Write bursts: {id[3:0], len[3:0], word[15:0]} in AW order, and W beats in arrival order.
  logic [23:0]  aw_queue     [$];
  int           aw_beat = 0;
  bit           aw_burst_error = 0;
  logic [255:0] w_data_queue [$];
  logic [31:0]  w_strb_queue [$];
  bit           w_last_queue [$];
  logic [41:0]  b_queue      [$];      // {ready cycle[39:0], resp[1:0]} per ID below
  logic [3:0]   b_id_queue   [$];
  logic [19:0]  b_span_queue [$];      // {len[3:0], word[15:0]} of the burst
  logic [511:0] b_strb_queue [$];      // strobes of its beats, beat k at [32k+31:32k]
  logic [511:0] aw_strobes = '0;
  int           aw_hold = 0;
  int           b_hold = 0;

  // Reads held by ID, and the loader's bursts
  int           held_read_id = -1;      // new bursts of this ID wait, -1 for none
  int           held_read_beats = 0;    // beats of it still let through
  longint       beats_sent [READ_IDS];
  logic [19:0]  loader_bursts [$];      // {len[3:0], word[15:0]} of each burst on ID 4

  // Previous cycle, for the hold checks.
  logic         prev_arvalid = 0;
  logic         prev_arready = 0;
  logic [56:0]  prev_ar = '0;
  logic         prev_awvalid = 0;
  logic         prev_awready = 0;
  logic [56:0]  prev_aw = '0;
  logic         prev_wvalid = 0;
  logic         prev_wready = 0;
  logic [288:0] prev_w = '0;
  logic         prev_rst_n = 0;

  // RANDOM
  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL: %0t axi: %s", $realtime, message);
    end
    reports++;
  endfunction

  // LOADING
  task automatic load(string dir);
    logic [31:0] list [4096];
    foreach (mem[i]) begin
      mem[i] = {32{8'hA5}};
      expected[i] = {1'b1, 256'h0};
      rd_error[i] = 0;
      wr_error[i] = 0;
      answered[i] = '0;
      answer_cycle[i] = 0;
      read_end[i] = 0;
    end
    $readmemh({dir, "/mem.hex"}, mem);
    $readmemh({dir, "/expmem.hex"}, expected);

    foreach (list[i]) begin
      list[i] = 32'hFFFF_FFFF;
    end
    $readmemh({dir, "/rderr.hex"}, list);
    foreach (list[i]) begin
      if (list[i] == 32'hFFFF_FFFF) begin
        break;
      end
      rd_error[list[i][15:0]] = 1;
    end

    foreach (list[i]) begin
      list[i] = 32'hFFFF_FFFF;
    end
    $readmemh({dir, "/wrerr.hex"}, list);
    foreach (list[i]) begin
      if (list[i] == 32'hFFFF_FFFF) begin
        break;
      end
      wr_error[list[i][15:0]] = 1;
    end
  endtask

  function automatic void configure(int unsigned seed, int ready_pct, int gap_pct, int latency_min,
                                    int latency_max, bit interleave_reads);
    rng = seed * 32'h9E37_79B9 + 32'h1234_5677;
    ar_ready_pct = ready_pct;
    aw_ready_pct = ready_pct;
    w_ready_pct = ready_pct;
    r_gap_pct = gap_pct;
    b_gap_pct = gap_pct;
    r_latency_min = latency_min;
    r_latency_max = latency_max;
    b_latency_min = 1 + latency_min / 2;
    b_latency_max = 1 + latency_max / 2;
    interleave = interleave_reads;
  endfunction

  // Long stretches of awready and of B responses held off, so that an early completion shows.
  function automatic void configure_holds(int every, int length_min, int length_max);
    hold_every = every;
    hold_min = length_min;
    hold_max = length_max;
  endfunction

  // OUTPUT REGION TRACKING
  function automatic void forget_region(logic [39:0] address, int bytes);
    for (int unsigned a = int'(address[20:0]); a < int'(address[20:0]) + bytes && a < WORDS * 32; a++) begin
      answered[a / 32][a % 32] = 1'b0;
    end
  endfunction

  // FETCH ENDS
  // A fetch is split only at 512-byte boundaries and after 16 beats, so any other burst end must be
  // the last word of a record or of a dictionary image.
  function automatic void note_record(logic [39:0] address, logic [13:0] length);
    if (length != 14'd0) begin
      automatic logic [39:0] last = address + 40'(length) - 40'd1;
      read_end[last[20:5]] = 1;
    end
  endfunction

  function automatic void note_image(logic [39:0] address);
    read_end[16'(address[20:5] + 16'd511)] = 1;
  endfunction

  // Bytes of [address, address + bytes) not answered before the given cycle, and bytes unlike the expected memory.
  function automatic void region_state(logic [39:0] address, int bytes, longint limit_cycle, output int unanswered,
                                       output int differing, output longint last_answer);
    unanswered = 0;
    differing = 0;
    last_answer = 0;
    for (int unsigned a = int'(address[20:0]); a < int'(address[20:0]) + bytes; a++) begin
      if (a >= WORDS * 32 || !answered[a / 32][a % 32] || answer_cycle[a / 32] >= limit_cycle) begin
        unanswered++;
      end else if (expected[a / 32][256] || mem[a / 32][8*(a%32) +: 8] !== expected[a / 32][8*(a%32) +: 8]) begin
        differing++;
      end
      if (a < WORDS * 32 && answer_cycle[a / 32] > last_answer) begin
        last_answer = answer_cycle[a / 32];
      end
    end
  endfunction

  // FINAL COMPARE
  function automatic int compare();
    int mismatches = 0;
    int words = 0;
    foreach (expected[w]) begin
      if (!expected[w][256]) begin
        words++;
        if (mem[w] !== expected[w][255:0]) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS) begin
            for (int b = 0; b < 32; b++) begin
              if (mem[w][8*b +: 8] !== expected[w][8*b +: 8]) begin
                $display("FAIL: output word %05h (address %06h) byte %0d is %02h, expected %02h", w, w * 32 + b,
                         b, mem[w][8*b +: 8], expected[w][8*b +: 8]);
                break;
              end
            end
          end
        end
      end
    end
    $display("INFO: compared %0d output words, %0d differ", words, mismatches);
    return mismatches;
  endfunction

  // Words of one output region, from its first word to the end of its capacity, unlike the expected memory.
  function automatic int compare_region(logic [39:0] address, int bytes);
    int mismatches = 0;
    int last = (int'(address[20:0]) + (bytes > 0 ? bytes : 1) - 1) / 32;
    for (int w = int'(address[20:5]); w <= last && w < WORDS; w++) begin
      if (!expected[w][256] && mem[w] !== expected[w][255:0]) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("FAIL: output word %05h (address %06h) is %h, expected %h", w, w * 32, mem[w],
                   expected[w][255:0]);
        end
      end
    end
    return mismatches;
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && aw_queue.size() == 0 && w_data_queue.size() == 0 && b_queue.size() == 0 &&
           !rvalid && !bvalid;
  endfunction

  // Part-sent bursts, for the reset tests.
  function automatic bit read_mid_burst();
    for (int id = 0; id < WRITE_IDS; id++) begin
      if (read_beat[id] > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit write_mid_burst();
    return aw_beat > 0 || (w_data_queue.size() > 0 && !w_last_queue[0]);
  endfunction

  // READ HOLD
  // New bursts of one ID wait once the given number of its beats has been sent. A burst already started
  // is finished, so that other IDs are not blocked behind it.
  function automatic void hold_reads(int id, int beats);
    held_read_id = id;
    held_read_beats = beats;
  endfunction

  function automatic void release_reads();
    held_read_id = -1;
  endfunction

  // Beats requested on the loader's ID inside [address, address + bytes).
  function automatic int loader_beats(logic [39:0] address, int bytes);
    int beats = 0;
    foreach (loader_bursts[i]) begin
      for (int k = 0; k <= int'(loader_bursts[i][19:16]); k++) begin
        automatic int word = int'(loader_bursts[i][15:0]) + k;
        if (word >= int'(address[20:5]) && word < int'(address[20:5]) + bytes / 32) begin
          beats++;
        end
      end
    end
    return beats;
  endfunction

  // A dictionary image of filler words, in memory that no set uses.
  function automatic void fill_image(logic [39:0] address);
    for (int w = int'(address[20:5]); w < int'(address[20:5]) + 512; w++) begin
      mem[w] = {8{32'(w) ^ 32'h3C5A_96C3}};
      rd_error[w] = 0;
    end
    note_image(address);
  endfunction

  // Read holds, beat counts, the loader's log and the write holds, cleared before each test of a run.
  function automatic void clear_test_state();
    held_read_id = -1;
    held_read_beats = 0;
    foreach (beats_sent[i]) begin
      beats_sent[i] = 0;
    end
    loader_bursts.delete();
    aw_hold = 0;
    b_hold = 0;
    reports = 0;
  endfunction

  function automatic void drop_all();
    read_queue.delete();
    aw_queue.delete();
    w_data_queue.delete();
    w_strb_queue.delete();
    w_last_queue.delete();
    b_queue.delete();
    b_id_queue.delete();
    b_span_queue.delete();
    b_strb_queue.delete();
    aw_strobes = '0;
    foreach (read_beat[i]) begin
      read_beat[i] = 0;
    end
    read_lock = -1;
    aw_beat = 0;
    aw_burst_error = 0;
  endfunction

  function automatic bit burst_legal(string channel, logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                     logic [1:0] burst);
    bit legal = 1;
    if (size !== 3'd5) begin
      fail($sformatf("%s size %0d, expected 5 (32-byte beats)", channel, size));
      legal = 0;
    end
    if (burst !== 2'd1) begin
      fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
      legal = 0;
    end
    if (length > 8'd15) begin
      fail($sformatf("%s length %0d beats, more than 16", channel, length + 1));
      legal = 0;
    end
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s address %010h not aligned to 32 bytes", channel, address));
      legal = 0;
    end
    if (address[39:21] != 19'd0) begin
      fail($sformatf("%s address %010h outside the 2 MiB memory", channel, address));
      legal = 0;
    end
    if ({1'b0, address[8:5]} + length[4:0] > 5'd15) begin
      fail($sformatf("%s address %010h length %0d crosses a 512-byte boundary", channel, address, length + 1));
      legal = 0;
    end
    return legal;
  endfunction

  // RESET TRACKING
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low <= reset_low + 1;
      reset_high <= 0;
    end else begin
      reset_low <= 0;
      reset_high <= reset_high + 1;
    end
  end

  // PORT CHECKS
  always @(posedge clk) begin
    if (!rst_n && reset_low + 1 >= GRACE) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0) begin
        fail($sformatf("master active in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b", arvalid,
                       awvalid, wvalid, rready, bready));
      end
    end

    if (rst_n && reset_high >= SETTLE) begin
      if (rready !== 1'b1 || bready !== 1'b1) begin
        fail($sformatf("rready %b bready %b, both must be held high out of reset", rready, bready));
      end
      if ($isunknown({arvalid, awvalid, wvalid})) begin
        fail("unknown valid on an AXI channel after reset");
      end
      if (arvalid === 1'b1 && $isunknown({araddr, arid, arlen, arsize, arburst})) begin
        fail("unknown AR payload");
      end
      if (awvalid === 1'b1 && $isunknown({awaddr, awid, awlen, awsize, awburst})) begin
        fail("unknown AW payload");
      end
      if (wvalid === 1'b1 && $isunknown({wstrb, wlast})) begin
        fail("unknown W strobe or last");
      end
    end

    // valid held, payload stable
    if (rst_n && prev_rst_n) begin
      if (prev_arvalid && !prev_arready && (arvalid !== 1'b1 || {araddr, arid, arlen, arsize, arburst} !== prev_ar)) begin
        fail($sformatf("AR dropped or changed before arready (%b %h, was %h)", arvalid,
                       {araddr, arid, arlen, arsize, arburst}, prev_ar));
      end
      if (prev_awvalid && !prev_awready && (awvalid !== 1'b1 || {awaddr, awid, awlen, awsize, awburst} !== prev_aw)) begin
        fail("AW dropped or changed before awready");
      end
      if (prev_wvalid && !prev_wready && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== prev_w)) begin
        fail("W dropped or changed before wready");
      end
    end

    prev_rst_n <= rst_n;
    prev_arvalid <= arvalid === 1'b1;
    prev_arready <= arready;
    prev_ar <= {araddr, arid, arlen, arsize, arburst};
    prev_awvalid <= awvalid === 1'b1;
    prev_awready <= awready;
    prev_aw <= {awaddr, awid, awlen, awsize, awburst};
    prev_wvalid <= wvalid === 1'b1;
    prev_wready <= wready;
    prev_w <= {wdata, wstrb, wlast};
  end

  // READ CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      drop_all();
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin

      // AR
      if (arvalid === 1'b1 && arready) begin
        activity++;
        if (arid > 4'(READ_IDS - 1)) begin
          fail($sformatf("read ID %0d, only 0 to %0d are used", arid, READ_IDS - 1));
        end
        if (burst_legal("AR", araddr, arlen, arsize, arburst)) begin
          if ({1'b0, araddr[8:5]} + arlen[4:0] != 5'd15 && !read_end[16'(araddr[20:5] + 16'(arlen))]) begin
            fail($sformatf("AR address %010h length %0d (ID %0d) ends before a 512-byte boundary inside a fetch",
                           araddr, arlen + 1, arid));
          end
          read_queue.push_back({40'(cycle + longint'(pick(r_latency_min, r_latency_max))), arid, arlen[3:0],
                                araddr[20:5]});
          if (arid == 4'(READ_IDS - 1)) begin
            loader_bursts.push_back({arlen[3:0], araddr[20:5]});
          end
        end
      end
      arready <= (reset_high < GRACE) || (read_queue.size() < 48 && chance(ar_ready_pct));

      // R beat taken
      if (rvalid && rready === 1'b1) begin
        activity++;
        if (rid < 4'(READ_IDS)) begin
          beats_sent[rid]++;
        end
        read_beat[rid]++;
        read_lock = int'(rid);
        if (rlast) begin
          foreach (read_queue[i]) begin
            if (read_queue[i][23:20] == rid) begin
              read_queue.delete(i);
              break;
            end
          end
          read_beat[rid] = 0;
          read_lock = -1;
        end
      end

      // next R beat, oldest burst of a randomly chosen ID
      if (!rvalid || rready === 1'b1) begin
        automatic int candidates [$];
        automatic int first [16];
        foreach (first[id]) begin
          first[id] = -1;
        end
        foreach (read_queue[i]) begin
          if (first[read_queue[i][23:20]] < 0) begin
            first[read_queue[i][23:20]] = i;
          end
        end
        foreach (first[id]) begin
          if (first[id] >= 0 && longint'(read_queue[first[id]][63:24]) <= cycle &&
              !(id == held_read_id && read_beat[id] == 0 && held_read_beats <= 0)) begin
            if (interleave || read_lock < 0 || read_lock == id) begin
              candidates.push_back(first[id]);
            end
          end
        end
        rvalid <= 0;
        rlast <= 0;
        if (candidates.size() > 0 && !chance(r_gap_pct)) begin
          automatic int index = candidates[pick(0, candidates.size() - 1)];
          automatic logic [3:0]  id = read_queue[index][23:20];
          automatic logic [15:0] word = read_queue[index][15:0] + 16'(read_beat[id]);
          if (int'(id) == held_read_id) begin
            held_read_beats--;
          end
          rvalid <= 1;
          rid <= id;
          rdata <= mem[word];
          rresp <= rd_error[word] ? 2'b10 : 2'b00;
          rlast <= read_beat[id] == int'(read_queue[index][19:16]);
        end
      end
    end
  end

  // WRITE CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin

      // AW
      if (awvalid === 1'b1 && awready) begin
        activity++;
        if (awid > 4'(WRITE_IDS - 1)) begin
          fail($sformatf("write ID %0d, only 0 to %0d are used", awid, WRITE_IDS - 1));
        end
        if (awlen > 8'd3) begin
          fail($sformatf("AW length %0d beats, more than 4", awlen + 1));
        end
        if (burst_legal("AW", awaddr, awlen, awsize, awburst)) begin
          aw_queue.push_back({awid, awlen[3:0], awaddr[20:5]});
        end
      end
      if (aw_hold > 0) begin
        aw_hold--;
      end else if (hold_every > 0 && next_random() % hold_every == 0) begin
        aw_hold = pick(hold_min, hold_max);
      end
      awready <= (reset_high < GRACE) || (aw_queue.size() < 16 && aw_hold == 0 && chance(aw_ready_pct));

      // W
      if (wvalid === 1'b1 && wready) begin
        activity++;
        w_data_queue.push_back(wdata);
        w_strb_queue.push_back(wstrb);
        w_last_queue.push_back(wlast === 1'b1);
      end
      wready <= (reset_high < GRACE) || (w_data_queue.size() < 32 && chance(w_ready_pct));

      // one W beat into memory, in AW order
      if (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        automatic logic [3:0]   id = aw_queue[0][23:20];
        automatic logic [3:0]   length = aw_queue[0][19:16];
        automatic logic [15:0]  word = aw_queue[0][15:0] + 16'(aw_beat);
        automatic logic [255:0] data = w_data_queue.pop_front();
        automatic logic [31:0]  strobe = w_strb_queue.pop_front();
        automatic bit           last = w_last_queue.pop_front();
        if (last != (aw_beat == int'(length))) begin
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst (ID %0d)", last, aw_beat + 1, length + 1, id));
        end
        if (strobe != 0 && expected[word][256]) begin
          fail($sformatf("write to word %05h (address %06h, ID %0d) outside every output region", word, word * 32,
                         id));
        end
        for (int b = 0; b < 32; b++) begin
          if (strobe[b]) begin
            mem[word][8*b +: 8] = data[8*b +: 8];
          end
        end
        aw_burst_error |= wr_error[word];
        aw_strobes[32*aw_beat +: 32] = strobe;
        if (aw_beat == int'(length)) begin
          b_queue.push_back({40'(cycle + longint'(pick(b_latency_min, b_latency_max))),
                             aw_burst_error ? 2'b10 : 2'b00});
          b_id_queue.push_back(id);
          b_span_queue.push_back({length, aw_queue[0][15:0]});
          b_strb_queue.push_back(aw_strobes);
          void'(aw_queue.pop_front());
          aw_beat = 0;
          aw_burst_error = 0;
          aw_strobes = '0;
        end else begin
          aw_beat++;
        end
      end

      // B, oldest response of a randomly chosen ID
      if (bvalid && bready === 1'b1) begin
        activity++;
        foreach (b_id_queue[i]) begin
          if (b_id_queue[i] == bid) begin
            for (int k = 0; k <= int'(b_span_queue[i][19:16]); k++) begin
              automatic logic [15:0] word = b_span_queue[i][15:0] + 16'(k);
              answered[word] |= b_strb_queue[i][32*k +: 32];
              answer_cycle[word] = cycle;
            end
            b_queue.delete(i);
            b_id_queue.delete(i);
            b_span_queue.delete(i);
            b_strb_queue.delete(i);
            break;
          end
        end
      end
      if (b_hold > 0) begin
        b_hold--;
      end else if (hold_every > 0 && next_random() % hold_every == 0) begin
        b_hold = pick(hold_min, hold_max);
      end
      if (!bvalid || bready === 1'b1) begin
        automatic int candidates [$];
        automatic bit seen [16];
        foreach (b_id_queue[i]) begin
          if (!seen[b_id_queue[i]]) begin
            seen[b_id_queue[i]] = 1;
            if (longint'(b_queue[i][41:2]) <= cycle) begin
              candidates.push_back(i);
            end
          end
        end
        bvalid <= 0;
        if (candidates.size() > 0 && b_hold == 0 && !chance(b_gap_pct)) begin
          automatic int index = candidates[pick(0, candidates.size() - 1)];
          bvalid <= 1;
          bid <= b_id_queue[index];
          bresp <= b_queue[index][1:0];
        end
      end
    end
  end

  initial begin
    read_lock = -1;
    foreach (read_beat[i]) begin
      read_beat[i] = 0;
    end
    foreach (beats_sent[i]) begin
      beats_sent[i] = 0;
    end
    arready = 0;
    rvalid = 0;
    rlast = 0;
    rid = 0;
    rresp = 0;
    rdata = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

endmodule
