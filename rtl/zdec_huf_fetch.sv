// Backward ring-row fetch of one Huffman stream into a short row queue.
module zdec_huf_fetch #(
  parameter int ROWS = 2                      // queued rows; one-stream decode needs two
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [12:0]  src_start,
  input  logic [13:0]  src_size,
  input  logic         flush,           // drop every row still to come
  output logic [3:0]   last_lo,         // byte of the end mark within its row

  output logic         ring_req,
  output logic [8:0]   ring_row,
  input  logic         ring_gnt,
  input  logic         ring_rvalid,
  input  logic [127:0] ring_rdata,

  output logic         row_valid,
  input  logic         row_pop,
  output logic [127:0] row_data,
  output logic         drained          // no row is queued, in flight or still to request
);

  logic        preparing;
  logic        requesting;
  logic        dropping;
  logic        final_granted;
  logic [8:0]  first_row;
  logic [3:0]  first_lo;
  logic [13:0] size_reg;
  logic [1:0]  outstanding;
  logic [$clog2(ROWS+1)-1:0] level;
  logic        final_arrival;
  logic [127:0] masked;
  logic        queue_ready;
  logic [12:0] last_pos;

  // CREDITS
  // The request is a register, so the credit counts the rows that move in this cycle.
  logic       credit;
  logic [$clog2(ROWS+1)-1:0] level_next;
  logic [1:0] outstanding_next;

  assign level_next       = level + ring_rvalid - (row_valid && (row_pop || dropping));
  assign outstanding_next = outstanding + {1'b0, ring_req && ring_gnt} - {1'b0, ring_rvalid};
  assign ring_req         = requesting && credit;

  // PREPARE
  assign last_pos = {first_row, first_lo} + size_reg[12:0] - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preparing     <= 1'b0;
      requesting    <= 1'b0;
      dropping      <= 1'b0;
      final_granted <= 1'b0;
      outstanding   <= '0;
      credit        <= 1'b0;
    end else begin
      if (start) begin
        preparing     <= 1'b1;
        dropping      <= 1'b0;
        final_granted <= 1'b0;
      end else if (preparing) begin
        preparing  <= 1'b0;
        requesting <= (size_reg != '0);
      end else if (flush) begin
        requesting <= 1'b0;
        dropping   <= 1'b1;
      end else if (ring_req && ring_gnt) begin
        if (ring_row == first_row) begin
          requesting    <= 1'b0;
          final_granted <= 1'b1;
        end
      end
      outstanding <= outstanding_next;
      credit      <= (3'(level_next) + 3'(outstanding_next) < 3'(ROWS)) && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_row <= src_start[12:4];
      first_lo  <= src_start[3:0];
      size_reg  <= src_size;
    end
    if (preparing) begin
      ring_row <= last_pos[12:4];
      last_lo  <= last_pos[3:0];
    end else if (ring_req && ring_gnt) begin
      ring_row <= ring_row - 9'd1;
    end
  end

  // STREAM START MASK
  // Bytes below the stream's first byte belong to the previous stream and read as zero.
  assign final_arrival = final_granted && (outstanding == 2'd1);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      masked[8*b +: 8] = (final_arrival && (4'(b) < first_lo)) ? 8'h00 : ring_rdata[8*b +: 8];
    end
  end

  // ROW QUEUE
  if (ROWS == 1) begin : g_single
    logic [127:0] held;
    logic         full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
      end else if (ring_rvalid) begin
        full <= 1'b1;
      end else if (row_pop || dropping) begin
        full <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ring_rvalid) begin
        held <= masked;
      end
    end

    assign queue_ready = !full || row_pop || dropping;
    assign row_valid   = full;
    assign row_data    = held;
    assign level       = full;
  end else begin : g_queue
    zdec_fifo #(
      .WIDTH (128),
      .DEPTH (ROWS)
    ) u_rows (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (ring_rvalid),
      .in_ready  (queue_ready),
      .in_data   (masked),
      .out_valid (row_valid),
      .out_ready (row_pop || dropping),
      .out_data  (row_data),
      .level     (level)
    );
  end

  // Credits leave room for every row in flight.
  assert property (@(posedge clk) disable iff (!rst_n) ring_rvalid |-> queue_ready);

  assign drained = !requesting && !preparing && (outstanding == '0) && !row_valid;

endmodule
