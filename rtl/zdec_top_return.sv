// Return register that takes the row a bank has read for one engine.
module zdec_top_return
  import zdec_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [DICTS-1:0][ENGINES-1:0] bank_for,
  input  logic [DICTS-1:0][255:0] bank_data,

  output logic                    ret_valid,
  output logic [255:0]            ret_data
);

  // SELECT
  // At most one bank reads for an engine in a cycle, so the select is one-hot.
  logic [DICTS-1:0] select;
  logic             hit;
  logic [255:0]     row;

  always_comb begin
    row = '0;
    for (int b = 0; b < DICTS; b++) begin
      select[b] = bank_for[b][ENGINE];
      row       = row | (bank_data[b] & {256{select[b]}});
    end
  end

  assign hit = (select != '0);

  // REGISTERS
  logic data_clk;

  zdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= hit;
    end
  end

  always_ff @(posedge data_clk) begin
    ret_data <= row;
  end

endmodule
