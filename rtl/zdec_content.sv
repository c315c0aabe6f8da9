// Content store with its match crossbar.
module zdec_content
  import zdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [ENGINES-1:0]        mrd_req,
  input  logic [ENGINES-1:0][2:0]   mrd_dict,
  input  logic [ENGINES-1:0][7:0]   mrd_row,
  output logic [ENGINES-1:0]        mrd_valid,
  output logic [ENGINES-1:0][255:0] mrd_data,

  input  logic [DICTS-1:0]          write_next,
  input  logic [DICTS-1:0]          write,
  input  logic [7:0]                write_row,
  input  logic [255:0]              write_data
);

  // REQUEST QUEUES
  // Each engine's oldest request waits in a head register that holds its bank
  // as a one-hot vector, so that arbitration starts from a register. A request
  // that finds the queue and the head empty goes straight to the head.
  logic [ENGINES-1:0]            queue_valid;
  logic [ENGINES-1:0][10:0]      queue_entry;
  logic [ENGINES-1:0]            head_valid;
  logic [ENGINES-1:0][DICTS-1:0] head_bank;
  logic [ENGINES-1:0][7:0]       head_row;
  logic [ENGINES-1:0]            head_load;
  logic [ENGINES-1:0]            granted;
  logic [DICTS-1:0][ENGINES-1:0] bank_request;
  logic [DICTS-1:0][ENGINES-1:0] bank_grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    logic [2:0] next_dict;
    logic [7:0] next_row;

    zdec_fifo #(.WIDTH(11), .DEPTH(MRD_CREDITS)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (mrd_req[e] && (queue_valid[e] || !head_load[e])),
      .in_ready  (),
      .in_data   ({mrd_dict[e], mrd_row[e]}),
      .out_valid (queue_valid[e]),
      .out_ready (head_load[e] && queue_valid[e]),
      .out_data  (queue_entry[e]),
      .level     ()
    );

    assign head_load[e] = !head_valid[e] || granted[e];
    assign next_dict    = queue_valid[e] ? queue_entry[e][10:8] : mrd_dict[e];
    assign next_row     = queue_valid[e] ? queue_entry[e][7:0] : mrd_row[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[e] <= 1'b0;
      end else if (head_load[e]) begin
        head_valid[e] <= queue_valid[e] || mrd_req[e];
      end
    end

    always_ff @(posedge clk) begin
      if (head_load[e]) begin
        head_bank[e] <= DICTS'(1) << next_dict;
        head_row[e]  <= next_row;
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < DICTS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        bank_request[b][e] = head_valid[e] && head_bank[e][b];
        granted[e]         = granted[e] || bank_grant[b][e];
      end
    end
  end

  // BANKS
  logic [DICTS-1:0][ENGINES-1:0] bank_for;
  logic [DICTS-1:0][255:0]  bank_data;

  for (genvar b = 0; b < DICTS; b++) begin : g_bank
    zdec_content_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .request     (bank_request[b]),
      .request_row (head_row),
      .grant       (bank_grant[b]),
      .write_next  (write_next[b]),
      .write       (write[b]),
      .write_row   (write_row),
      .write_data  (write_data),
      .pending_for (bank_for[b]),
      .sram_rdata  (bank_data[b])
    );
  end

  // RETURN REGISTERS
  // Every bank has the same latency and an engine gets at most one grant a
  // cycle, so responses return in request order and never two at once.
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    zdec_top_return #(.ENGINE(e)) u_return (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .bank_for  (bank_for),
      .bank_data (bank_data),
      .ret_valid (mrd_valid[e]),
      .ret_data  (mrd_data[e])
    );
  end

endmodule
