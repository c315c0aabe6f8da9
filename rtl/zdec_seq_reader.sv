// Backward bit reader of the sequence bitstream, refilled by 16-byte ring rows.
module zdec_seq_reader
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         flush,
  input  pos_t         stream_start,
  input  logic [13:0]  stream_size,
  output logic         ring_req,
  output logic [8:0]   ring_row,
  input  logic         ring_gnt,
  input  logic         ring_rvalid,
  input  logic [127:0] ring_rdata,
  input  logic         consume,
  input  logic [6:0]   consume_bits,
  output logic [95:0]  window_top,
  output logic [8:0]   fill,
  output logic [16:0]  remaining,
  output logic         ready,
  output logic         mark_error,
  output logic         idle
);

  // Rows go into four 128-bit slots in the order they are read, so the stream is a circle of 512
  // bits in reading order and a read pointer walks it. A slot is refilled once its row is used up,
  // that is with fewer than 384 bits left. Three rows ahead cover the ring's grant delay while the
  // literal readers of the next record share the ring.

  typedef enum logic [2:0] {
    R_IDLE,
    R_COUNT,
    R_FIRST,
    R_WAIT,
    R_MARK,
    R_SKIP,
    R_RUN
  } reader_state_t;

  reader_state_t state;
  logic [511:0]  rows;                   // slot 0 at [511:384], slot 3 at [127:0]
  logic [1:0]    slot;                   // slot of the next row
  logic [8:0]    pointer;                // next bit in reading order
  logic [9:0]    next_row;               // ring position [13:4] of the next row to fetch
  logic [9:0]    rows_left;
  logic          request;
  logic          in_flight;
  logic          written;                // a row was written in the last cycle
  logic [3:0]    last_byte;
  logic          request_next;
  pos_t          last_pos;               // place of the stream's last byte
  logic [7:0]    mark_byte;
  logic [3:0]    mark_bits;              // padding zeros plus the mark bit
  logic [511:0]  order;                  // stream bits in reading order, next bit at [0]
  logic          step256 [351];
  logic          step128 [223];
  logic          step64  [159];
  logic          step32  [127];
  logic          step16  [111];
  logic          step8   [103];
  logic          step4   [99];
  logic          step2   [97];
  logic          step1   [96];

  // REQUEST CONTROL
  assign request_next = (state != R_IDLE) && (state != R_COUNT) && !flush && !request && !in_flight && !written
                        && (rows_left != 10'd0) && (fill < 9'd384);

  assign ring_req = request;
  assign ring_row = next_row[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request   <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (request_next) begin
        request <= 1'b1;
      end else if (ring_gnt) begin
        request <= 1'b0;
      end
      if (ring_gnt && request) begin
        in_flight <= 1'b1;
      end else if (ring_rvalid) begin
        in_flight <= 1'b0;
      end
    end
  end

  // ROW ADDRESSES
  // The row count is taken in the cycle after start, from the registered end place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pos  <= '0;
      next_row  <= '0;
      rows_left <= '0;
      last_byte <= '0;
    end else if (start) begin
      last_pos <= stream_start + stream_size - 14'd1;
    end else if (state == R_COUNT) begin
      next_row  <= last_pos[13:4];
      rows_left <= last_pos[13:4] - stream_start[13:4] + 10'd1;
      last_byte <= last_pos[3:0];
    end else if (ring_gnt && request) begin
      next_row  <= next_row - 10'd1;
      rows_left <= rows_left - 10'd1;
    end
  end

  // ROWS
  always_ff @(posedge clk) begin
    if (ring_rvalid && in_flight && !flush) begin
      case (slot)
        2'd0:    rows[511:384] <= ring_rdata;
        2'd1:    rows[383:256] <= ring_rdata;
        2'd2:    rows[255:128] <= ring_rdata;
        default: rows[127:0]   <= ring_rdata;
      endcase
    end
  end

  // END MARK
  // The last byte of the stream is row byte last_byte of the first row, in slot 0.
  assign mark_byte = rows[384 + 8 * last_byte +: 8];

  always_comb begin
    mark_bits = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (mark_byte[i]) begin
        mark_bits = 4'(8 - i);
      end
    end
  end

  // POINTER AND LEVELS
  // A written row counts in fill one cycle later, when the window shows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= R_IDLE;
      slot       <= 2'd0;
      written    <= 1'b0;
      pointer    <= '0;
      fill       <= '0;
      remaining  <= '0;
      mark_error <= 1'b0;
    end else if (start) begin
      state      <= R_COUNT;
      slot       <= 2'd0;
      written    <= 1'b0;
      pointer    <= '0;
      fill       <= '0;
      remaining  <= '0;
      mark_error <= 1'b0;
    end else if (flush) begin
      state   <= R_IDLE;
      written <= 1'b0;
    end else begin
      written <= ring_rvalid && in_flight;
      if (ring_rvalid && in_flight) begin
        slot <= slot + 2'd1;
      end
      fill <= fill + (written ? 9'd128 : 9'd0) - (consume ? {2'd0, consume_bits} : 9'd0);
      if (consume) begin
        pointer   <= pointer + {2'b0, consume_bits};
        remaining <= remaining - {10'd0, consume_bits};
      end

      case (state)
        R_COUNT: begin
          state <= R_FIRST;
        end
        R_FIRST: begin
          if (ring_rvalid && in_flight) begin
            state <= R_WAIT;
          end
        end
        R_WAIT: begin
          state <= R_MARK;
        end
        R_MARK: begin
          pointer    <= {1'b0, 4'd15 - last_byte, 3'd0} + {5'd0, mark_bits};
          fill       <= 9'd128 - {2'd0, 4'd15 - last_byte, 3'd0} - {5'd0, mark_bits};
          remaining  <= {stream_size, 3'd0} - {13'd0, mark_bits};
          mark_error <= (mark_byte == 8'd0);
          state      <= R_SKIP;
        end
        R_SKIP: begin
          state <= R_RUN;
        end
        default: begin
        end
      endcase
    end
  end

  // WINDOW
  // The next 96 bits in reading order, registered. The decoder reads them every other cycle,
  // so the window taken after a consumption is in place for its next step. The rotation keeps
  // at each step only the places that the 96 outputs still need.
  always_comb begin
    for (int q = 0; q < 512; q++) begin
      order[q] = rows[511 - q];
    end
    for (int i = 0; i < 351; i++) begin
      step256[i] = pointer[8] ? order[(i + 256) % 512] : order[i];
    end
    for (int i = 0; i < 223; i++) begin
      step128[i] = pointer[7] ? step256[i + 128] : step256[i];
    end
    for (int i = 0; i < 159; i++) begin
      step64[i] = pointer[6] ? step128[i + 64] : step128[i];
    end
    for (int i = 0; i < 127; i++) begin
      step32[i] = pointer[5] ? step64[i + 32] : step64[i];
    end
    for (int i = 0; i < 111; i++) begin
      step16[i] = pointer[4] ? step32[i + 16] : step32[i];
    end
    for (int i = 0; i < 103; i++) begin
      step8[i] = pointer[3] ? step16[i + 8] : step16[i];
    end
    for (int i = 0; i < 99; i++) begin
      step4[i] = pointer[2] ? step8[i + 4] : step8[i];
    end
    for (int i = 0; i < 97; i++) begin
      step2[i] = pointer[1] ? step4[i + 2] : step4[i];
    end
    for (int i = 0; i < 96; i++) begin
      step1[i] = pointer[0] ? step2[i + 1] : step2[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 96; i++) begin
      window_top[95 - i] <= step1[i];
    end
  end

  assign ready = (state == R_RUN);
  assign idle  = !request && !in_flight;

endmodule
