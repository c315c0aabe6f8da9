// FSE sequence decoder: three interleaved state machines, one sequence every two cycles.
module zdec_fse_decoder
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        flush,
  input  logic [16:0] nb_seq,
  input  logic        stream_empty,
  input  logic [1:0]  ll_mode,
  input  logic [1:0]  ml_mode,
  input  logic [1:0]  of_mode,
  input  logic [3:0]  ll_log,
  input  logic [3:0]  ml_log,
  input  logic [3:0]  of_log,
  input  logic [95:0] window_top,
  input  logic [8:0]  fill,
  input  logic [16:0] remaining,
  input  logic        reader_ready,
  input  logic        mark_error,
  output logic        consume,
  output logic [6:0]  consume_bits,
  output logic        table_read,
  output logic [8:0]  ll_state,
  output logic [8:0]  ml_state,
  output logic [7:0]  of_state,
  input  logic [30:0] ll_entry,
  input  logic [30:0] ml_entry,
  input  logic [30:0] of_entry,
  output logic        item_valid,
  input  logic        item_ready,
  output logic [1:0]  item_kind,
  output logic [5:0]  item_ll_code,
  output logic [5:0]  item_ml_code,
  output logic [4:0]  item_of_code,
  output logic [15:0] item_ll_extra,
  output logic [15:0] item_ml_extra,
  output logic [30:0] item_of_extra
);

  localparam logic [1:0] ITEM_SEQ     = 2'd0;
  localparam logic [1:0] ITEM_CORRUPT = 2'd1;
  localparam logic [1:0] ITEM_END     = 2'd2;

  typedef enum logic [2:0] {
    D_IDLE,
    D_WAIT,
    D_INIT,
    D_READ,
    D_STEP,
    D_END,
    D_FAIL,
    D_DONE
  } decoder_state_t;

  decoder_state_t state;
  logic [16:0] seq_left;
  logic        no_stream;
  logic [3:0]  ll_bits_log;
  logic [3:0]  ml_bits_log;
  logic [3:0]  of_bits_log;

  // Per-sequence plan, registered after the table read.
  logic [5:0]  ll_code;
  logic [5:0]  ml_code;
  logic [4:0]  of_code;
  logic        bad_symbol;
  logic [5:0]  ml_extra_end;
  logic [6:0]  ll_extra_end;
  logic [30:0] of_extra_mask;
  logic [15:0] ml_extra_mask;
  logic [15:0] ll_extra_mask;
  logic [6:0]  ll_state_end;
  logic [6:0]  ml_state_end;
  logic [6:0]  of_state_end;
  logic [8:0]  ll_state_mask;
  logic [8:0]  ml_state_mask;
  logic [7:0]  of_state_mask;
  logic [8:0]  ll_base;
  logic [8:0]  ml_base;
  logic [7:0]  of_base;
  logic [6:0]  need;                     // bits of this step
  logic        last;

  logic        stepping;
  logic        short_stream;
  logic        wait_bits;
  logic        advance;
  logic [8:0]  ll_state_bits;
  logic [8:0]  ml_state_bits;
  logic [7:0]  of_state_bits;
  logic        unused_entry_bits;
  logic [8:0]  ll_next;
  logic [8:0]  ml_next;
  logic [7:0]  of_next;
  logic        last_exact;               // the last step used the stream up exactly
  logic        pushed;                   // a sequence item leaves in this cycle
  logic        pushed_last;
  logic [30:0] of_extra;
  logic [15:0] ml_extra;
  logic [15:0] ll_extra;
  logic [6:0]  extra_sum;
  logic [6:0]  init_sum;

  // TABLE LOGS
  function automatic logic [3:0] table_log(input logic [1:0] mode, input logic [3:0] repeat_log,
                                           input logic [3:0] predefined_log);
    case (mode)
      SEQ_REPEAT: table_log = repeat_log;
      SEQ_RLE:    table_log = 4'd0;
      default:    table_log = predefined_log;
    endcase
  endfunction

  function automatic logic [8:0] low_mask9(input logic [3:0] bits);
    low_mask9 = 9'((10'd1 << bits) - 10'd1);
  endfunction

  function automatic logic [15:0] low_mask16(input logic [4:0] bits);
    low_mask16 = 16'((17'd1 << bits) - 17'd1);
  endfunction

  // STATE UPDATE
  // The state loop is register -> shift -> OR -> SRAM address, so every end position and mask
  // is prepared in the cycle of the table read.
  assign stepping     = (state == D_INIT) || (state == D_STEP);
  assign short_stream = {10'd0, need} > remaining;
  assign wait_bits    = {2'd0, need} > fill;
  assign advance      = stepping && !short_stream && !wait_bits && !(state == D_STEP && bad_symbol)
                        && ((state == D_INIT) || item_ready);

  assign ll_state_bits = 9'(({9'd0, window_top} << ll_state_end) >> 96);
  assign ml_state_bits = 9'(({9'd0, window_top} << ml_state_end) >> 96);
  assign of_state_bits = 8'(({8'd0, window_top} << of_state_end) >> 96);

  // A decoding table built from a normalized distribution gives every state a baseline that is
  // a multiple of 2^(state bits), so baseline plus the bits read is an OR.
  assign ll_next = ll_base | (ll_state_bits & ll_state_mask);
  assign ml_next = ml_base | (ml_state_bits & ml_state_mask);
  assign of_next = of_base | (of_state_bits & of_state_mask);

  assign table_read   = advance && ((state == D_INIT) || !last);
  assign ll_state     = ll_next;
  assign ml_state     = ml_next;
  assign of_state     = of_next;
  assign consume      = advance;
  assign consume_bits = need;

  // Offset symbols above 31 and baselines of 256 or more are marked invalid in the entry.
  assign unused_entry_bits = ^{of_entry[18], of_entry[5]};

  // ITEMS
  // The extra bits are captured in every step cycle and the item leaves in the next cycle, so
  // the FIFO write does not wait for the step decision.
  always_ff @(posedge clk) begin
    if (state == D_STEP) begin
      of_extra <= 31'(({31'd0, window_top} << of_code) >> 96) & of_extra_mask;
      ml_extra <= 16'(({16'd0, window_top} << ml_extra_end) >> 96) & ml_extra_mask;
      ll_extra <= 16'(({16'd0, window_top} << ll_extra_end) >> 96) & ll_extra_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || flush) begin
      pushed      <= 1'b0;
      pushed_last <= 1'b0;
      last_exact  <= 1'b0;
    end else begin
      pushed      <= advance && (state == D_STEP);
      pushed_last <= advance && (state == D_STEP) && last;
      if (advance && (state == D_STEP) && last) begin
        last_exact <= (remaining == {10'd0, need});
      end
    end
  end

  // A stream that does not end exactly on its first bit fails the last sequence.
  always_comb begin
    item_valid = pushed;
    item_kind  = (pushed_last && !last_exact) ? ITEM_CORRUPT : ITEM_SEQ;
    if (!pushed) begin
      case (state)
        D_END: begin
          item_valid = no_stream || last_exact;
          item_kind  = ITEM_END;
        end
        D_FAIL: begin
          item_valid = 1'b1;
          item_kind  = ITEM_CORRUPT;
        end
        default: begin
        end
      endcase
    end
  end

  assign item_ll_code  = ll_code;
  assign item_ml_code  = ml_code;
  assign item_of_code  = of_code;
  assign item_of_extra = of_extra;
  assign item_ml_extra = ml_extra;
  assign item_ll_extra = ll_extra;

  // CONTROL
  assign ll_bits_log = table_log(ll_mode, ll_log, 4'd6);
  assign ml_bits_log = table_log(ml_mode, ml_log, 4'd6);
  assign of_bits_log = table_log(of_mode, of_log, 4'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= D_IDLE;
      seq_left  <= '0;
      no_stream <= 1'b0;
    end else if (start) begin
      seq_left  <= nb_seq;
      no_stream <= (nb_seq == 17'd0);
      if (nb_seq == 17'd0) begin
        state <= D_END;
      end else if (stream_empty) begin
        state <= D_FAIL;
      end else begin
        state <= D_WAIT;
      end
    end else if (flush) begin
      state <= D_IDLE;
    end else begin
      case (state)
        D_WAIT: begin
          if (reader_ready) begin
            state <= mark_error ? D_FAIL : D_INIT;
          end
        end
        D_INIT: begin
          if (short_stream) begin
            state <= D_FAIL;
          end else if (advance) begin
            state <= D_READ;
          end
        end
        D_READ: begin
          state <= D_STEP;
        end
        D_STEP: begin
          if (bad_symbol || short_stream) begin
            state <= D_FAIL;
          end else if (advance) begin
            seq_left <= seq_left - 17'd1;
            state    <= last ? D_END : D_READ;
          end
        end
        D_END: begin
          if (!pushed && (!item_valid || item_ready)) begin
            state <= D_DONE;
          end
        end
        D_FAIL: begin
          if (item_ready) begin
            state <= D_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // PLAN REGISTERS
  // Each entry carries its extra-bit count and that count plus its state bits, so every end
  // position is a sum of three fields.
  assign need      = (state == D_INIT) ? ml_state_end : (last ? ll_extra_end : of_state_end);
  assign init_sum  = {3'd0, ll_bits_log} + {3'd0, of_bits_log} + {3'd0, ml_bits_log};
  assign extra_sum = {2'd0, of_entry[23:19]} + {2'd0, ml_entry[23:19]} + {2'd0, ll_entry[23:19]};

  always_ff @(posedge clk) begin
    if (state == D_WAIT) begin
      ll_state_end  <= {3'd0, ll_bits_log};
      of_state_end  <= {3'd0, ll_bits_log} + {3'd0, of_bits_log};
      ml_state_end  <= init_sum;
      ll_state_mask <= low_mask9(ll_bits_log);
      ml_state_mask <= low_mask9(ml_bits_log);
      of_state_mask <= 8'(low_mask9(of_bits_log));
      ll_base       <= '0;
      ml_base       <= '0;
      of_base       <= '0;
      last          <= 1'b0;
      bad_symbol    <= 1'b0;
    end else if (state == D_READ) begin
      ll_code       <= ll_entry[5:0];
      ml_code       <= ml_entry[5:0];
      of_code       <= of_entry[4:0];
      bad_symbol    <= ll_entry[24] || ml_entry[24] || of_entry[24];
      ml_extra_end  <= {1'b0, of_entry[23:19]} + {1'b0, ml_entry[23:19]};
      ll_extra_end  <= extra_sum;
      of_extra_mask <= 31'((32'd1 << of_entry[23:19]) - 32'd1);
      ml_extra_mask <= low_mask16(ml_entry[23:19]);
      ll_extra_mask <= low_mask16(ll_entry[23:19]);
      ll_state_end  <= {2'd0, of_entry[23:19]} + {2'd0, ml_entry[23:19]} + {1'b0, ll_entry[30:25]};
      ml_state_end  <= {2'd0, of_entry[23:19]} + {1'b0, ml_entry[30:25]} + {1'b0, ll_entry[30:25]};
      of_state_end  <= {1'b0, of_entry[30:25]} + {1'b0, ml_entry[30:25]} + {1'b0, ll_entry[30:25]};
      ll_state_mask <= low_mask9(ll_entry[9:6]);
      ml_state_mask <= low_mask9(ml_entry[9:6]);
      of_state_mask <= 8'(low_mask9(of_entry[9:6]));
      ll_base       <= ll_entry[18:10];
      ml_base       <= ml_entry[18:10];
      of_base       <= of_entry[17:10];
      last          <= (seq_left == 17'd1);
    end
  end

endmodule
