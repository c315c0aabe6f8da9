// One context-cache bank with its fill stream.
module zdec_ctx_bank
  import zdec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [ENGINES-1:0] request,
  output logic [ENGINES-1:0] grant,

  input  logic               write,
  input  logic [7:0]         write_row,
  input  logic [255:0]       write_data,

  output logic [ENGINES-1:0] read_for,         // sram_rdata holds a row for this engine
  output logic [255:0]       sram_rdata
);

  logic       bank_clk;
  logic       bank_enable;
  logic       active;
  logic [1:0] owner;
  logic [7:0] row;
  logic [1:0] last_grant;
  logic       read;

  // CLOCK GATE
  assign bank_enable = !rst_n || (request != '0) || active || (read_for != '0);

  zdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ARBITER
  logic       grant_found;
  logic [1:0] grant_engine;

  always_comb begin
    grant_found  = 1'b0;
    grant_engine = '0;
    for (int k = 1; k <= ENGINES; k++) begin
      logic [1:0] candidate;
      candidate = last_grant + k[1:0];
      if (!grant_found && request[candidate]) begin
        grant_found  = 1'b1;
        grant_engine = candidate;
      end
    end
    grant = '0;
    if (!active && grant_found) begin
      grant[grant_engine] = 1'b1;
    end
  end

  // STREAM
  // A loader write takes the port for one cycle and the stream resumes on
  // the same row, which the engine sees as a gap.
  assign read = active && !write;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      owner        <= '0;
      row          <= '0;
      last_grant   <= 2'(ENGINES - 1);
      read_for     <= '0;
    end else begin
      if (!active && grant_found) begin
        active     <= 1'b1;
        owner      <= grant_engine;
        row        <= '0;
        last_grant <= grant_engine;
      end else if (read) begin
        row <= row + 8'd1;
        if (row == 8'd255) begin
          active <= 1'b0;
        end
      end
      read_for <= '0;
      if (read) begin
        read_for[owner] <= 1'b1;
      end
    end
  end

  // SRAM
  zdec_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (read || write),
    .we    (write),
    .addr  (write ? write_row : row),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

endmodule
