// Scan shift of the top netlist through its eighteen chains, sixteen of them through the engines.
module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  scan_shift_stream #(
    .CHAINS (18),
    .BLOCK  ("zdec_top")
  ) u_stream (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks shift on the same 200 MHz edge. Functional inputs stay low and both resets
  // stay released.
  zdec_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_data      ('0),
    .cpl_valid      (),
    .cpl_ready      (1'b0),
    .cpl_data       (),
    .axi_rd_arvalid (),
    .axi_rd_arready (1'b0),
    .axi_rd_araddr  (),
    .axi_rd_arid    (),
    .axi_rd_arlen   (),
    .axi_rd_arsize  (),
    .axi_rd_arburst (),
    .axi_rd_rvalid  (1'b0),
    .axi_rd_rready  (),
    .axi_rd_rdata   ('0),
    .axi_rd_rid     ('0),
    .axi_rd_rresp   ('0),
    .axi_rd_rlast   (1'b0),
    .axi_wr_awvalid (),
    .axi_wr_awready (1'b0),
    .axi_wr_awaddr  (),
    .axi_wr_awid    (),
    .axi_wr_awlen   (),
    .axi_wr_awsize  (),
    .axi_wr_awburst (),
    .axi_wr_wvalid  (),
    .axi_wr_wready  (1'b0),
    .axi_wr_wdata   (),
    .axi_wr_wstrb   (),
    .axi_wr_wlast   (),
    .axi_wr_bvalid  (1'b0),
    .axi_wr_bready  (),
    .axi_wr_bid     ('0),
    .axi_wr_bresp   ('0),
    .reg_clk        (clk),
    .reg_rst_n      (1'b1),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
