// Huffman stream decoder: backward bit window, table address loop and literal rows.
module zdec_huf_decoder
#(
  parameter int COPIES = 1                    // 4: one-stream decode over all table copies
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic                     dual_mode,
  input  logic [12:0]              src_start,
  input  logic [13:0]              src_size,
  input  logic [9:0]               dst_row,      // literal-buffer position [13:4]
  input  logic [13:0]              dst_count,
  input  logic [3:0]               len_a,
  input  logic [3:0]               len_b,
  input  logic [3:0]               len_c,
  output logic                     busy,
  output logic                     error,

  output logic                     ring_req,
  output logic [8:0]               ring_row,
  input  logic                     ring_gnt,
  input  logic                     ring_rvalid,
  input  logic [127:0]             ring_rdata,

  output logic [COPIES-1:0]        table_ce,
  output logic [COPIES-1:0][7:0]   table_row,
  input  logic [COPIES-1:0][127:0] table_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [137:0]             out_data
);

  localparam bit DUAL  = (COPIES > 1);
  localparam int YBITS = DUAL ? 44 : 22;      // registered window below the read point
  localparam int ZBITS = DUAL ? 66 : 33;      // stream bits below the read point
  localparam int RBITS = DUAL ? 88 : 44;      // rotated slot bits kept for the next cycle

  typedef enum logic [2:0] {
    IDLE,
    PREP,
    HEAD,
    RUN,
    FINISH
  } state_t;

  state_t                       state;
  logic                         dual;
  logic [COPIES-1:0][3:0]       offset;       // copy read offsets, offset[0] = 0
  logic [COPIES-1:0]            use_copy;
  logic [COPIES-1:0][COPIES-1:0][4:0] view_shift;
  logic signed [17:0]           bits_left;    // stream bits still to decode
  logic [13:0]                  remaining;
  logic [13:0]                  size_reg;
  logic [1:0][127:0]            slot;
  logic [1:0]                   loaded;
  logic [7:0]                   point;        // next bit to read within the two slots
  logic [YBITS-1:0]             window;
  logic                         window_valid;
  logic                         addr_valid;
  logic [COPIES-1:0][7:0]       entry_hot;    // entry of the row being read
  logic [127:0]                 row_bytes;
  logic [3:0]                   row_fill;
  logic [9:0]                   out_row;

  // FETCH
  logic         fetch_start;
  logic         fetch_flush;
  logic [3:0]   last_lo;
  logic         row_valid;
  logic         row_pop;
  logic [127:0] row_data;
  logic         fetch_drained;

  assign fetch_start = start && (state == IDLE);
  assign fetch_flush = (state == FINISH);

  zdec_huf_fetch #(
    .ROWS (DUAL ? 2 : 1)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (fetch_start),
    .src_start   (src_start),
    .src_size    (src_size),
    .flush       (fetch_flush),
    .last_lo     (last_lo),
    .ring_req    (ring_req),
    .ring_row    (ring_row),
    .ring_gnt    (ring_gnt),
    .ring_rvalid (ring_rvalid),
    .ring_rdata  (ring_rdata),
    .row_valid   (row_valid),
    .row_pop     (row_pop),
    .row_data    (row_data),
    .drained     (fetch_drained)
  );

  // END MARK
  logic [7:0] end_byte;
  logic [2:0] end_bit;
  logic [7:0] head_point;

  assign end_byte = row_data[8*last_lo +: 8];

  always_comb begin
    end_bit = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (end_byte[b]) begin
        end_bit = 3'(b);
      end
    end
  end

  assign head_point = {1'b1, last_lo, end_bit} - 8'd1;

  // WINDOW
  // The two slots form a ring of 256 bits read downward. Each cycle the slots are rotated so
  // that the read point is at the top and the result is registered (reserve). The next cycle
  // shifts the reserve by the last code lengths, which gives the stream bits below the new
  // read point without a rotation on the symbol loop.
  logic [255:0]              rotate [9];
  logic [7:0]                rotate_amount;
  logic [RBITS-1:0]          reserve;
  logic [4:0]                reserve_shift;
  logic signed [8:0]         reserve_available;  // valid bits of the reserve after its shift, less one
  logic [ZBITS-1:0]          stream_bits;
  logic                      cur;
  logic [7:0]                available;          // valid slot bits at and below the read point, less one
  logic                      load_slot;
  logic                      load_now;

  // Refill the slot below the read point, or the current one after the first row.
  assign load_slot = loaded[point[7]] ? !point[7] : point[7];
  assign load_now  = (state == RUN) && !loaded[load_slot] && (row_valid || fetch_drained);
  assign row_pop   = ((state == HEAD) && row_valid) || (load_now && row_valid);

  assign rotate_amount = ~point;
  assign rotate[0]     = {slot[1], slot[0]};

  for (genvar k = 0; k < 8; k++) begin : g_rotate
    localparam int AMOUNT = 128 >> k;
    assign rotate[k+1] = rotate_amount[7-k] ? {rotate[k][255-AMOUNT:0], rotate[k][255:256-AMOUNT]} : rotate[k];
  end

  assign cur         = point[7];
  assign available   = loaded[cur] ? {loaded[!cur], point[6:0]} : 8'd0;
  assign stream_bits = ZBITS'(reserve >> (RBITS - ZBITS - int'(reserve_shift)));

  // VIEWS
  // view[c][i] holds the 22 bits that copy i reads if case c is taken, before the code length shift.
  logic [COPIES-1:0][COPIES-1:0][21:0] view;

  // Case c read by copy i sits as deep as case i read by copy c, so each pair is built once.
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int i = c; i < COPIES; i++) begin
        view[c][i] = 22'(window >> (YBITS - 22 - int'(view_shift[c][i])));
      end
    end
    for (int c = 1; c < COPIES; c++) begin
      for (int i = 0; i < c; i++) begin
        view[c][i] = view[i][c];
      end
    end
  end

  // Stream bits below each case's first code, before the code length shift.
  logic [COPIES-1:0][YBITS+10:0] case_bits;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      case_bits[c] = (YBITS+11)'(stream_bits >> (ZBITS - YBITS - 11 - int'(offset[c])));
    end
  end

  // TABLE ENTRIES
  // Every entry of the row is decoded before the entry select, so that the select is the
  // last step before the length is known.
  logic [COPIES-1:0][11:0] length_raw;
  logic [COPIES-1:0][7:0]  symbol;
  logic [COPIES-1:0]       length_zero_raw;
  logic [COPIES-1:0]       match_raw;        // first code length equals offset j
  logic [COPIES-1:0][4:0]  length_sum;       // offset plus code length of each copy
  logic                    out_space;
  logic                    go;

  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      length_raw[i]      = '0;
      symbol[i]          = '0;
      length_zero_raw[i] = 1'b0;
      length_sum[i]      = '0;
      for (int e = 0; e < 8; e++) begin
        if (entry_hot[i][e]) begin
          symbol[i]     = symbol[i] | table_data[i][16*e+4 +: 8];
          length_sum[i] = length_sum[i] | ({1'b0, offset[i]} + {1'b0, table_data[i][16*e +: 4]});
          for (int l = 0; l < 12; l++) begin
            length_raw[i][l] = length_raw[i][l] | (table_data[i][16*e +: 4] == 4'(l));
          end
          length_zero_raw[i] = length_zero_raw[i] | (table_data[i][16*e +: 4] == 4'd0);
        end
      end
    end
    match_raw = '0;
    for (int e = 0; e < 8; e++) begin
      for (int j = 1; j < COPIES; j++) begin
        match_raw[j] = match_raw[j] | (entry_hot[0][e] && (table_data[0][16*e +: 4] == offset[j]));
      end
    end
  end

  // A row can only complete from a fill of 14 or more, so only then must the queue have room.
  assign go = (state == RUN) && addr_valid && window_valid && (remaining != '0)
              && (out_space || (row_fill < 4'd14));

  // CASE SELECT
  // Case 0 takes one symbol from copy 0. Case j takes a second symbol from copy j when the
  // first code is exactly as long as copy j's offset.
  logic [COPIES-1:0]       match;
  logic [COPIES-1:0]       take;
  logic [COPIES-1:0][11:0] length_hot;
  logic                    second;
  logic [4:0]              shift;
  logic [7:0]              second_symbol;
  logic                    length_zero;

  always_comb begin
    match = '0;
    for (int j = 1; j < COPIES; j++) begin
      match[j] = go && use_copy[j] && (remaining[13:1] != '0) && match_raw[j];
    end
    take = '0;
    take[0] = (match == '0);
    for (int j = 1; j < COPIES; j++) begin
      take[j] = match[j];
      for (int h = 1; h < j; h++) begin
        if (match[h]) begin
          take[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    length_hot    = length_raw;
    length_hot[0] = go ? length_raw[0] : 12'd1;
  end

  always_comb begin
    second        = !take[0];
    shift         = go ? length_sum[0] : 5'd0;
    second_symbol = '0;
    length_zero   = go && length_zero_raw[0];
    for (int j = 1; j < COPIES; j++) begin
      if (take[j]) begin
        shift         = length_sum[j];
        second_symbol = symbol[j];
        length_zero   = length_zero || length_zero_raw[j];
      end
    end
  end

  // NEXT ADDRESSES
  logic [7:0] next_point;

  assign next_point = point - {3'b000, shift};

  logic [COPIES-1:0][10:0] next_addr;

  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      next_addr[i] = '0;
      for (int c = 0; c < COPIES; c++) begin
        for (int l = 0; l < 12; l++) begin
          if (take[c] && length_hot[c][l]) begin
            next_addr[i] = next_addr[i] | view[c][i][21-l -: 11];
          end
        end
      end
    end
  end

  // NEXT WINDOW
  logic [YBITS-1:0] next_window;
  logic signed [8:0] window_margin;

  always_comb begin
    next_window = '0;
    for (int c = 0; c < COPIES; c++) begin
      for (int l = 0; l < 12; l++) begin
        if (take[c] && length_hot[c][l]) begin
          next_window = next_window | case_bits[c][YBITS+10-l -: YBITS];
        end
      end
    end
  end

  assign window_margin = reserve_available - 9'(shift);

  for (genvar i = 0; i < COPIES; i++) begin : g_table
    assign table_ce[i]  = (state == RUN) && ((i == 0) || dual);
    assign table_row[i] = next_addr[i][10:3];
  end

  // LITERAL ROW
  logic [127:0] push_bytes;
  logic [127:0] next_bytes;
  logic [4:0]   second_index;
  logic         row_full;
  logic         push;
  logic         flush_row;

  assign second_index = {1'b0, row_fill} + 5'd1;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      push_bytes[8*b +: 8] = row_bytes[8*b +: 8];
      if (go && (row_fill == 4'(b))) begin
        push_bytes[8*b +: 8] = symbol[0];
      end
      if (go && second && (second_index == 5'(b))) begin
        push_bytes[8*b +: 8] = second_symbol;
      end
    end
    next_bytes = push_bytes;
    if (go && second && (row_fill == 4'd15)) begin
      next_bytes[7:0] = second_symbol;
    end
  end

  assign row_full  = go && ((row_fill == 4'd15) || (second && (row_fill == 4'd14)));
  assign flush_row = (state == FINISH) && (row_fill != '0) && out_space;
  assign push      = row_full || flush_row;

  // One row waits here for the writer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (push) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_data <= {out_row, push_bytes};
    end
  end

  assign out_space = !out_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      error      <= 1'b0;
      loaded     <= '0;
      addr_valid <= 1'b0;
      window_valid <= 1'b0;
      row_fill   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREP;
            error <= 1'b0;
          end
        end

        PREP: begin
          if (size_reg == '0) begin
            state <= FINISH;
            error <= 1'b1;
          end else begin
            state <= HEAD;
          end
        end

        HEAD: begin
          if (row_valid) begin
            if (end_byte == '0) begin
              state <= FINISH;
              error <= 1'b1;
            end else begin
              state  <= RUN;
              loaded <= {head_point[7], 1'b0};
            end
          end
        end

        RUN: begin
          addr_valid   <= window_valid;
          window_valid <= (window_margin >= 9'(YBITS - 1));
          if (load_now) begin
            loaded[load_slot] <= 1'b1;
          end
          if (go && (point[7] != next_point[7])) begin
            loaded[point[7]] <= 1'b0;
          end
          if (go && length_zero) begin
            error <= 1'b1;
          end
          if (remaining == '0) begin
            state        <= FINISH;
            addr_valid   <= 1'b0;
            window_valid <= 1'b0;
            if (bits_left != '0) begin
              error <= 1'b1;
            end
          end
        end

        FINISH: begin
          if ((row_fill == '0) && fetch_drained && !out_valid) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (go) begin
        row_fill <= row_fill + (second ? 4'd2 : 4'd1);
      end else if (flush_row) begin
        row_fill <= '0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      dual       <= DUAL && dual_mode;
      size_reg   <= src_size;
      remaining  <= dst_count;
      out_row    <= dst_row;
      offset[0]  <= '0;
      if (DUAL) begin
        offset[1] <= dual_mode ? len_a : '0;
        offset[2] <= dual_mode ? len_b : '0;
        offset[3] <= dual_mode ? len_c : '0;
      end
    end

    if (state == PREP) begin
      bits_left <= {1'b0, size_reg - 14'd1, 3'b000};
      for (int c = 0; c < COPIES; c++) begin
        use_copy[c] <= (offset[c] != '0);
        for (int i = c; i < COPIES; i++) begin
          view_shift[c][i] <= {1'b0, offset[c]} + {1'b0, offset[i]};
        end
      end
    end

    if ((state == HEAD) && row_valid) begin
      slot[1]        <= row_data;
      point          <= head_point;
      bits_left[2:0] <= end_bit;
    end

    if (load_now) begin
      slot[load_slot] <= row_valid ? row_data : '0;
    end

    if (state == RUN) begin
      window            <= next_window;
      reserve           <= rotate[8][255 -: RBITS];
      reserve_shift     <= shift;
      reserve_available <= {1'b0, available} - {4'b0000, shift};
    end else begin
      reserve_shift     <= '0;
      reserve_available <= -9'sd1;
    end

    if (go) begin
      point     <= next_point;
      bits_left <= bits_left - 18'(shift);
      remaining <= remaining - (second ? 14'd2 : 14'd1);
    end

    for (int i = 0; i < COPIES; i++) begin
      entry_hot[i] <= 8'b0000_0001 << next_addr[i][2:0];
    end

    if (go || flush_row) begin
      row_bytes <= next_bytes;
    end

    if (push) begin
      out_row <= out_row + 10'd1;
    end
  end

  assign busy = (state != IDLE);

endmodule
