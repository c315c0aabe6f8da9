// Raw and RLE literal rows, realigned from the ring or repeated from one byte.
module zdec_lit_copy (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         raw,              // 1: copy from the ring, 0: repeat rle_byte
  input  logic [7:0]   rle_byte,
  input  logic [12:0]  src_start,
  input  logic [13:0]  count,
  input  logic [9:0]   dst_row,          // literal-buffer position [13:4]
  output logic         busy,

  output logic         ring_req,
  output logic [8:0]   ring_row,
  input  logic         ring_gnt,
  input  logic         ring_rvalid,
  input  logic [127:0] ring_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [137:0] out_data
);

  localparam int DEPTH = 4;

  logic         preparing;
  logic         raw_reg;
  logic [7:0]   byte_reg;
  logic [3:0]   align;
  logic [13:0]  count_reg;
  logic [9:0]   out_left;              // rows still to push
  logic [9:0]   fetch_left;            // ring rows still to request
  logic [9:0]   arrive_left;           // ring rows still to arrive
  logic         first_arrival;
  logic [2:0]   outstanding;
  logic [2:0]   level;
  logic [127:0] previous;
  logic [9:0]   out_row;
  logic [9:0]   span_rows;

  logic         push;
  logic [127:0] push_bytes;
  logic         rle_push;
  logic         arrival_push;
  logic         tail_push;
  logic [127:0] joined;
  logic         queue_ready;

  // SIZES
  assign span_rows = 10'(({1'b0, count_reg} + {11'd0, align} + 15'd15) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preparing   <= 1'b0;
      out_left    <= '0;
      fetch_left  <= '0;
      arrive_left <= '0;
      outstanding <= '0;
    end else begin
      preparing <= start;
      if (preparing) begin
        out_left    <= 10'((count_reg + 14'd15) >> 4);
        fetch_left  <= (raw_reg && (count_reg != '0)) ? span_rows : '0;
        arrive_left <= (raw_reg && (count_reg != '0)) ? span_rows : '0;
      end else begin
        if (push) begin
          out_left <= out_left - 10'd1;
        end
        if (ring_req && ring_gnt) begin
          fetch_left <= fetch_left - 10'd1;
        end
        if (ring_rvalid) begin
          arrive_left <= arrive_left - 10'd1;
        end
      end
      outstanding <= outstanding + {2'b00, ring_req && ring_gnt} - {2'b00, ring_rvalid};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      raw_reg   <= raw;
      byte_reg  <= rle_byte;
      align     <= src_start[3:0];
      count_reg <= count;
      out_row   <= dst_row;
      ring_row  <= src_start[12:4];
    end else if (ring_req && ring_gnt) begin
      ring_row <= ring_row + 9'd1;
    end
    if (preparing) begin
      first_arrival <= 1'b1;
    end else if (ring_rvalid) begin
      first_arrival <= 1'b0;
    end
    if (ring_rvalid) begin
      previous <= ring_rdata;
    end
    if (push) begin
      out_row <= out_row + 10'd1;
    end
  end

  // RING READS
  // Every request holds a queue entry, so an arriving row never waits.
  assign ring_req = (fetch_left != '0) && (level + outstanding < 3'(DEPTH));

  // ROWS
  // Output row n is ring rows n and n+1 shifted down by the alignment; the last one may
  // need only row n and is pushed after the final arrival.
  assign joined       = 128'({ring_rvalid ? ring_rdata : 128'd0, previous} >> {align, 3'b000});
  assign rle_push     = !raw_reg && !preparing && (out_left != '0) && queue_ready;
  assign arrival_push = ring_rvalid && !first_arrival;
  assign tail_push    = raw_reg && !preparing && (arrive_left == '0) && (outstanding == '0)
                        && (out_left != '0) && queue_ready;
  assign push         = rle_push || arrival_push || tail_push;
  assign push_bytes   = raw_reg ? joined : {16{byte_reg}};

  zdec_fifo #(
    .WIDTH (138),
    .DEPTH (DEPTH)
  ) u_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (queue_ready),
    .in_data   ({out_row, push_bytes}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .level     (level)
  );

  assert property (@(posedge clk) disable iff (!rst_n) arrival_push |-> queue_ready);

  assign busy = preparing || (out_left != '0) || (outstanding != '0) || out_valid;

endmodule
