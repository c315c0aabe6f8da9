// Register port on the reg_clk side.
module zdec_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,                 // synchronized

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,                  // clk domain
  input  logic [31:0] core_rdata                 // clk domain, stable while core_ack is high
);

  logic ack_sync;

  zdec_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk      (reg_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  // A new request waits until the clk side has dropped its acknowledge,
  // which also covers a reg_clk reset in the middle of a transfer. Once
  // raised, reg_ack holds until the host drops reg_req.
  logic start;

  assign start = reg_req && !request && !reg_ack && !ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= reg_req && (request || start);
      reg_ack <= reg_req && (reg_ack || (request && ack_sync));
      if (reg_req && request && ack_sync && !reg_ack) begin
        reg_rdata <= core_rdata;
      end else if (!reg_req) begin
        reg_rdata <= '0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
