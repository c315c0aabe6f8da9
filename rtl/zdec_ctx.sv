// Context cache with its fill crossbar.
module zdec_ctx
  import zdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [ENGINES-1:0]        fill_req,
  input  logic [ENGINES-1:0][2:0]   fill_dict,
  output logic [ENGINES-1:0]        fill_valid,
  output logic [ENGINES-1:0][255:0] fill_data,

  input  logic [DICTS-1:0]          write,
  input  logic [7:0]                write_row,
  input  logic [255:0]              write_data
);

  // PENDING REQUESTS
  logic [ENGINES-1:0]            pending;
  logic [ENGINES-1:0][2:0]       pending_dict;
  logic [DICTS-1:0][ENGINES-1:0] bank_request;
  logic [DICTS-1:0][ENGINES-1:0] bank_grant;
  logic [ENGINES-1:0]            granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < DICTS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        bank_request[b][e] = pending[e] && (pending_dict[e] == 3'(b));
        granted[e]         = granted[e] || bank_grant[b][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~granted) | fill_req;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (fill_req[e]) begin
        pending_dict[e] <= fill_dict[e];
      end
    end
  end

  // BANKS
  logic [DICTS-1:0][ENGINES-1:0] bank_for;
  logic [DICTS-1:0][255:0]  bank_data;

  for (genvar b = 0; b < DICTS; b++) begin : g_bank
    zdec_ctx_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .request    (bank_request[b]),
      .grant      (bank_grant[b]),
      .write      (write[b]),
      .write_row  (write_row),
      .write_data (write_data),
      .read_for   (bank_for[b]),
      .sram_rdata (bank_data[b])
    );
  end

  // RETURN REGISTERS
  // An engine runs one fill at a time, so at most one bank returns to it.
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    zdec_top_return #(.ENGINE(e)) u_return (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .bank_for  (bank_for),
      .bank_data (bank_data),
      .ret_valid (fill_valid[e]),
      .ret_data  (fill_data[e])
    );
  end

endmodule
