// Sequence resolver: output positions, literal and output limits, match sources.
module zdec_seq_resolver
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] lit_count,
  input  logic [13:0] capacity,
  input  logic [13:0] content_size,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [16:0] in_literals,
  input  logic [16:0] in_match,
  input  logic [31:0] in_offset,
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [60:0] entry_data,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [26:0] job_data,
  output logic        idle
);

  localparam logic [1:0] ITEM_SEQ     = 2'd0;
  localparam logic [1:0] ITEM_CORRUPT = 2'd1;
  localparam logic [1:0] ITEM_END     = 2'd2;

  typedef enum logic [1:0] {
    S_IDLE,
    S_TAKE,
    S_CHECK
  } resolver_state_t;

  resolver_state_t state;
  logic [13:0] limit;
  logic [13:0] position;                 // output bytes before this sequence
  logic [13:0] used;                     // literals consumed
  logic [13:0] rest;                     // literals left
  logic [13:0] literals;                 // literals of the record

  // Taken item
  logic [1:0]  take_kind;
  logic [13:0] take_literals;
  logic [13:0] take_match;
  logic [31:0] take_offset;
  logic        take_lit_big;
  logic [14:0] take_end;                 // position + literals
  logic [14:0] take_used;                // used + literals

  // Checked sequence
  logic        check_valid;
  logic [13:0] check_literals;
  logic [13:0] check_match;
  logic [31:0] check_offset;
  logic [13:0] check_start;              // match destination
  logic        check_stop;
  logic [3:0]  check_status;

  // Sources of the checked sequence
  logic        source_valid;
  logic [13:0] source_literals;
  logic [13:0] source_match;
  logic [13:0] source_distance;
  logic        source_stop;
  logic [3:0]  source_status;
  logic        source_near;
  logic        source_far;
  logic [14:0] source_back;
  logic        source_free;

  // Split sequence
  logic        split_valid;
  logic [13:0] split_literals;
  logic [13:0] split_match;
  logic [13:0] split_dict;
  logic [12:0] split_dict_pos;
  logic [13:0] split_distance;
  logic        split_stop;
  logic [3:0]  split_status;

  logic [13:0] literals_sat;
  logic [13:0] match_sat;
  logic [15:0] room;
  logic        bad_literals;
  logic        zero_offset;
  logic        over_literals;
  logic        over_match;
  logic        corrupt;
  logic        check_free;
  logic        split_free;
  logic        push;
  logic        near;
  logic        far;
  logic [14:0] back;
  logic        unused_content_size;      // a full 8 KB content wraps to place 0

  // TAKE
  assign literals_sat = (in_literals[16:14] != 3'd0) ? 14'h3fff : in_literals[13:0];
  assign match_sat    = (in_match[16:14] != 3'd0) ? 14'h3fff : in_match[13:0];
  assign in_ready     = (state == S_TAKE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else if (start) begin
      state <= S_TAKE;
    end else begin
      case (state)
        S_TAKE: begin
          if (in_valid) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          if (check_free) begin
            state <= (corrupt || over_literals || over_match || (take_kind != ITEM_SEQ)) ? S_IDLE : S_TAKE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TAKE && in_valid) begin
      take_kind     <= in_kind;
      take_literals <= (in_kind == ITEM_END) ? rest : literals_sat;
      take_match    <= (in_kind == ITEM_END) ? 14'd0 : match_sat;
      take_offset   <= in_offset;
      take_lit_big  <= (in_kind == ITEM_SEQ) && (in_literals[16:14] != 3'd0);
      take_end      <= {1'b0, position} + {1'b0, ((in_kind == ITEM_END) ? rest : literals_sat)};
      take_used     <= (in_kind == ITEM_END) ? {1'b0, literals} : {1'b0, used} + {1'b0, literals_sat};
    end
  end

  // CHECK
  // A corrupt sequence writes none of its bytes. Otherwise the first byte past the limit ends
  // the record with OVERFLOW.
  assign room          = {2'd0, limit} - {1'b0, take_end};
  assign bad_literals  = take_lit_big || (take_used > {1'b0, literals});
  assign zero_offset   = (take_offset == 32'd0);
  assign over_literals = take_end > {1'b0, limit};
  assign over_match    = {2'd0, take_match} > room;
  assign corrupt       = (take_kind == ITEM_CORRUPT)
                         || ((take_kind == ITEM_SEQ) && (bad_literals || zero_offset));
  assign check_free    = !check_valid || source_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position    <= '0;
      used        <= '0;
      limit       <= '0;
      check_valid <= 1'b0;
    end else if (start) begin
      position    <= '0;
      used        <= '0;
      rest        <= lit_count;
      literals    <= lit_count;
      limit       <= (capacity > 14'(MAX_RECORD)) ? 14'(MAX_RECORD) : capacity;
      check_valid <= 1'b0;
    end else begin
      if (state == S_CHECK && check_free) begin
        check_valid <= 1'b1;
        if (!corrupt && !over_literals && !over_match) begin
          position <= take_end[13:0] + take_match;
          used     <= take_used[13:0];
          rest     <= literals - take_used[13:0];
        end
      end else if (source_free) begin
        check_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_CHECK && check_free) begin
      check_offset <= take_offset;
      check_start  <= take_end[13:0];
      check_stop   <= corrupt || over_literals || over_match || (take_kind != ITEM_SEQ);
      if (corrupt) begin
        check_literals <= '0;
        check_match    <= '0;
        check_status   <= ST_CORRUPT;
      end else if (over_literals) begin
        check_literals <= limit - position;
        check_match    <= '0;
        check_status   <= ST_OVERFLOW;
      end else if (over_match) begin
        check_literals <= take_literals;
        check_match    <= room[13:0];
        check_status   <= ST_OVERFLOW;
      end else begin
        check_literals <= take_literals;
        check_match    <= take_match;
        check_status   <= ST_OK;
      end
    end
  end

  // SOURCES
  // An offset past the match destination reads the dictionary content first, up to its end,
  // and continues in the record's own output from position 0.
  assign near = (check_offset[31:14] == 18'd0) && (check_offset[13:0] <= check_start);
  assign far  = (check_offset[31:15] != 17'd0);
  assign back = check_offset[14:0] - {1'b0, check_start};

  assign source_free = !source_valid || split_free;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      source_valid <= 1'b0;
    end else if (source_free) begin
      source_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && source_free) begin
      source_literals <= check_literals;
      source_match    <= check_match;
      source_distance <= check_offset[13:0];
      source_stop     <= check_stop;
      source_status   <= check_status;
      source_near     <= near || (check_match == 14'd0);
      source_far      <= far;
      source_back     <= back;
    end
  end

  // SPLIT
  assign split_free          = !split_valid || push;
  assign unused_content_size = content_size[13];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      split_valid <= 1'b0;
    end else if (split_free) begin
      split_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid && split_free) begin
      split_literals <= source_literals;
      split_match    <= source_match;
      split_distance <= source_distance;
      split_stop     <= source_stop;
      split_status   <= source_status;
      split_dict_pos <= content_size[12:0] - source_back[12:0];
      if (source_near) begin
        split_dict <= '0;
      end else if (source_far || (source_back >= {1'b0, source_match})) begin
        split_dict <= source_match;
      end else begin
        split_dict <= source_back[13:0];
      end
    end
  end

  // PUSH
  assign push        = split_valid && entry_ready && (job_ready || (split_dict == 14'd0));
  assign entry_valid = split_valid && (job_ready || (split_dict == 14'd0));
  assign job_valid   = split_valid && entry_ready && (split_dict != 14'd0);
  assign entry_data  = {split_status, split_stop, split_distance, split_match - split_dict, split_dict,
                        split_literals};
  assign job_data    = {split_dict, split_dict_pos};

  // The record has left once its stop entry is pushed.
  assign idle = (state == S_IDLE) && !check_valid && !source_valid && !split_valid;

endmodule
