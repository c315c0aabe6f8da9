// Four-phase register host on reg_clk, with checks of the design's acknowledge.
module zdec_tb_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GRACE       = 4;        // reg_clk edges from reg_rst_n low to reg_ack low
  localparam int ACK_LIMIT   = 200000;   // reg_clk cycles; LOAD_CMD can wait for a full queue
  localparam int MAX_REPORTS = 20;

  int     errors = 0;
  int     reports = 0;
  int     reset_low = 0;
  bit     reset_seen = 0;
  longint cycle = 0;
  longint acks = 0;
  realtime ack_seen_time = 0;           // falling edge at which the last acknowledge was seen
  realtime request_time = 0;            // falling edge at which the last request was raised

  logic   prev_req = 0;
  logic   prev_ack = 0;
  logic   prev_we = 0;
  logic [31:0] prev_rdata = '0;

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL: %0t reg: %s", $realtime, message);
    end
    reports++;
  endfunction

  // One transfer. Returns done = 0 when reg_rst_n cut it short or the acknowledge never came.
  // The host drives and samples on the falling edge, so no simulator sees a race with the design's flops.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int waited = 0;
    done = 0;
    read_data = '0;
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      return;
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
    request_time = $realtime;

    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 0;
        return;
      end
      if (reg_ack === 1'b1) begin
        ack_seen_time = $realtime;
        break;
      end
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no acknowledge for %s of %04h", write ? "write" : "read", address));
        reg_req <= 0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req <= 0;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        done = 1;
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("acknowledge of %04h never fell", address));
        return;
      end
    end
    done = 1;
  endtask

  // HANDSHAKE CHECKS
  always @(posedge reg_clk) begin
    cycle <= cycle + 1;
    if (!reg_rst_n) begin
      reg_req <= 0;
      reset_low <= reset_low + 1;
      reset_seen <= 1;
      if (reset_low + 1 >= GRACE && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b in reset", reg_ack));
      end
    end else begin
      reset_low <= 0;
      if (reset_seen && $isunknown(reg_ack)) begin
        fail("reg_ack unknown after reset");
      end
      if (reset_seen && reset_low == 0) begin
        if (reg_ack === 1'b1 && prev_ack !== 1'b1) begin
          acks++;
          if (prev_req !== 1'b1) begin
            fail("reg_ack rose without a request");
          end else if (prev_we === 1'b1 && reg_rdata !== 32'h0) begin
            fail($sformatf("reg_rdata %08h on a write acknowledge, expected 0", reg_rdata));
          end else if (prev_we === 1'b0 && $isunknown(reg_rdata)) begin
            fail("reg_rdata unknown on a read acknowledge");
          end
        end
        if (reg_ack === 1'b0 && prev_ack === 1'b1 && prev_req === 1'b1) begin
          fail("reg_ack fell while the request was still up");
        end
        if (reg_ack === 1'b1 && prev_ack === 1'b1 && prev_req === 1'b1 && prev_we === 1'b0 && reg_rdata !== prev_rdata) begin
          fail("reg_rdata changed while reg_ack was high");
        end
      end
    end
    prev_req <= reg_req;
    prev_ack <= reg_ack;
    prev_we <= reg_we;
    prev_rdata <= reg_rdata;
  end

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

endmodule
