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
  logic [COPIES-1:0]            use_copy;     // offset set and unlike every lower copy's
  logic [COPIES-1:0][2:0]       offset_high;  // offset / 4, one-hot
  logic [COPIES-1:0][3:0]       offset_low;   // offset % 4, one-hot
  logic [COPIES-1:0][COPIES-1:0][4:0] view_shift;
  logic signed [17:0]           bits_left;    // stream bits still to decode, one cycle behind
  logic [13:0]                  remaining;
  logic [13:0]                  size_reg;
  logic [1:0][127:0]            slot;
  logic [1:0]                   loaded;
  logic [7:0]                   point;        // next bit to read within the two slots
  logic [YBITS-1:0]             window;
  logic                         window_valid;
  logic                         addr_valid;
  logic [COPIES-1:0][2:0]       entry_sel;    // entry of the row being read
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

  // CANDIDATES
  // Everything that moves with the consumed length is formed for each case and code length
  // while the tables are read, from registers only. After the table output only selects remain.
  localparam logic signed [8:0] WINDOW_NEED = 9'(YBITS - 1);

  logic [COPIES-1:0][11:0][4:0]              amount;          // bits taken by case c, code length l
  logic [COPIES-1:0][11:0][7:0]              point_cand;
  logic [COPIES-1:0][11:0]                   cross_cand;      // read point enters the other slot
  logic [COPIES-1:0][11:0][8:0]              available_cand;
  logic [COPIES-1:0][11:0]                   valid_cand;
  logic [COPIES-1:0][COPIES-1:0][11:0][10:0] addr_cand;
  logic [COPIES-1:0][11:0][YBITS-1:0]        window_cand;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int l = 0; l < 12; l++) begin
        amount[c][l]         = {1'b0, offset[c]} + 5'(l);
        point_cand[c][l]     = point - {3'b000, amount[c][l]};
        cross_cand[c][l]     = (point_cand[c][l][7] != point[7]);
        available_cand[c][l] = {1'b0, available} - {4'b0000, amount[c][l]};
        valid_cand[c][l]     = ((reserve_available - $signed({4'b0000, amount[c][l]})) >= WINDOW_NEED);
        window_cand[c][l]    = case_bits[c][YBITS+10-l -: YBITS];
        for (int i = 0; i < COPIES; i++) begin
          addr_cand[c][i][l] = view[c][i][21-l -: 11];
        end
      end
    end
  end

  // TABLE ENTRIES
  // The fill writes each code length as two one-hot fields (length / 4 and length % 4) and a
  // flag for a length that the format forbids, so no decode follows the entry select.
  logic [COPIES-1:0][7:0]  entry_hot;
  logic [COPIES-1:0][2:0]  length_high;
  logic [COPIES-1:0][3:0]  length_low;
  logic [COPIES-1:0][11:0] length_raw;       // one-hot code length
  logic [COPIES-1:0][7:0]  symbol;
  logic [COPIES-1:0]       length_bad_raw;   // zero, or longer than the format allows
  logic [COPIES-1:0]       match_raw;        // first code length equals offset j

  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      entry_hot[i] = 8'b0000_0001 << entry_sel[i];
    end
  end

  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      length_low[i]     = '0;
      symbol[i]         = '0;
      length_high[i]    = '0;
      length_bad_raw[i] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (entry_hot[i][e]) begin
          length_low[i]     = length_low[i] | table_data[i][16*e +: 4];
          symbol[i]         = symbol[i] | table_data[i][16*e+4 +: 8];
          length_high[i]    = length_high[i] | table_data[i][16*e+12 +: 3];
          length_bad_raw[i] = length_bad_raw[i] | table_data[i][16*e+15];
        end
      end
      for (int l = 0; l < 12; l++) begin
        length_raw[i][l] = length_high[i][l/4] && length_low[i][l%4];
      end
    end
    match_raw = '0;
    for (int j = 1; j < COPIES; j++) begin
      match_raw[j] = ((length_high[0] & offset_high[j]) != '0) && ((length_low[0] & offset_low[j]) != '0);
    end
  end

  // A row can only complete from a fill of 14 or more, so only then must the queue have room.
  logic out_space;
  logic go;
  logic [COPIES-1:0] second_allowed;

  assign go = (state == RUN) && addr_valid && window_valid && (remaining != '0)
              && (out_space || (row_fill < 4'd14));

  always_comb begin
    second_allowed = '0;
    for (int j = 1; j < COPIES; j++) begin
      second_allowed[j] = go && use_copy[j] && (remaining[13:1] != '0);
    end
  end

  // CASE SELECT
  // Case 0 takes one symbol from copy 0. Case j takes a second symbol from copy j when the
  // first code is exactly as long as copy j's offset. Copies in use have distinct offsets, so
  // at most one case j matches. Without go nothing moves (hold).
  logic [COPIES-1:0] match;
  logic [COPIES-1:0] take;
  logic              hold;
  logic              second;

  always_comb begin
    match   = second_allowed & match_raw;
    take    = match;
    take[0] = go && (match == '0);
  end

  assign hold   = !go;
  assign second = (match != '0);

  // LENGTH PICK
  // First each case picks its candidates by its own code length, then the case is picked.
  logic [COPIES-1:0][4:0]              case_amount;
  logic [COPIES-1:0][7:0]              case_point;
  logic [COPIES-1:0]                   case_cross;
  logic [COPIES-1:0][8:0]              case_available;
  logic [COPIES-1:0]                   case_valid;
  logic [COPIES-1:0][COPIES-1:0][10:0] case_addr;
  logic [COPIES-1:0][YBITS-1:0]        case_window;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      case_amount[c]    = '0;
      case_point[c]     = '0;
      case_cross[c]     = 1'b0;
      case_available[c] = '0;
      case_valid[c]     = 1'b0;
      case_addr[c]      = '0;
      case_window[c]    = '0;
      for (int l = 0; l < 12; l++) begin
        if (length_raw[c][l]) begin
          case_amount[c]    = case_amount[c] | amount[c][l];
          case_point[c]     = case_point[c] | point_cand[c][l];
          case_cross[c]     = case_cross[c] | cross_cand[c][l];
          case_available[c] = case_available[c] | available_cand[c][l];
          case_valid[c]     = case_valid[c] | valid_cand[c][l];
          case_window[c]    = case_window[c] | window_cand[c][l];
          for (int i = 0; i < COPIES; i++) begin
            case_addr[c][i] = case_addr[c][i] | addr_cand[c][i][l];
          end
        end
      end
    end
  end

  logic [4:0]               shift;
  logic [7:0]               next_point;
  logic                     next_cross;
  logic [8:0]               next_available;
  logic                     next_valid;
  logic [COPIES-1:0][10:0]  next_addr;
  logic [YBITS-1:0]         next_window;
  logic [7:0]               second_symbol;
  logic                     length_bad;

  always_comb begin
    shift          = '0;
    next_point     = hold ? point : '0;
    next_cross     = 1'b0;
    next_available = hold ? available_cand[0][0] : '0;
    next_valid     = hold && valid_cand[0][0];
    next_window    = hold ? window_cand[0][0] : '0;
    second_symbol  = '0;
    for (int i = 0; i < COPIES; i++) begin
      next_addr[i] = hold ? addr_cand[0][i][0] : '0;
    end
    length_bad     = go && length_bad_raw[0];
    for (int c = 0; c < COPIES; c++) begin
      if (take[c]) begin
        shift          = shift | case_amount[c];
        next_point     = next_point | case_point[c];
        next_cross     = next_cross | case_cross[c];
        next_available = next_available | case_available[c];
        next_valid     = next_valid | case_valid[c];
        next_window    = next_window | case_window[c];
        for (int i = 0; i < COPIES; i++) begin
          next_addr[i] = next_addr[i] | case_addr[c][i];
        end
      end
    end
    for (int j = 1; j < COPIES; j++) begin
      if (take[j]) begin
        second_symbol = second_symbol | symbol[j];
        length_bad    = length_bad | length_bad_raw[j];
      end
    end
  end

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
  logic [3:0]   fill_one;
  logic [3:0]   fill_two;
  logic [13:0]  remaining_one;
  logic [13:0]  remaining_two;

  assign second_index  = {1'b0, row_fill} + 5'd1;
  assign fill_one      = row_fill + 4'd1;
  assign fill_two      = row_fill + 4'd2;
  assign remaining_one = remaining - 14'd1;
  assign remaining_two = remaining - 14'd2;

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
          window_valid <= next_valid;
          if (load_now) begin
            loaded[load_slot] <= 1'b1;
          end
          if (next_cross) begin
            loaded[point[7]] <= 1'b0;
          end
          if (length_bad) begin
            error <= 1'b1;
          end
          // The count still lacks the last shift, which is in reserve_shift.
          if (remaining == '0) begin
            state        <= FINISH;
            addr_valid   <= 1'b0;
            window_valid <= 1'b0;
            if (bits_left != 18'(reserve_shift)) begin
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
        row_fill <= second ? fill_two : fill_one;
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
        use_copy[c]    <= (offset[c] != '0);
        offset_high[c] <= 3'(4'b0001 << offset[c][3:2]);
        offset_low[c]  <= 4'b0001 << offset[c][1:0];
        for (int h = 1; h < c; h++) begin
          if (offset[h] == offset[c]) begin
            use_copy[c] <= 1'b0;
          end
        end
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
      point             <= next_point;
      window            <= next_window;
      reserve           <= rotate[8][255 -: RBITS];
      reserve_shift     <= shift;
      reserve_available <= next_available;
      bits_left         <= bits_left - 18'(reserve_shift);
    end else begin
      reserve_shift     <= '0;
      reserve_available <= -9'sd1;
    end

    if (go) begin
      remaining <= second ? remaining_two : remaining_one;
    end

    for (int i = 0; i < COPIES; i++) begin
      entry_sel[i] <= next_addr[i][2:0];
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
