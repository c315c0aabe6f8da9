// One content-store bank with its row-read arbiter.
module zdec_content_bank
  import zdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [ENGINES-1:0]      request,
  input  logic [ENGINES-1:0][7:0] request_row,
  output logic [ENGINES-1:0]      grant,

  input  logic                    write_next,      // loader writes in the next cycle
  input  logic                    write,
  input  logic [7:0]              write_row,
  input  logic [255:0]            write_data,

  output logic [ENGINES-1:0]      pending_for,   // sram_rdata holds a row for this engine
  output logic [255:0]            sram_rdata
);

  logic         bank_clk;
  logic         bank_enable;
  logic [1:0]   last_grant;
  logic         read;
  logic [7:0]   read_row;
  logic [ENGINES-1:0] read_for;

  // CLOCK GATE
  assign bank_enable = !rst_n || (request != '0) || read || (pending_for != '0);

  zdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ARBITER
  // No grant is given while the loader is about to take the port.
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
    if (grant_found && !write_next) begin
      grant[grant_engine] = 1'b1;
    end
  end

  // ADDRESS REGISTERS
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      last_grant    <= 2'(ENGINES - 1);
      read          <= 1'b0;
      read_for      <= '0;
      pending_for   <= '0;
    end else begin
      read          <= grant_found && !write_next;
      read_for      <= grant;
      pending_for   <= read_for;
      if (grant_found && !write_next) begin
        last_grant <= grant_engine;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    read_row <= request_row[grant_engine];
  end

  // SRAM
  zdec_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (read || write),
    .we    (write),
    .addr  (write ? write_row : read_row),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

endmodule
