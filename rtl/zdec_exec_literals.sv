// Literal stream: reads the record's literal-buffer segments in order into a byte queue.
module zdec_exec_literals
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         flush,
  input  logic         finish,
  input  pos_t [3:0]   lit_start,
  input  logic [3:0][13:0] lit_seg,
  output logic         lbr_req,
  output logic [8:0]   lbr_row,
  input  logic         lbr_gnt,
  input  logic         lbr_rvalid,
  input  logic [127:0] lbr_rdata,
  input  logic [3:0]   pop_count,
  input  logic [5:0]   peek_base,
  output logic [63:0]  peek,
  output logic [5:0]   head,
  output logic [6:0]   level,
  output pos_t         lit_free_pos,
  output logic         idle
);

  logic        active;
  logic [1:0]  segment;
  pos_t        read_pos;
  logic [13:0] read_left;
  logic [6:0]  reserved;
  logic [4:0]  row_room;
  logic [4:0]  count;
  logic [4:0]  count_q;                  // count of the current read position
  logic        count_ready;
  logic        request;
  logic [8:0]  request_row;
  logic        set_request;
  logic        unused_info_ready;      // the request rule keeps the info FIFO from filling
  logic        info_valid;
  logic [22:0] info_data;                // {end position, first byte, count}
  logic [1:0]  info_level;
  logic [4:0]  got_count;
  logic [3:0]  got_first;
  pos_t        got_end;
  logic        pushed;
  logic [4:0]  pushed_count;
  pos_t        record_end;
  pos_t        record_end_q;

  // REQUESTS
  assign row_room    = 5'd16 - {1'b0, read_pos[3:0]};
  assign count       = ((read_left[13:5] == 9'd0) && (read_left[4:0] < row_room)) ? read_left[4:0] : row_room;
  // The row count is registered before the request, so a request leaves at most every other
  // cycle, which passes 16 bytes in two cycles.
  assign set_request = active && count_ready && !flush && !request && (read_left != 14'd0)
                       && (info_level < 2'd2)
                       && ({1'b0, level} + {1'b0, reserved} + {3'd0, count_q} <= 8'd64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      request   <= 1'b0;
      reserved    <= '0;
      count_ready <= 1'b0;
    end else begin
      count_ready <= active && !start && !set_request && (read_left != 14'd0);
      if (start) begin
        active    <= 1'b1;
        segment   <= 2'd0;
        read_pos  <= lit_start[0];
        read_left <= lit_seg[0];
      end else if (flush) begin
        active <= 1'b0;
      end else if (set_request) begin
        read_pos    <= read_pos + 14'(count_q);
        read_left   <= read_left - 14'(count_q);
      end else if (active && (read_left == 14'd0)) begin
        if (segment == 2'd3) begin
          active <= 1'b0;
        end else begin
          segment   <= segment + 2'd1;
          read_pos  <= lit_start[segment + 2'd1];
          read_left <= lit_seg[segment + 2'd1];
        end
      end

      if (set_request) begin
        request     <= 1'b1;
        request_row <= read_pos[12:4];
      end else if (lbr_gnt) begin
        request <= 1'b0;
      end
      reserved <= reserved + (set_request ? 7'(count_q) : 7'd0) - (pushed ? 7'(pushed_count) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    count_q <= count;
  end

  assign lbr_req = request;
  assign lbr_row = request_row;

  zdec_fifo #(
    .WIDTH (23),
    .DEPTH (2)
  ) u_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (set_request),
    .in_ready  (unused_info_ready),
    .in_data   ({read_pos + 14'(count_q), read_pos[3:0], count_q}),
    .out_valid (info_valid),
    .out_ready (lbr_rvalid),
    .out_data  (info_data),
    .level     (info_level)
  );

  assign got_count = info_data[4:0];
  assign got_first = info_data[8:5];
  assign got_end   = info_data[22:9];

  // QUEUE
  zdec_exec_bytes #(
    .ROW_BYTES (16)
  ) u_bytes (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .push         (lbr_rvalid),
    .push_row     (lbr_rdata),
    .push_first   (got_first),
    .push_count   (got_count),
    .pushed       (pushed),
    .pushed_count (pushed_count),
    .pop_count    (pop_count),
    .peek_base    (peek_base),
    .peek         (peek),
    .head         (head),
    .level        (level)
  );

  // FREE POSITION
  // At the end of a record the whole literal area is released, read or not.
  always_comb begin
    record_end = lit_start[0] + lit_seg[0];
    for (int k = 1; k < 4; k++) begin
      if (lit_seg[k] != 14'd0) begin
        record_end = lit_start[k] + lit_seg[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_end_q <= record_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_free_pos <= '0;
    end else if (finish) begin
      lit_free_pos <= record_end_q;
    end else if (lbr_rvalid) begin
      lit_free_pos <= got_end;
    end
  end

  assign idle = !request && !info_valid && !pushed;

endmodule
