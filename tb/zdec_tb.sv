// Self-checking top-level testbench of zdec_top.
module zdec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int      TAGS          = 4096;
  localparam int      OPS_MAX       = 16384;
  localparam int      GRACE         = 4;         // clk edges from rst_n low to ports quiet
  localparam int      RST_MIN       = 16;        // clk cycles
  localparam int      REG_RST_MIN   = 8;         // reg_clk cycles
  localparam int      STALL_LIMIT   = 40000;     // clk cycles without any handshake
  localparam int      MAX_REPORTS   = 30;
  localparam int      CPL_HOLD      = 2000;
  localparam int      MRD_BOUND     = 8;         // clk cycles, match-read round trip
  localparam int      FILL_BOUND    = 264;       // clk cycles, one fill pass
  localparam int      FILL_ROWS     = 256;
  localparam int      CPL_ENTRIES   = 16;
  localparam int      QUEUE_ENTRIES = 5;         // descriptor queue, counting its head
  localparam int      IMAGE_BYTES   = 16384;
  localparam int      IMAGE_BEATS   = 512;
  localparam int      LOADER_ID     = 4;
  localparam int      QUEUE_WAIT    = 1000;      // clk cycles a descriptor waits before the queues count as full
  localparam int      SETTLE        = 2000;      // clk cycles
  localparam int      TAKE_LIMIT    = 5;         // reg_clk cycles from reg_rst_n high to a request taken
  localparam logic [31:0] ID_VALUE  = 32'h5A44_0100;
  localparam logic [39:0] FILLER_IMAGE = 40'h01F_C000;  // last 16 KB of the memory model

  // Register map
  localparam logic [15:0] REG_ID            = 16'h000;
  localparam logic [15:0] REG_CONFIG        = 16'h004;
  localparam logic [15:0] REG_STATUS        = 16'h008;
  localparam logic [15:0] REG_LOAD_ADDR_LO  = 16'h010;
  localparam logic [15:0] REG_LOAD_ADDR_HI  = 16'h014;
  localparam logic [15:0] REG_LOAD_CONTENT  = 16'h018;
  localparam logic [15:0] REG_LOAD_REP2     = 16'h020;
  localparam logic [15:0] REG_LOAD_TABLES   = 16'h024;
  localparam logic [15:0] REG_LOAD_CMD      = 16'h028;
  localparam logic [15:0] REG_COUNT         = 16'h040;
  localparam logic [15:0] REG_COUNT_LOADERR = 16'h060;
  localparam logic [15:0] REG_PERF_BYTES    = 16'h080;
  localparam logic [15:0] REG_PERF_MRD_MAX  = 16'h084;
  localparam logic [15:0] REG_PERF_FILL_MAX = 16'h088;
  localparam logic [15:0] REG_PERF_CLEAR    = 16'h08C;
  localparam logic [15:0] REG_UNMAPPED      = 16'h0F0;

  localparam logic [3:0] ST_CORRUPT      = 4'd2;
  localparam logic [3:0] ST_DICT_INVALID = 4'd4;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  real  period_ns = 0.833;
  real  reg_period_ns = 3.333;

  // DUT PORTS
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;

  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [39:0]  axi_rd_araddr;
  logic [3:0]   axi_rd_arid;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [255:0] axi_rd_rdata;
  logic [3:0]   axi_rd_rid;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;

  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [39:0]  axi_wr_awaddr;
  logic [3:0]   axi_wr_awid;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [255:0] axi_wr_wdata;
  logic [31:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [3:0]   axi_wr_bid;
  logic [1:0]   axi_wr_bresp;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  zdec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arid    (axi_rd_arid),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rid     (axi_rd_rid),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awid    (axi_wr_awid),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_wr_bid     (axi_wr_bid),
    .axi_wr_bresp   (axi_wr_bresp),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  zdec_tb_axi_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_rd_arvalid),
    .arready (axi_rd_arready),
    .araddr  (axi_rd_araddr),
    .arid    (axi_rd_arid),
    .arlen   (axi_rd_arlen),
    .arsize  (axi_rd_arsize),
    .arburst (axi_rd_arburst),
    .rvalid  (axi_rd_rvalid),
    .rready  (axi_rd_rready),
    .rdata   (axi_rd_rdata),
    .rid     (axi_rd_rid),
    .rresp   (axi_rd_rresp),
    .rlast   (axi_rd_rlast),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .awaddr  (axi_wr_awaddr),
    .awid    (axi_wr_awid),
    .awlen   (axi_wr_awlen),
    .awsize  (axi_wr_awsize),
    .awburst (axi_wr_awburst),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready),
    .bid     (axi_wr_bid),
    .bresp   (axi_wr_bresp)
  );

  zdec_tb_reg_host u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // RUN SETTINGS
  string       test_list = "directed";   // +test, names separated by commas
  string       test_names [$];
  string       test_name = "directed";
  string       set_name = "";
  string       vector_dir = "tests/cases/vectors";
  int unsigned seed = 1;
  int unsigned rng = 1;
  int          desc_gap_pct = 0;
  int          cpl_ready_pct = 100;
  longint      cycle_limit = 400000;

  // VECTORS
  logic [159:0] ops [OPS_MAX];
  logic [31:0]  cpl_expected [TAGS];     // bits above 17 set: tag not in the set
  int           ops_count = 0;
  logic [31:0]  set_staging [8][6];      // LOAD_ADDR_LO to LOAD_TABLES of each load in the set
  bit           set_loaded [8];
  bit           partial_set = 0;         // only some records of the set are submitted

  // WORK TRACKING (since the last clk reset)
  logic [127:0] desc_queue [$];
  bit           desc_flush = 0;
  bit           tag_submitted [TAGS];
  bit           tag_accepted  [TAGS];
  bit           tag_completed [TAGS];
  int           tag_order     [TAGS];
  logic [127:0] tag_desc      [TAGS];
  int           submitted = 0;
  int           accepted = 0;
  int           completed = 0;
  int           last_order [4];
  int           engine_records [4];
  longint       engine_first_cpl [4];
  longint       engine_last_cpl [4];
  longint       cpl_cycles [$];          // engine completions of the run, for the steady-state rate
  int           cpl_bytes [$];

  // Register-visible tallies (since the last PERF_CLEAR)
  int           status_count [16];
  longint       bytes_done = 0;
  int           load_errors = 0;
  logic [7:0]   dict_valid = '0;
  logic [31:0]  staged_addr_lo = '0;
  logic [7:0]   staged_addr_hi = '0;
  bit           tallies_known = 1;
  bit           loads_pending = 0;

  // Timing of the measured part
  longint       cycle = 0;
  longint       first_desc_cycle = -1;
  longint       last_cpl_cycle = 0;
  longint       cpl_hold_until = 0;
  bit           cpl_hold_armed = 0;
  longint       last_progress = 0;
  longint       progress_marker = 0;
  bit           stall_check = 1;

  // Ops runner control
  bit           ops_running = 0;
  bit           ops_abort = 0;
  bit           host_ops = 0;
  bit           host_test = 0;
  longint       timer_start = 0;

  // Reset tracking
  int           rst_low = 0;
  int           rst_high = 0;
  bit           rst_seen = 0;
  bit           reset_acted = 0;         // the power-on reset has reached the ports
  realtime      rst_rise_time = 0;
  int           writes_cleared = 0;        // writes cut by rst_n, by outcome
  int           writes_after = 0;
  int           written_checks = 0;
  longint       written_margin = -1;      // fewest cycles from a last write response to its completion

  int           errors = 0;
  int           reports = 0;
  bit           ended = 0;
  longint       test_start_cycle = 0;
  int           test_start_failures = 0;
  bit           test_reported = 0;

  logic         prev_cpl_valid = 0;
  logic         prev_cpl_ready = 0;
  logic [31:0]  prev_cpl_data = '0;
  logic         prev_rst_n = 0;

  // RANDOM AND BOOKKEEPING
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
      $display("FAIL: %0t %s", $realtime, message);
    end
    reports++;
  endfunction

  function automatic bit dispatcher_completes(logic [127:0] desc, logic [3:0] status);
    logic [13:0] length = desc[53:40];
    return length < 14'd3 || length > 14'd8195 || desc[61:57] != 5'd0 || status == ST_DICT_INVALID;
  endfunction

  function automatic void forget_work();
    desc_queue.delete();
    desc_flush = 1;
    foreach (tag_submitted[t]) begin
      tag_submitted[t] = 0;
      tag_accepted[t] = 0;
      tag_completed[t] = 0;
    end
    submitted = 0;
    accepted = 0;
    completed = 0;
    loads_pending = 0;
    foreach (last_order[e]) begin
      last_order[e] = -1;
    end
  endfunction

  function automatic void clear_tallies();
    foreach (status_count[s]) begin
      status_count[s] = 0;
    end
    bytes_done = 0;
    load_errors = 0;
  endfunction

  function automatic void submit(logic [127:0] desc);
    logic [11:0] tag = desc[122:111];
    if (tag_submitted[tag]) begin
      fail($sformatf("vector error: tag %03h submitted twice", tag));
    end
    tag_submitted[tag] = 1;
    tag_order[tag] = submitted;
    tag_desc[tag] = desc;
    submitted++;
    desc_queue.push_back(desc);
  endfunction

  // A length-0 descriptor under a tag that the set leaves free, which the dispatcher must complete as CORRUPT.
  function automatic logic [11:0] spare_tag();
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (cpl_expected[t][31:18] != 0 && !tag_submitted[t]) begin
        return 12'(t);
      end
    end
    fail("no free tag for the reset probe");
    return 12'hFFF;
  endfunction

  function automatic void submit_probe();
    logic [127:0] desc = '0;
    logic [11:0]  tag = spare_tag();
    desc[122:111] = tag;
    cpl_expected[tag] = {14'd0, ST_CORRUPT, 14'd0};
    submit(desc);
  endfunction

  function automatic void check_completion(logic [31:0] data);
    logic [11:0] tag = data[11:0];
    logic [3:0]  status = data[15:12];
    logic [1:0]  engine = data[17:16];
    logic [13:0] count = data[31:18];
    if ($isunknown(data)) begin
      fail($sformatf("completion with unknown bits %h", data));
      return;
    end
    if (!tag_accepted[tag]) begin
      fail($sformatf("completion for tag %03h, which is not outstanding (status %0d count %0d)", tag, status, count));
      return;
    end
    if (tag_completed[tag]) begin
      fail($sformatf("second completion for tag %03h", tag));
      return;
    end
    tag_completed[tag] = 1;
    completed++;
    last_cpl_cycle = cycle;
    status_count[status]++;
    bytes_done += longint'(count);

    if (cpl_expected[tag][31:18] != 0) begin
      fail($sformatf("vector error: tag %03h has no expected completion", tag));
    end else if ({status, count} != cpl_expected[tag][17:0]) begin
      fail($sformatf("tag %03h completed with status %0d count %0d, expected status %0d count %0d", tag, status,
                     count, cpl_expected[tag][17:14], cpl_expected[tag][13:0]));
    end

    if (dispatcher_completes(tag_desc[tag], cpl_expected[tag][17:14])) begin
      if (engine != 2'd0) begin
        fail($sformatf("tag %03h completed without an engine reports engine %0d", tag, engine));
      end
    end else begin
      engine_records[engine]++;
      if (engine_first_cpl[engine] < 0) begin
        engine_first_cpl[engine] = cycle;
      end
      engine_last_cpl[engine] = cycle;
      cpl_cycles.push_back(cycle);
      cpl_bytes.push_back(int'(count));
      if (tag_order[tag] < last_order[engine]) begin
        fail($sformatf("engine %0d completed tag %03h after a record submitted later", engine, tag));
      end
      last_order[engine] = tag_order[tag];
    end
  endfunction

  // A completion must not be presented before every byte that it counts is in memory with its burst answered.
  function automatic void check_written(logic [31:0] data);
    logic [11:0] tag = data[11:0];
    int          count = int'(data[31:18]);
    int          unanswered;
    int          differing;
    longint      last_answer;
    if ($isunknown(data) || !tag_accepted[tag] || tag_completed[tag] || count == 0) begin
      return;
    end
    u_mem.region_state(tag_desc[tag][96:57], count, cycle, unanswered, differing, last_answer);
    written_checks++;
    if (written_margin < 0 || cycle - last_answer < written_margin) begin
      written_margin = cycle - last_answer;
    end
    if (unanswered > 0) begin
      fail($sformatf("tag %03h presented its completion with %0d of its %0d bytes not yet written and answered",
                     tag, unanswered, count));
    end
    if (differing > 0) begin
      fail($sformatf("tag %03h presented its completion with %0d of its %0d bytes unlike the expected memory",
                     tag, differing, count));
    end
  endfunction

  // CLOCK AND RESET DRIVERS
  task automatic clk_reset(int cycles);
    @(posedge clk);
    #(period_ns * real'(pick(10, 90)) / 100.0);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * real'(pick(10, 90)) / 100.0);
    rst_n = 1;
    rst_rise_time = $realtime;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #(reg_period_ns * real'(pick(10, 90)) / 100.0);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns * real'(pick(10, 90)) / 100.0);
    reg_rst_n = 1;
  endtask

  // Both pins fall in the same instant; each rises after its own length.
  task automatic both_reset(int cycles, int reg_cycles);
    @(posedge clk);
    #(period_ns * real'(pick(10, 90)) / 100.0);
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        repeat (cycles) @(posedge clk);
        #(period_ns * real'(pick(10, 90)) / 100.0);
        rst_n = 1;
        rst_rise_time = $realtime;
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        #(reg_period_ns * real'(pick(10, 90)) / 100.0);
        reg_rst_n = 1;
      end
    join
  endtask

  // REGISTER ACCESS
  task automatic take_host_ops();
    while (host_test || host_ops) begin
      if (ops_abort) begin
        return;
      end
      @(posedge reg_clk);
    end
    host_ops = 1;
  endtask

  task automatic take_host_test();
    while (host_test || host_ops) begin
      @(posedge reg_clk);
    end
    host_test = 1;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    u_reg.access(1, address, data, ignored, done);
    if (!done) begin
      fail($sformatf("register write %04h = %08h was not acknowledged", address, data));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    u_reg.access(0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("register read %04h was not acknowledged", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // Keeps the tallies that the final register checks compare with.
  function automatic void note_register_write(logic [15:0] address, logic [31:0] data);
    case (address)
      REG_LOAD_ADDR_LO: staged_addr_lo = data;
      REG_LOAD_ADDR_HI: staged_addr_hi = data[7:0];
      REG_LOAD_CMD: begin
        automatic logic [39:0] image = {staged_addr_hi, staged_addr_lo};
        automatic bit          bad = 0;
        for (int w = 0; w < 512; w++) begin
          bad |= u_mem.rd_error[16'(image[20:5] + 16'(w))];
        end
        u_mem.note_image(image);
        dict_valid[data[2:0]] = !bad;
        load_errors += int'(bad);
        loads_pending = 1;
      end
      REG_PERF_CLEAR: clear_tallies();
      default: ;
    endcase
  endfunction

  // OPERATION LIST
  function automatic bit is_register_op(logic [7:0] op);
    return op == 8'h02 || op == 8'h05 || op == 8'h06;
  endfunction

  task automatic wait_descriptors_sent();
    while ((desc_queue.size() > 0 || desc_valid) && !ops_abort) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_all_done();
    while ((completed < submitted || desc_queue.size() > 0) && !ops_abort) begin
      @(posedge clk);
    end
  endtask

  // A load command finishes out of sight of the descriptors, so STATUS is polled until no load is queued or running.
  task automatic wait_loads(output logic [31:0] status);
    int polls = 0;
    status = '0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[20:8] != 13'd0 && polls < 2000 && !ops_abort);
    if (status[20:8] != 13'd0 && !ops_abort) begin
      fail($sformatf("STATUS %08h: loads or engines still busy", status));
    end
    loads_pending = 0;
  endtask

  task automatic run_ops();
    ops_running = 1;
    for (int i = 0; i < ops_count && !ops_abort; i++) begin
      automatic logic [7:0]  op = ops[i][159:152];
      automatic logic [15:0] address = ops[i][47:32];
      automatic logic [31:0] data = ops[i][31:0];
      logic [31:0] read_data;

      if (is_register_op(op)) begin
        wait_descriptors_sent();
        if (!host_ops) begin
          take_host_ops();
        end
        if (ops_abort) begin
          break;
        end
      end

      case (op)
        8'h01: submit(ops[i][127:0]);
        8'h02: begin
          reg_write(address, data);
          note_register_write(address, data);
        end
        8'h03: begin
          wait_all_done();
          if (loads_pending && !ops_abort) begin
            take_host_ops();
            if (!ops_abort) begin
              wait_loads(read_data);
            end
            host_ops = 0;
          end
        end
        8'h04: begin
          stall_check = 0;
          repeat (data) @(posedge clk);
          stall_check = 1;
        end
        8'h05: begin
          reg_read(address, read_data);
          if (read_data !== data) begin
            fail($sformatf("op %0d: register %04h reads %08h, expected %08h", i, address, read_data, data));
          end
        end
        8'h06: begin
          reg_read(address, read_data);
          $display("INFO: op %0d: register %04h reads %08h", i, address, read_data);
        end
        8'h07: timer_start = cycle;
        8'h08: begin
          wait_all_done();
          if (!ops_abort) begin
            $display("INFO: op %0d: records done %0d cycles after op 07, bound %0d", i, cycle - timer_start, data);
            if (cycle - timer_start > longint'(data)) begin
              fail($sformatf("op %0d: records took %0d cycles, above the bound of %0d", i, cycle - timer_start,
                             data));
            end
          end
        end
        8'hFF: i = ops_count;
        default: fail($sformatf("vector error: unknown op %02h at line %0d", op, i));
      endcase

      if (host_ops && (i + 1 >= ops_count || !is_register_op(ops[i+1][159:152]))) begin
        host_ops = 0;
      end
    end
    host_ops = 0;
    ops_running = 0;
  endtask

  // DESCRIPTOR DRIVER
  always @(posedge clk) begin
    if (desc_valid && desc_ready === 1'b1) begin
      automatic logic [11:0] tag = desc_data[122:111];
      if (!desc_flush) begin
        tag_accepted[tag] = 1;
        accepted++;
        u_mem.forget_region(desc_data[96:57], int'(desc_data[110:97]));
        u_mem.note_record(desc_data[39:0], desc_data[53:40]);
        void'(desc_queue.pop_front());
      end
    end
    if (desc_flush) begin
      desc_flush = 0;
      desc_valid <= 0;
    end else if (!desc_valid || desc_ready === 1'b1) begin
      desc_valid <= 0;
      if (desc_queue.size() > 0 && (desc_valid || !chance(desc_gap_pct))) begin
        desc_valid <= 1;
        desc_data <= desc_queue[0];
        if (first_desc_cycle < 0) begin
          first_desc_cycle = cycle;
        end
        if (cpl_hold_armed) begin
          cpl_hold_armed = 0;
          cpl_hold_until = cycle + CPL_HOLD;
        end
      end
    end
  end

  // COMPLETION MONITOR
  // A handshake in the first cycles of the power-on reset carries the start state of the port registers,
  // which the synchronized reset has not reached yet, so it is not checked.
  always @(posedge clk) begin
    if (rst_n && cpl_valid === 1'b1 && (!prev_cpl_valid || prev_cpl_ready)) begin
      check_written(cpl_data);
    end
    if (cpl_valid === 1'b1 && cpl_ready && reset_acted) begin
      check_completion(cpl_data);
    end
    cpl_ready <= cycle >= cpl_hold_until && (rst_high < GRACE || chance(cpl_ready_pct));
  end

  // PORT CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rst_low <= rst_low + 1;
      rst_high <= 0;
      rst_seen <= 1;
    end else begin
      rst_low <= 0;
      rst_high <= rst_high + 1;
    end

    if (!rst_n && rst_low + 1 >= GRACE) begin
      reset_acted <= 1;
      if (desc_ready !== 1'b0 || cpl_valid !== 1'b0) begin
        fail($sformatf("port active in reset: desc_ready %b cpl_valid %b", desc_ready, cpl_valid));
      end
    end
    if (rst_n && rst_seen && rst_low == 0) begin
      if ($isunknown({desc_ready, cpl_valid})) begin
        fail("desc_ready or cpl_valid unknown after reset");
      end
    end
    if (rst_n && prev_rst_n && prev_cpl_valid && !prev_cpl_ready) begin
      if (cpl_valid !== 1'b1 || cpl_data !== prev_cpl_data) begin
        fail("completion dropped or changed before cpl_ready");
      end
    end
    prev_rst_n <= rst_n;
    prev_cpl_valid <= cpl_valid === 1'b1;
    prev_cpl_ready <= cpl_ready;
    prev_cpl_data <= cpl_data;
  end

  // WATCHDOGS
  always @(posedge clk) begin
    automatic longint marker = u_mem.activity + u_reg.acks + longint'(accepted) + longint'(completed);
    if (marker != progress_marker || !stall_check || !rst_n || !reg_rst_n) begin
      progress_marker <= marker;
      last_progress <= cycle;
    end else if (cycle - last_progress > STALL_LIMIT && !ended) begin
      fail($sformatf("no handshake for %0d cycles: %0d submitted, %0d accepted, %0d completed, %0d queued",
                     STALL_LIMIT, submitted, accepted, completed, desc_queue.size()));
      for (int t = 0; t < TAGS; t++) begin
        if (tag_accepted[t] && !tag_completed[t]) begin
          $display("INFO: tag %03h outstanding", t);
        end
      end
      end_run();
    end
    if (cycle > cycle_limit && !ended) begin
      fail($sformatf("test %s exceeded %0d cycles", test_name, cycle_limit - test_start_cycle));
      end_run();
    end
  end

  // RUN END
  function automatic int failure_count();
    return errors + u_mem.errors + u_reg.errors;
  endfunction

  function automatic void report_test();
    test_reported = 1;
    $display("INFO: %0d completions checked against memory when presented, the closest %0d cycles after its last response",
             written_checks, written_margin);
    $display("INFO: test %s set %s seed %0d: %0d cycles, %0d records completed, %0d failures", test_name, set_name,
             seed, cycle - test_start_cycle, completed, failure_count() - test_start_failures);
  endfunction

  function automatic void end_run();
    int total = failure_count();
    ended = 1;
    if (!test_reported) begin
      report_test();
    end
    if (test_names.size() > 1) begin
      $display("INFO: run %s seed %0d: %0d cycles, %0d failures", test_list, seed, cycle, total);
    end
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void compare_submitted();
    int regions = 0;
    int differing = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_accepted[t]) begin
        regions++;
        if (u_mem.compare_region(tag_desc[t][96:57], int'(tag_desc[t][110:97])) != 0) begin
          differing++;
        end
      end
    end
    $display("INFO: compared the output regions of %0d submitted records, %0d differ", regions, differing);
    if (differing > 0) begin
      fail($sformatf("%0d output regions differ from the expected memory", differing));
    end
  endfunction

  // Waits out the work, then checks memory, idle ports and the status and counter registers.
  task automatic finish_work();
    logic [31:0] data;
    logic [31:0] mrd_max;
    int waited = 0;
    wait_all_done();
    while (!u_mem.idle() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_mem.idle()) begin
      fail("AXI transactions still outstanding after the last completion");
    end
    repeat (50) @(posedge clk);
    if (partial_set) begin
      compare_submitted();
    end else if (u_mem.compare() != 0) begin
      fail("output memory differs from the expected memory");
    end

    take_host_test();
    wait_loads(data);
    if (data[19:16] !== 4'd0) begin
      fail($sformatf("STATUS %08h: engines busy after all work", data));
    end
    if (data[7:0] !== dict_valid) begin
      fail($sformatf("STATUS dictionary valid %02h, expected %02h", data[7:0], dict_valid));
    end
    if (tallies_known) begin
      for (int s = 0; s < 7; s++) begin
        reg_expect(REG_COUNT + 16'(4 * s), status_count[s], $sformatf("completions of status %0d", s));
      end
      reg_expect(REG_COUNT_LOADERR, load_errors, "loads ended by a bus error");
      reg_expect(REG_PERF_BYTES, bytes_done[31:0], "decoded bytes");
    end

    // Fixed latencies
    // A dictionary is only ever on one engine, so no bank is shared and both bounds must hold in every run.
    // The first row of a fill pass takes the path of a match read and the other rows follow back to back,
    // so where both were measured the fill pass is the match-read round trip plus 255 cycles.
    reg_read(REG_PERF_MRD_MAX, mrd_max);
    if (mrd_max > MRD_BOUND) begin
      fail($sformatf("PERF_MRD_MAX reads %0d, above %0d", mrd_max, MRD_BOUND));
    end
    reg_read(REG_PERF_FILL_MAX, data);
    if (data > FILL_BOUND) begin
      fail($sformatf("PERF_FILL_MAX reads %0d, above %0d", data, FILL_BOUND));
    end
    if (mrd_max != 0 && data != 0 && data != mrd_max + FILL_ROWS - 1) begin
      fail($sformatf("PERF_FILL_MAX reads %0d with PERF_MRD_MAX %0d, expected %0d", data, mrd_max,
                     mrd_max + FILL_ROWS - 1));
    end
    host_test = 0;
  endtask

  task automatic check_identity();
    logic [31:0] data;
    take_host_test();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read(REG_CONFIG, data);
    if (data[15:8] !== 8'h84 || data[7:0] < 8'd2 || data[7:0] > 8'd12) begin
      fail($sformatf("CONFIG reads %08h", data));
    end
    reg_expect(REG_UNMAPPED, 32'h0, "unmapped address");
    host_test = 0;
  endtask

  task automatic start_ops();
    ops_abort = 0;
    fork
      run_ops();
    join_none
    #0;
  endtask

  task automatic stop_ops();
    ops_abort = 1;
    while (ops_running) begin
      @(posedge clk);
    end
    ops_abort = 0;
  endtask

  // Waits until records are in flight and the operation list is between register groups.
  task automatic wait_traffic(int records, int done_first);
    int waited = 0;
    while (!(accepted >= records && completed >= done_first && completed < accepted && !host_ops) &&
           waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000) begin
      fail("the set never had records in flight for the reset");
    end
  endtask

  task automatic wait_probe();
    int waited = 0;
    while (completed < submitted && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (completed < submitted) begin
      fail("the descriptor presented through reset never completed");
    end
  endtask

  // Restarts the set from the top after a clk reset, counters cleared first.
  task automatic replay();
    take_host_test();
    reg_write(REG_PERF_CLEAR, 32'h1);
    host_test = 0;
    clear_tallies();
    forget_work();
    dict_valid = '0;
    tallies_known = 1;
    start_ops();
  endtask

  // TESTS
  task automatic test_plain();
    start_ops();
    while (ops_running) begin
      @(posedge clk);
    end
    finish_work();
  endtask

  task automatic test_workload();
    logic [31:0] config_value;
    logic [31:0] mrd_max;
    logic [31:0] fill_max;
    real         rate;
    longint      steady_start = 0;
    longint      steady_bytes = 0;
    bit          all_engines = 1;
    test_plain();
    take_host_test();
    reg_read(REG_CONFIG, config_value);
    reg_read(REG_PERF_MRD_MAX, mrd_max);
    reg_read(REG_PERF_FILL_MAX, fill_max);
    host_test = 0;
    rate = real'(bytes_done) / real'(last_cpl_cycle - first_desc_cycle + 1);
    $display("INFO: %0d bytes from cycle %0d to %0d, %0.3f bytes a cycle over the whole run; records per engine %0d %0d %0d %0d",
             bytes_done, first_desc_cycle, last_cpl_cycle, rate, engine_records[0], engine_records[1],
             engine_records[2], engine_records[3]);

    for (int e = 0; e < 4; e++) begin
      if (engine_records[e] > 1) begin
        $display("INFO: engine %0d: %0d records, first done at cycle %0d, mean %0.1f cycles between completions", e,
                 engine_records[e], engine_first_cpl[e],
                 real'(engine_last_cpl[e] - engine_first_cpl[e]) / real'(engine_records[e] - 1));
      end else begin
        $display("INFO: engine %0d: %0d records", e, engine_records[e]);
      end
      all_engines &= engine_first_cpl[e] >= 0;
      if (engine_first_cpl[e] > steady_start) begin
        steady_start = engine_first_cpl[e];
      end
    end

    // Steady state: bytes completed after every engine has completed its first record, over the cycles from
    // that point to the last completion. The start-up of the slots and the first fills stay out of it.
    foreach (cpl_cycles[i]) begin
      if (cpl_cycles[i] > steady_start) begin
        steady_bytes += longint'(cpl_bytes[i]);
      end
    end
    if (all_engines && last_cpl_cycle > steady_start) begin
      rate = real'(steady_bytes) / real'(last_cpl_cycle - steady_start);
    end else begin
      fail("no steady state: an engine completed no record, or none completed after the last engine's first");
      rate = 0.0;
    end
    $display("INFO: steady state %0d bytes from cycle %0d to %0d", steady_bytes, steady_start, last_cpl_cycle);
    $display("FIGURE decoded_bytes_per_cycle %0.3f", rate);
    $display("FIGURE engine_width_bytes %0d", config_value[7:0]);
    $display("FIGURE match_read_cycles %0d", mrd_max);
    $display("FIGURE table_fill_cycles %0d", fill_max);
  endtask

  task automatic test_short();
    cpl_hold_armed = 1;
    start_ops();
    wait (cpl_hold_until != 0);
    while (cycle < cpl_hold_until) begin
      @(posedge clk);
    end
    $display("INFO: %0d descriptors accepted, %0d completed while cpl_ready was held low", accepted, completed);
    while (ops_running) begin
      @(posedge clk);
    end
    finish_work();
  endtask

  // rst_n alone with both AXI ports part way through a burst.
  task automatic test_reset_clk();
    int          waited = 0;
    bit          done;
    logic [31:0] ignored;

    start_ops();
    wait_traffic(2, 0);
    take_host_test();
    while (!(u_mem.read_mid_burst() && u_mem.write_mid_burst()) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 100000) begin
      fail("no cycle with a read and a write burst both part way through");
    end
    $display("INFO: rst_n asserted at cycle %0d with %0d records outstanding", cycle, accepted - completed);

    fork
      clk_reset(40);
      begin
        repeat (GRACE + 1) @(posedge clk);
        ops_abort = 1;
        forget_work();
        dict_valid = '0;
        tallies_known = 0;
        submit_probe();

        // A write issued during the reset must be performed after it ends.
        u_reg.access(1, REG_LOAD_CONTENT, 32'h0000_0ABC, ignored, done);
        if (!done) begin
          fail("register write across the clk reset was not acknowledged");
        end
        if (rst_n !== 1'b1) begin
          fail("register write acknowledged while rst_n was low");
        end
      end
    join
    reg_expect(REG_LOAD_CONTENT, 32'h0000_0ABC, "write performed across the clk reset");
    reg_expect(REG_ID, ID_VALUE, "ID after the clk reset");
    host_test = 0;

    wait_probe();
    stop_ops();
    replay();
    while (ops_running) begin
      @(posedge clk);
    end
    finish_work();
  endtask

  // One register transfer cut by reg_rst_n at each reg_clk cycle, then an access in the first cycle after.
  // A cut write is performed once or not at all, and one acknowledged before the cut is performed.
  task automatic reg_reset_sweep(int length, int reg_cycles);
    logic [31:0] original;
    logic [31:0] previous;
    reg_read(REG_LOAD_REP2, original);
    previous = original;
    for (int offset = 0; offset <= length + 2; offset++) begin
      logic [31:0] data;
      logic [31:0] read_back;
      bit          done;
      automatic logic [31:0] value = 32'h1000 + offset;
      fork
        begin
          if (offset % 2 == 0) begin
            u_reg.access(0, REG_ID, '0, data, done);
            if (done && data !== ID_VALUE) begin
              fail($sformatf("ID read cut by reg_rst_n at reg_clk cycle %0d returned %08h", offset, data));
            end
          end else begin
            u_reg.access(1, REG_LOAD_REP2, value, data, done);
          end
        end
        begin
          repeat (offset) @(posedge reg_clk);
          reg_reset(reg_cycles);
        end
      join
      reg_expect(REG_ID, ID_VALUE, $sformatf("first access after reg_rst_n at transfer cycle %0d", offset));
      reg_expect(REG_UNMAPPED, 32'h0, "unmapped address after reg_rst_n");
      if (offset % 2 == 1) begin
        reg_read(REG_LOAD_REP2, read_back);
        if (done && read_back !== value) begin
          fail($sformatf("write acknowledged before reg_rst_n at reg_clk cycle %0d: LOAD_REP2 reads %08h, expected %08h",
                         offset, read_back, value));
        end else if (!done && read_back !== value && read_back !== previous) begin
          fail($sformatf("write cut by reg_rst_n at reg_clk cycle %0d: LOAD_REP2 reads %08h, expected %08h or %08h",
                         offset, read_back, previous, value));
        end
        previous = read_back;
      end
    end
    reg_write(REG_LOAD_REP2, original);
  endtask

  // One register transfer cut by rst_n at each clk cycle. A request is performed after the reset unless the
  // clk side performed it before, which shows as an acknowledge before rst_n rises and a cleared register.
  task automatic clk_reset_sweep(int length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      logic [31:0] data;
      bit          done;
      realtime     start_time;
      realtime     ack_rise_time;
      automatic logic [31:0] value = 32'h100 + offset;
      start_time = $realtime;
      fork
        begin
          if (offset % 2 == 0) begin
            u_reg.access(0, REG_ID, '0, data, done);
            if (done && data !== ID_VALUE) begin
              fail($sformatf("ID read cut by rst_n at clk cycle %0d returned %08h", offset, data));
            end
          end else begin
            u_reg.access(1, REG_LOAD_CONTENT, value, data, done);
          end
          if (!done) begin
            fail($sformatf("register transfer cut by rst_n at clk cycle %0d never completed", offset));
          end
        end
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge clk);
          clk_reset(RST_MIN);
        end
      join

      // reg_ack is driven from a rising edge half a period before the host saw it
      ack_rise_time = u_reg.ack_seen_time - reg_period_ns / 2.0;
      if (offset % 2 == 1 && done) begin
        if (u_reg.ack_seen_time > start_time && ack_rise_time < rst_rise_time) begin
          writes_cleared++;
          reg_expect(REG_LOAD_CONTENT, 32'h0, $sformatf(
                     "write cut by rst_n at clk cycle %0d, acknowledged %0.2f ns before rst_n rose (cleared)",
                     offset, rst_rise_time - ack_rise_time));
        end else begin
          writes_after++;
          reg_expect(REG_LOAD_CONTENT, value, $sformatf(
                     "write cut by rst_n at clk cycle %0d, acknowledged %0.2f ns after rst_n rose (performed after it)",
                     offset, ack_rise_time - rst_rise_time));
        end
      end
      reg_expect(REG_ID, ID_VALUE, "ID after rst_n");
    end
    $display("INFO: writes cut by rst_n: %0d performed before it and cleared, %0d performed after it", writes_cleared,
             writes_after);
  endtask

  task automatic measure_transfer(output int reg_cycles, output int clk_cycles);
    logic [31:0] data;
    bit          done;
    longint      start_reg = u_reg.cycle;
    longint      start_clk = cycle;
    u_reg.access(0, REG_ID, '0, data, done);
    if (!done || data !== ID_VALUE) begin
      fail($sformatf("ID read for the transfer length returned %08h", data));
    end
    reg_cycles = int'(u_reg.cycle - start_reg);
    clk_cycles = int'(cycle - start_clk);
    $display("INFO: one register transfer takes %0d reg_clk cycles (%0d clk cycles)", reg_cycles, clk_cycles);
  endtask

  // reg_rst_n alone: clk side keeps decoding through a long reset and through one in each transfer cycle.
  task automatic test_reset_reg();
    int     reg_cycles;
    int     clk_cycles;
    int     completed_before;
    int     outstanding;

    start_ops();
    wait_traffic(3, 1);
    take_host_test();

    completed_before = completed;
    outstanding = accepted - completed + desc_queue.size();
    reg_reset(300);
    $display("INFO: %0d completions during a reg_rst_n of 300 cycles with %0d records outstanding",
             completed - completed_before, outstanding);
    if (outstanding > 0 && completed == completed_before) begin
      fail("no completion while reg_rst_n was low, although records were outstanding");
    end
    reg_expect(REG_ID, ID_VALUE, "first access after reg_rst_n");

    measure_transfer(reg_cycles, clk_cycles);
    reg_reset_sweep(reg_cycles, 12);
    host_test = 0;

    while (ops_running) begin
      @(posedge clk);
    end
    finish_work();
  endtask

  // Each reset at its minimum length, alone and together.
  task automatic test_reset_min();
    int reg_cycles;
    int clk_cycles;

    // both together in mid-traffic
    start_ops();
    wait_traffic(2, 0);
    take_host_test();
    fork
      both_reset(RST_MIN, REG_RST_MIN);
      begin
        repeat (GRACE + 1) @(posedge clk);
        ops_abort = 1;
        forget_work();
        dict_valid = '0;
        tallies_known = 0;
        submit_probe();
      end
    join
    reg_expect(REG_ID, ID_VALUE, "first access after both resets");
    host_test = 0;
    wait_probe();
    stop_ops();

    // rst_n alone in mid-traffic
    replay();
    wait_traffic(2, 0);
    take_host_test();
    fork
      clk_reset(RST_MIN);
      begin
        repeat (GRACE + 1) @(posedge clk);
        ops_abort = 1;
        forget_work();
        dict_valid = '0;
        tallies_known = 0;
        submit_probe();
      end
    join
    reg_expect(REG_ID, ID_VALUE, "first access after rst_n");
    wait_probe();
    stop_ops();

    // each cycle of a register transfer
    measure_transfer(reg_cycles, clk_cycles);
    clk_reset_sweep(clk_cycles);
    reg_reset_sweep(reg_cycles, REG_RST_MIN);
    host_test = 0;

    // clean run of the whole set
    replay();
    while (ops_running) begin
      @(posedge clk);
    end
    finish_work();
  endtask

  // LOAD COMMANDS
  // Staging values of each load in the set, so that a test can stage the same load at another image address.
  function automatic void note_set_loads();
    logic [31:0] staging [6];
    foreach (staging[k]) begin
      staging[k] = '0;
    end
    foreach (set_loaded[d]) begin
      set_loaded[d] = 0;
    end
    for (int i = 0; i < ops_count; i++) begin
      automatic logic [15:0] address = ops[i][47:32];
      if (ops[i][159:152] == 8'h02 && address >= REG_LOAD_ADDR_LO && address <= REG_LOAD_TABLES) begin
        staging[(address - REG_LOAD_ADDR_LO) / 4] = ops[i][31:0];
      end else if (ops[i][159:152] == 8'h02 && address == REG_LOAD_CMD) begin
        foreach (staging[k]) begin
          set_staging[ops[i][2:0]][k] = staging[k];
        end
        set_loaded[ops[i][2:0]] = 1;
      end
    end
  endfunction

  function automatic logic [39:0] set_image(int dict);
    return {set_staging[dict][1][7:0], set_staging[dict][0]};
  endfunction

  task automatic stage_load(int dict, logic [39:0] image);
    if (!set_loaded[dict]) begin
      fail($sformatf("vector error: set %s has no load of dictionary %0d", set_name, dict));
    end
    for (int k = 0; k < 6; k++) begin
      automatic logic [15:0] address = REG_LOAD_ADDR_LO + 16'(4 * k);
      automatic logic [31:0] value = set_staging[dict][k];
      if (address == REG_LOAD_ADDR_LO) begin
        value = image[31:0];
      end else if (address == REG_LOAD_ADDR_HI) begin
        value = {24'd0, image[39:32]};
      end
      reg_write(address, value);
      note_register_write(address, value);
    end
  endtask

  task automatic command_load(int dict);
    reg_write(REG_LOAD_CMD, 32'(dict));
    note_register_write(REG_LOAD_CMD, 32'(dict));
  endtask

  // First descriptor of the set, not yet submitted, on one of the given dictionaries and within the tag range.
  function automatic int next_descriptor(logic [7:0] dicts, int tag_low, int tag_high, bit engine_only);
    for (int i = 0; i < ops_count; i++) begin
      automatic logic [127:0] desc = ops[i][127:0];
      automatic int           tag = int'(desc[122:111]);
      if (ops[i][159:152] == 8'h01 && dicts[desc[56:54]] && tag >= tag_low && tag <= tag_high &&
          !tag_submitted[tag] && !(engine_only && dispatcher_completes(desc, cpl_expected[tag][17:14]))) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void hold_completions();
    cpl_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void release_completions();
    cpl_hold_until = cycle;
  endfunction

  // With completions held, sends descriptors of the given dictionaries one at a time, each taken before the
  // next is sent. With a limit of 0 it goes on until one waits QUEUE_WAIT cycles at the port, which leaves
  // every completion entry reserved and the descriptor queue full. No descriptor may be taken in the SETTLE
  // cycles after that.
  task automatic fill_queues(logic [7:0] dicts, int limit);
    int accepted_before = accepted;
    int completed_before = completed;
    int held;
    hold_completions();
    for (int sent = 0; limit == 0 || sent < limit; sent++) begin
      automatic int index = next_descriptor(dicts, 0, TAGS - 1, 0);
      int waited = 0;
      if (index < 0) begin
        fail("vector error: too few descriptors in the set to fill the queues");
        return;
      end
      submit(ops[index][127:0]);
      while (desc_queue.size() > 0 && waited < QUEUE_WAIT) begin
        @(posedge clk);
        waited++;
      end
      if (desc_queue.size() > 0) begin
        if (limit != 0) begin
          fail($sformatf("descriptor %0d of %0d not taken within %0d cycles, with %0d completion entries",
                         sent + 1, limit, QUEUE_WAIT, CPL_ENTRIES));
        end
        break;
      end
    end

    held = accepted;
    repeat (SETTLE) @(posedge clk);
    $display("INFO: %0d descriptors taken and %0d waiting at the port with cpl_ready held low",
             accepted - accepted_before, desc_queue.size());
    if (accepted != held) begin
      fail($sformatf("desc_ready rose again with cpl_ready held low (%0d more descriptors taken)", accepted - held));
    end
    if (completed != completed_before) begin
      fail("a completion was taken with cpl_ready held low");
    end
    if (limit == 0 && accepted - accepted_before != CPL_ENTRIES + QUEUE_ENTRIES) begin
      fail($sformatf("desc_ready stayed low with %0d descriptors taken, expected %0d completion entries and %0d queue entries",
                     accepted - accepted_before, CPL_ENTRIES, QUEUE_ENTRIES));
    end
  endtask

  // reg_rst_n falls and rises a quarter period after a reg_clk edge, so that a request raised at the next
  // falling edge is present at the first rising edge after the pin rises.
  task automatic reg_reset_early(int cycles, output realtime rise_time);
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1;
    rise_time = $realtime;
  endtask

  // Largest time from a request to its acknowledge over a few reads, in reg_clk cycles.
  task automatic measure_ack_latency(output real latency);
    logic [31:0] data;
    bit          done;
    latency = 0.0;
    for (int i = 0; i < 4; i++) begin
      u_reg.access(0, REG_ID, '0, data, done);
      if ((u_reg.ack_seen_time - u_reg.request_time) / reg_period_ns > latency) begin
        latency = (u_reg.ack_seen_time - u_reg.request_time) / reg_period_ns;
      end
    end
    $display("INFO: a register read is acknowledged %0.1f reg_clk cycles after its request", latency);
  endtask

  // A LOAD_CMD waits for room in the full descriptor queue and is cut by reg_rst_n. The request raised in the
  // first cycle after the reset (a LOAD_REP2 write, or an ID read) must be taken within TAKE_LIMIT cycles and
  // answered with its own data, and the cut command must never fetch its image. Software then loads again.
  task automatic reset_load_case(bit read_id, logic [39:0] image_cut, int tag_low, int tag_high, real latency);
    automatic logic [39:0] image = set_image(3);
    logic [31:0] data;
    bit          done;
    realtime     rise_time;
    real         taken;
    int          beats_before;
    int          index;
    string       what = read_id ? "ID read" : "LOAD_REP2 write";

    fill_queues(8'h07, 0);

    reg_write(REG_LOAD_REP2, 32'h111);
    note_register_write(REG_LOAD_REP2, 32'h111);
    reg_write(REG_LOAD_ADDR_LO, image_cut[31:0]);
    note_register_write(REG_LOAD_ADDR_LO, image_cut[31:0]);
    reg_write(REG_LOAD_ADDR_HI, {24'd0, image_cut[39:32]});
    note_register_write(REG_LOAD_ADDR_HI, {24'd0, image_cut[39:32]});
    fork
      u_reg.access(1, REG_LOAD_CMD, 32'd3, data, done);
      begin
        repeat (SETTLE) @(posedge clk);
        reg_reset_early(REG_RST_MIN, rise_time);
      end
    join
    if (done) begin
      fail("LOAD_CMD was acknowledged while the descriptor queue was full");
    end

    // first request after the reset
    fork
      begin
        if (read_id) begin
          u_reg.access(0, REG_ID, '0, data, done);
        end else begin
          u_reg.access(1, REG_LOAD_REP2, 32'h222, data, done);
        end
        taken = (u_reg.ack_seen_time - rise_time) / reg_period_ns;
        $display("INFO: %s raised %0.2f ns after reg_rst_n rose, acknowledged after %0.1f reg_clk cycles", what,
                 u_reg.request_time - rise_time, taken);
        if (u_reg.request_time - rise_time > reg_period_ns) begin
          fail($sformatf("%s was raised %0.2f ns after reg_rst_n rose, not in the first reg_clk cycle", what,
                         u_reg.request_time - rise_time));
        end
        if (!done) begin
          fail($sformatf("%s in the first cycle after reg_rst_n was not acknowledged", what));
        end else if (taken > real'(TAKE_LIMIT) + latency + 1.0) begin
          // one cycle of margin for the phase of the two synchronizers
          fail($sformatf("%s in the first cycle after reg_rst_n acknowledged after %0.1f reg_clk cycles, above %0d to take it and %0.1f to answer it",
                         what, taken, TAKE_LIMIT, latency + 1.0));
        end
        if (done && read_id && data !== ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after reg_rst_n returned %08h, expected %08h", data, ID_VALUE));
        end
      end
      begin
        repeat (200) @(posedge clk);
        release_completions();
      end
    join
    reg_expect(REG_LOAD_REP2, read_id ? 32'h111 : 32'h222, $sformatf("LOAD_REP2 after the %s", what));
    reg_expect(REG_ID, ID_VALUE, "ID after the cut load command");
    reg_read(REG_STATUS, data);
    if (data[15:8] !== 8'd0 || data[20] !== 1'b0) begin
      fail($sformatf("STATUS %08h: a load is queued after reg_rst_n dropped the waiting command", data));
    end

    // The whole backlog drains, and the cut command never fetches its image.
    wait_all_done();
    wait_loads(data);
    if (u_mem.loader_beats(image_cut, IMAGE_BYTES) != 0) begin
      fail($sformatf("the LOAD_CMD cut by reg_rst_n fetched %0d image beats from %010h", u_mem.loader_beats(
                     image_cut, IMAGE_BYTES), image_cut));
    end

    // Software loads again, and the records of dictionary 3 decode with the new image and parameters.
    beats_before = u_mem.loader_beats(image, IMAGE_BYTES);
    stage_load(3, image);
    command_load(3);
    index = next_descriptor(8'h08, tag_low, tag_high, 0);
    while (index >= 0) begin
      submit(ops[index][127:0]);
      index = next_descriptor(8'h08, tag_low, tag_high, 0);
    end
    wait_all_done();
    wait_loads(data);
    if (u_mem.loader_beats(image, IMAGE_BYTES) - beats_before != IMAGE_BEATS) begin
      fail($sformatf("the LOAD_CMD issued again fetched %0d beats from %010h, expected %0d",
                     u_mem.loader_beats(image, IMAGE_BYTES) - beats_before, image, IMAGE_BEATS));
    end
    if (u_mem.loader_beats(image_cut, IMAGE_BYTES) != 0) begin
      fail($sformatf("the LOAD_CMD cut by reg_rst_n fetched %0d image beats from %010h after the new load",
                     u_mem.loader_beats(image_cut, IMAGE_BYTES), image_cut));
    end
  endtask

  task automatic test_reset_load();
    logic [31:0] data;
    real         latency;
    partial_set = 1;
    take_host_test();
    measure_ack_latency(latency);
    for (int d = 0; d < 3; d++) begin
      stage_load(d, set_image(d));
      command_load(d);
    end
    wait_loads(data);

    // The records of dictionary 3 are split between the two cases by tag.
    reset_load_case(0, 40'h03_0000, 0, 139, latency);
    reset_load_case(1, 40'h03_4000, 140, TAGS - 1, latency);
    host_test = 0;
    finish_work();
  endtask

  // STATUS OF QUEUED LOADS
  // Lets one more image through the held loader reads and waits until the loader has taken it.
  task automatic pass_one_image();
    automatic longint target = u_mem.beats_sent[LOADER_ID] + IMAGE_BEATS;
    int waited = 0;
    u_mem.hold_reads(LOADER_ID, IMAGE_BEATS);
    while (u_mem.beats_sent[LOADER_ID] < target && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (u_mem.beats_sent[LOADER_ID] < target) begin
      fail("the loader did not fetch a whole image");
    end
    repeat (200) @(posedge clk);
  endtask

  // Polls STATUS until no load is queued or running. The bit of a watched load may fall only once its
  // dictionary is valid, and stays low after it falls.
  task automatic watch_loads(logic [7:0] loads, logic [31:0] final_value, string what);
    logic [31:0] status;
    logic [7:0]  ended = '0;
    int          polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      for (int d = 0; d < 8; d++) begin
        if (loads[d] && status[8 + d] === 1'b0 && status[d] !== 1'b1) begin
          fail($sformatf("%s: STATUS %08h shows the load of %0d neither queued, running nor done", what, status, d));
        end
        if (loads[d] && status[8 + d] === 1'b1 && ended[d]) begin
          fail($sformatf("%s: STATUS %08h shows the load of %0d again after its bit fell", what, status, d));
        end
        ended[d] = ended[d] | (status[8 + d] === 1'b0);
      end
    end while (status[20:8] !== 13'd0 && polls < 2000);
    if (status !== final_value) begin
      fail($sformatf("%s: STATUS reads %08h once the loads are done, expected %08h", what, status, final_value));
    end
  endtask

  task automatic test_status_queue();
    logic [31:0] data;
    bit          acknowledged = 0;
    bit          timed_out = 0;
    int          index;
    partial_set = 1;
    take_host_test();

    // Two loads of different dictionaries, the first held by the memory
    u_mem.hold_reads(LOADER_ID, 0);
    stage_load(0, set_image(0));
    command_load(0);
    stage_load(1, set_image(1));
    command_load(1);
    repeat (100) @(posedge clk);
    reg_expect(REG_STATUS, 32'h0010_0300, "load of 0 running with its image held, load of 1 queued");
    pass_one_image();
    reg_expect(REG_STATUS, 32'h0010_0201, "load of 0 done, load of 1 running with its image held");
    u_mem.release_reads();
    watch_loads(8'h03, 32'h0000_0003, "loads of 0 and 1");

    // Two loads of one dictionary with another load between them
    u_mem.hold_reads(LOADER_ID, 0);
    stage_load(2, set_image(2));
    command_load(2);
    stage_load(1, set_image(1));
    command_load(1);
    stage_load(2, set_image(2));
    command_load(2);
    repeat (100) @(posedge clk);
    reg_expect(REG_STATUS, 32'h0010_0603, "load of 2 running with its image held, loads of 1 and 2 queued");
    pass_one_image();
    reg_expect(REG_STATUS, 32'h0010_0607, "first load of 2 done, load of 1 running, second load of 2 queued");
    pass_one_image();
    reg_expect(REG_STATUS, 32'h0010_0407, "load of 1 done, second load of 2 running with its image held");
    u_mem.release_reads();
    watch_loads(8'h06, 32'h0000_0007, "loads of 2, 1 and 2");

    // A load behind a descriptor that waits at the head for a completion entry
    fill_queues(8'h07, CPL_ENTRIES + 1);
    reg_expect(REG_STATUS, 32'h0000_0007, "descriptor waiting at the head for a completion entry");
    stage_load(3, set_image(3));
    fork
      begin
        command_load(3);
        acknowledged = 1;
        if (!timed_out) begin
          reg_expect(REG_STATUS, 32'h0000_0807, "load of 3 queued behind a descriptor that waits for a completion entry");
        end
      end
      begin
        repeat (SETTLE) @(posedge clk);
        if (!acknowledged) begin
          timed_out = 1;
          fail("LOAD_CMD not acknowledged with one descriptor in the queue");
          release_completions();
        end
      end
    join
    release_completions();
    watch_loads(8'h08, 32'h0000_000F, "load of 3 behind descriptors");

    // A load at the head while engine 0 holds a record of its dictionary, whose fetch the memory holds
    u_mem.hold_reads(0, 0);
    index = next_descriptor(8'h01, 0, TAGS - 1, 1);
    if (index < 0) begin
      fail("vector error: no record of dictionary 0 for an engine");
    end else begin
      submit(ops[index][127:0]);
    end
    repeat (200) @(posedge clk);
    stage_load(0, set_image(0));
    command_load(0);
    repeat (100) @(posedge clk);
    reg_expect(REG_STATUS, 32'h0011_010F, "load of 0 at the head while engine 0 holds a record of 0");
    u_mem.release_reads();
    watch_loads(8'h01, 32'h0000_000F, "load of 0 behind engine 0");
    host_test = 0;
    finish_work();
  endtask

  // SET UP
  task automatic configure(string name);
    int ready_pct = 85;
    int gap_pct = 10;
    int latency_min = 4;
    int latency_max = 40;
    bit interleave = 0;
    int hold_every = 0;
    int hold_min = 0;
    int hold_max = 0;
    set_name = name;
    desc_gap_pct = 10;
    cpl_ready_pct = 80;
    reg_period_ns = 3.333;
    case (test_name)
      "workload": begin
        ready_pct = 95;
        gap_pct = 3;
        latency_min = 8;
        latency_max = 24;
        desc_gap_pct = 0;
        cpl_ready_pct = 97;
      end
      "directed": begin
        hold_every = 700;
        hold_min = 300;
        hold_max = 1500;
      end
      "short": begin
        set_name = "short";
      end
      "reset_clk", "reset_reg": begin
        set_name = "directed";
      end
      "reset_min", "reset_load", "status_queue": begin
        set_name = "short";
      end
      // Timed batches: the memory answers every read after a fixed latency and never holds a channel.
      "rates": begin
        ready_pct = 100;
        gap_pct = 0;
        latency_min = 12;
        latency_max = 12;
        desc_gap_pct = 0;
        cpl_ready_pct = 100;
      end
      "mixed": begin
        ready_pct = pick(30, 100);
        gap_pct = pick(0, 50);
        latency_min = pick(1, 20);
        latency_max = latency_min + pick(0, 120);
        interleave = 1;
        desc_gap_pct = pick(0, 60);
        cpl_ready_pct = pick(20, 100);
        hold_every = pick(500, 1500);
        hold_min = 200;
        hold_max = pick(600, 2000);
        reg_period_ns = 3.333 * (1.0 + real'(pick(-8, 8)) / 1000.0);
      end
      default: ;
    endcase
    if ($value$plusargs("set=%s", name)) begin
      set_name = name;
    end
    u_mem.configure(seed, ready_pct, gap_pct, latency_min, latency_max, interleave);
    u_mem.configure_holds(hold_every, hold_min, hold_max);
    $display("INFO: test %s, set %s, seed %0d: ready %0d%%, gaps %0d%%, read latency %0d to %0d, interleave %0d",
             test_name, set_name, seed, ready_pct, gap_pct, latency_min, latency_max, interleave);
    $display("INFO: descriptor gaps %0d%%, cpl_ready %0d%%, clk %0.4f ns, reg_clk %0.4f ns", desc_gap_pct,
             cpl_ready_pct, period_ns, reg_period_ns);
    if (hold_every > 0) begin
      $display("INFO: awready and B responses each held off for %0d to %0d cycles about every %0d cycles",
               hold_min, hold_max, hold_every);
    end
  endtask

  task automatic load_vectors();
    string dir = {vector_dir, "/", set_name};
    $display("INFO: vectors from %s", dir);
    u_mem.load(dir);
    foreach (ops[i]) begin
      ops[i] = {8'hFF, 152'h0};
    end
    $readmemh({dir, "/ops.hex"}, ops);
    for (ops_count = 0; ops_count < OPS_MAX; ops_count++) begin
      if (ops[ops_count][159:152] == 8'hFF) begin
        break;
      end
    end
    foreach (cpl_expected[t]) begin
      cpl_expected[t] = 32'hFFFF_FFFF;
    end
    $readmemh({dir, "/cpl.hex"}, cpl_expected);
    note_set_loads();
    $display("INFO: %0d operations", ops_count);
  endtask

  // TEST SEQUENCE
  function automatic void parse_tests(string list);
    int first = 0;
    test_names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Bench state that a test takes as fresh.
  function automatic void clear_bench();
    forget_work();
    clear_tallies();
    foreach (tag_order[t]) begin
      tag_order[t] = 0;
    end
    foreach (engine_records[e]) begin
      engine_records[e] = 0;
      engine_first_cpl[e] = -1;
      engine_last_cpl[e] = 0;
    end
    cpl_cycles.delete();
    cpl_bytes.delete();
    partial_set = 0;
    dict_valid = '0;
    staged_addr_lo = '0;
    staged_addr_hi = '0;
    tallies_known = 1;
    first_desc_cycle = -1;
    last_cpl_cycle = 0;
    cpl_hold_until = 0;
    cpl_hold_armed = 0;
    stall_check = 1;
    ops_abort = 0;
    host_ops = 0;
    host_test = 0;
    timer_start = 0;
    writes_cleared = 0;
    writes_after = 0;
    written_checks = 0;
    written_margin = -1;
    reports = 0;
    u_mem.clear_test_state();
    u_reg.reports = 0;
  endfunction

  // Each test starts from the same random state, settings and vectors as in a run of its own.
  task automatic set_up(string name);
    test_name = name;
    test_start_cycle = cycle;
    test_start_failures = failure_count();
    test_reported = 0;
    cycle_limit = cycle + (name == "workload" ? 600000 : 400000);
    rng = seed * 32'h2545_F491 + 32'h6A09_E667;
    clear_bench();
    configure(name);
    load_vectors();
  endtask

  // Both pins rise after their counts from the fall: the minimum lengths for reset_min, longer otherwise.
  task automatic release_resets(bit minimum);
    fork
      begin
        repeat (minimum ? RST_MIN : 2 * RST_MIN) @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1;
      end
      begin
        repeat (minimum ? REG_RST_MIN : REG_RST_MIN + 4) @(posedge reg_clk);
        #(reg_period_ns * 0.61);
        reg_rst_n = 1;
      end
    join
  endtask

  // Fills every bank with a filler image, because rst_n leaves the banks as they are and the next test
  // loads the same dictionaries. A load that failed to write its bank would otherwise go unseen.
  task automatic scrub_banks();
    logic [31:0] status;
    u_mem.fill_image(FILLER_IMAGE);
    take_host_test();
    reg_write(REG_LOAD_ADDR_LO, FILLER_IMAGE[31:0]);
    reg_write(REG_LOAD_ADDR_HI, {24'd0, FILLER_IMAGE[39:32]});
    for (int d = 0; d < 8; d++) begin
      reg_write(REG_LOAD_CMD, 32'(d));
    end
    wait_loads(status);
    if (status[7:0] !== 8'hFF) begin
      fail($sformatf("STATUS %08h after the filler loads, expected every dictionary valid", status));
    end
    host_test = 0;
  endtask

  // Between two tests of a run: both resets together, with the memory model and the vectors set up
  // again while rst_n is low.
  task automatic restart(string name);
    scrub_banks();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    reg_rst_n = 0;
    fork
      release_resets(name == "reset_min");
      begin
        repeat (GRACE + 1) @(posedge clk);
        set_up(name);
      end
    join
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "directed", "errors", "reload", "mixed", "raw", "streams", "rates": test_plain();
      "short": test_short();
      "reset_clk": test_reset_clk();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "reset_load": test_reset_load();
      "status_queue": test_status_queue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    desc_valid = 0;
    desc_data = '0;
    cpl_ready = 0;

    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("vectors=%s", vector_dir));
    parse_tests(test_list);
    set_up(test_names[0]);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_period_ns * 0.3711);
        forever begin
          #(reg_period_ns / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none

    // Assertions stay off through the power-on reset, because the engines see it only five edges after
    // the pin and a random start state can break a property before that.
    $assertoff;
    release_resets(test_name == "reset_min");
    $asserton;

    foreach (test_names[i]) begin
      if (i > 0) begin
        restart(test_names[i]);
      end
      check_identity();
      run_test();
      report_test();
    end
    end_run();
  end

endmodule
