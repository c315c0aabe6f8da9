// Four-state check that no control output of zdec_top is unknown after both resets.
module zdec_xcheck_top;
  timeunit 1ns;
  timeprecision 1ps;
  import zdec_pkg::*;

  localparam realtime CLK_PERIOD     = 0.833ns;
  localparam realtime REG_CLK_PERIOD = 3.333ns;
  localparam int      RESET_CYCLES     = 16;   // rst_n minimum, clk cycles
  localparam int      REG_RESET_CYCLES = 8;    // reg_rst_n minimum, reg_clk cycles
  localparam int      CHECK_CYCLES     = 400;
  localparam int      LINES_PER_OUTPUT = 3;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // INPUTS
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         cpl_ready = 1'b1;
  logic         axi_rd_arready = 1'b1;
  logic         axi_rd_rvalid = 1'b0;
  logic [255:0] axi_rd_rdata = '0;
  logic [3:0]   axi_rd_rid = '0;
  logic [1:0]   axi_rd_rresp = '0;
  logic         axi_rd_rlast = 1'b0;
  logic         axi_wr_awready = 1'b1;
  logic         axi_wr_wready = 1'b1;
  logic         axi_wr_bvalid = 1'b0;
  logic [3:0]   axi_wr_bid = '0;
  logic [1:0]   axi_wr_bresp = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;

  // OUTPUTS
  logic         desc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         axi_rd_arvalid;
  logic [39:0]  axi_rd_araddr;
  logic [3:0]   axi_rd_arid;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_rready;
  logic         axi_wr_awvalid;
  logic [39:0]  axi_wr_awaddr;
  logic [3:0]   axi_wr_awid;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_wvalid;
  logic [255:0] axi_wr_wdata;
  logic [31:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_bready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [17:0]  scan_out;

  zdec_top u_top (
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

  // UNKNOWN OUTPUT LOG
  int    unknown_cycles[string];
  int    checked_cycles = 0;
  int    stuck = 0;
  bit    checking = 1'b0;       // clk domain out of reset
  bit    reg_checking = 1'b0;   // reg_clk domain out of reset

  function automatic void note(string name, bit unknown);
    if (!unknown) begin
      return;
    end
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
    end
    if (unknown_cycles[name] < LINES_PER_OUTPUT) begin
      $display("UNKNOWN %s at clk cycle %0d after reset (%0t)", name, checked_cycles, $realtime);
    end
    unknown_cycles[name]++;
  endfunction

  // CHECKS
  // Sampled on the falling edge, half a cycle away from every register update.
  always @(negedge clk) begin
    if (checking) begin
      note("desc_ready", $isunknown(desc_ready));
      note("cpl_valid", $isunknown(cpl_valid));
      note("cpl_data", cpl_valid === 1'b1 && $isunknown(cpl_data));
      note("axi_rd_arvalid", $isunknown(axi_rd_arvalid));
      note("axi_rd_araddr", axi_rd_arvalid === 1'b1 && $isunknown(axi_rd_araddr));
      note("axi_rd_arid", axi_rd_arvalid === 1'b1 && $isunknown(axi_rd_arid));
      note("axi_rd_arlen", axi_rd_arvalid === 1'b1 && $isunknown(axi_rd_arlen));
      note("axi_rd_arsize", axi_rd_arvalid === 1'b1 && $isunknown(axi_rd_arsize));
      note("axi_rd_arburst", axi_rd_arvalid === 1'b1 && $isunknown(axi_rd_arburst));
      note("axi_rd_rready", $isunknown(axi_rd_rready));
      note("axi_wr_awvalid", $isunknown(axi_wr_awvalid));
      note("axi_wr_awaddr", axi_wr_awvalid === 1'b1 && $isunknown(axi_wr_awaddr));
      note("axi_wr_awid", axi_wr_awvalid === 1'b1 && $isunknown(axi_wr_awid));
      note("axi_wr_awlen", axi_wr_awvalid === 1'b1 && $isunknown(axi_wr_awlen));
      note("axi_wr_awsize", axi_wr_awvalid === 1'b1 && $isunknown(axi_wr_awsize));
      note("axi_wr_awburst", axi_wr_awvalid === 1'b1 && $isunknown(axi_wr_awburst));
      note("axi_wr_wvalid", $isunknown(axi_wr_wvalid));
      note("axi_wr_wstrb", axi_wr_wvalid === 1'b1 && $isunknown(axi_wr_wstrb));
      note("axi_wr_wlast", axi_wr_wvalid === 1'b1 && $isunknown(axi_wr_wlast));
      note("axi_wr_bready", $isunknown(axi_wr_bready));
      note("reg_ack", reg_checking && $isunknown(reg_ack));
      note("reg_rdata", reg_checking && reg_ack === 1'b1 && $isunknown(reg_rdata));
      note("scan_out", $isunknown(scan_out));
      checked_cycles++;
    end
  end

  always @(negedge clk) begin
    if (checking && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      $display("completion 0x%08h", cpl_data);
    end
  end

  // REGISTER ACCESS
  // One read of ID and one write of LOAD_CONTENT after the resets, so that reg_ack and the
  // crossing toggle while the outputs are watched.
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    $display("register %s 0x%03h: reg_rdata 0x%08h", write ? "write" : "read", address, reg_rdata);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // SEQUENCE
  initial begin
    int failures;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;
      end
    join

    repeat (40) @(posedge clk);
    fork
      begin : access
        register_access(1'b0, 16'h0000, 32'h0);
        register_access(1'b1, 16'h0018, 32'h0000_2000);
      end
      begin : access_limit
        repeat (CHECK_CYCLES - 80) @(posedge clk);
        $display("STUCK reg_ack did not complete two register accesses");
        stuck++;
      end
    join_any
    disable fork;

    // Descriptor of length 0, which the dispatcher completes as CORRUPT without an engine.
    @(negedge clk);
    desc_data = '0;
    desc_data[122:111] = 12'h5a5;
    desc_valid = 1'b1;
    for (int wait_cycles = 0; desc_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 100) begin
        $display("STUCK desc_ready did not accept a descriptor");
        stuck++;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = '0;

    wait (checked_cycles >= CHECK_CYCLES);
    checking = 1'b0;

    failures = unknown_cycles.num() + stuck;
    foreach (unknown_cycles[name]) begin
      $display("UNKNOWN %s in %0d of %0d cycles", name, unknown_cycles[name], checked_cycles);
    end
    if (failures == 0) begin
      $display("RESET XCHECK zdec_top PASS (%0d clk cycles after reset, no unknown control output)", checked_cycles);
    end else begin
      $display("RESET XCHECK zdec_top FAIL (%0d outputs unknown and %0d transfers stuck in %0d clk cycles after reset)", unknown_cycles.num(), stuck, checked_cycles);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
