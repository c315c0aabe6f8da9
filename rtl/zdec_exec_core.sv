// Sequence executor: assembles aligned output beats from literal, dictionary and history pieces.
module zdec_exec_core
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [60:0] entry_data,
  output logic [5:0]  lit_base,
  input  logic [63:0] lit_peek,
  input  logic [5:0]  lit_head,
  input  logic [6:0]  lit_level,
  output logic [3:0]  lit_pop,
  output logic [5:0]  dict_base,
  input  logic [63:0] dict_peek,
  input  logic [5:0]  dict_head,
  input  logic [6:0]  dict_level,
  output logic [3:0]  dict_pop,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [3:0]  out_count,
  output logic        out_last,
  input  logic        out_credit,
  output logic        finished,
  output logic [3:0]  status,
  output logic [13:0] count,
  output logic        busy
);

  // A beat is one 8-byte history word. Each cycle the planner fills part of a beat with the
  // literals that are due, at most one match piece (dictionary or history) and, once the entry
  // ends, the next entry's literals. History sources at least NEAR bytes back are read from the
  // SRAM, and nearer ones come from the last six beats held in registers. NEAR covers the
  // three-stage pipeline and up to three beats waiting in the write queue, so an SRAM read never
  // needs a beat that is not yet written. The queue can reach four entries for one cycle after
  // a blocked write.
  localparam int NEAR = 48;

  localparam logic [1:0] LANE_NONE = 2'd0;
  localparam logic [1:0] LANE_LIT  = 2'd1;
  localparam logic [1:0] LANE_DICT = 2'd2;
  localparam logic [1:0] LANE_HIST = 2'd3;

  typedef struct packed {
    logic        valid;
    logic        sram;
    logic        full;
    logic        last;
    logic [3:0]  bytes;
    logic [10:0] beat;
    logic [13:0] end_pos;
    logic [3:0]  status;
    logic [2:0]  lit_lane;               // first lane of the piece
    logic [3:0]  match_lane;
    logic [3:0]  match_take;
    logic [3:0]  next_take;              // literals of the next entry after the match
    logic        dict_piece;
    logic [13:0] distance;
    logic [5:0]  near_base;              // place of lane 0's source among the held bytes
    logic [5:0]  lit_base;               // queue places of the literal and dictionary bytes of lane 0
    logic [5:0]  dict_base;
  } plan_t;

  typedef struct packed {
    logic        valid;
    logic        sram;
    logic        full;
    logic        last;
    logic [3:0]  bytes;
    logic [10:0] beat;
    logic [10:0] word;                   // first source word of an SRAM piece
    logic [13:0] end_pos;
    logic [3:0]  status;
    logic [7:0][1:0] kind;
    logic [7:0][5:0] index;              // history source of each lane
    logic [7:0]  later;                  // literal lanes of the next entry
    logic [3:0]  gap;                    // match lanes between the two literal runs
    logic [63:0] lit;                    // literal and dictionary bytes in their lanes
    logic [63:0] dict;
  } chunk_t;

  typedef enum logic [1:0] {
    X_RUN,
    X_FLUSH,
    X_PARTIAL,
    X_DONE
  } exec_state_t;

  // Planner
  logic        head_valid;
  logic [13:0] head_lit;
  logic [13:0] head_dict;
  logic [13:0] head_hist;
  logic [13:0] head_dist;
  logic        head_stop;
  logic [3:0]  head_status;
  logic [13:0] position;
  logic [4:0]  credits;
  logic        credit_taken;             // applied to credits one cycle late
  logic        planned_last;

  logic [3:0]  room;
  logic        lit_fits;
  logic [3:0]  lit_take;
  logic [3:0]  after;
  logic        take_dict;
  logic        take_hist;
  logic [13:0] match_left;
  logic        match_fits;
  logic [3:0]  match_take;
  logic [3:0]  next_room;
  logic        next_merge;
  logic        next_fits;
  logic [3:0]  next_take;
  logic [13:0] next_lit;
  logic [3:0]  take;
  logic        beat_full;
  logic [13:0] dict_rest;
  logic [13:0] hist_rest;
  logic        entry_done;
  logic        last_piece;
  logic [13:0] position_next;
  logic        need_credit;
  logic        far;
  logic        use_sram;
  logic        go;
  logic [3:0]  match_lane;
  plan_t       plan;

  // Pipeline
  plan_t       first;
  logic [13:0] source;
  logic [9:0]  source_next;
  chunk_t      lanes;
  chunk_t      second;
  chunk_t      moved;
  chunk_t      third;
  logic [127:0] pair;
  logic [127:0] third_pair;

  // History
  logic [63:0] bank_rdata [4];
  logic [1:0]  read_bank0;
  logic [1:0]  read_bank1;
  logic        second_word;
  logic        write_valid;
  logic [73:0] write_data;               // {word, beat}
  logic [2:0]  write_level;
  logic        unused_write_ready;      // the queue never fills, see NEAR
  logic        write_go;
  logic [3:0]  write_bank_hit;

  // Assembly
  exec_state_t state;
  logic [7:0]  staging [8];
  logic [7:0]  recent [48];              // beats B-1 (top) .. B-6
  logic [7:0]  current [8];
  logic [7:0]  lane_byte [8];
  logic [63:0] beat_data;
  logic        pend_valid;
  logic [63:0] pend_data;
  logic        emit;
  logic [63:0] emit_data;
  logic [3:0]  emit_count;
  logic        emit_last;

  function automatic logic [2:0] wrap(input logic [2:0] value, input logic [2:0] period);
    case (period)
      3'd2:    wrap = {2'd0, value[0]};
      3'd3:    wrap = (value >= 3'd6) ? value - 3'd6 : (value >= 3'd3) ? value - 3'd3 : value;
      3'd4:    wrap = {1'b0, value[1:0]};
      3'd5:    wrap = (value >= 3'd5) ? value - 3'd5 : value;
      3'd6:    wrap = (value >= 3'd6) ? value - 3'd6 : value;
      3'd7:    wrap = (value == 3'd7) ? 3'd0 : value;
      default: wrap = 3'd0;
    endcase
  endfunction

  // PIECE SELECTION
  assign room       = 4'd8 - {1'b0, position[2:0]};
  assign lit_fits   = (head_lit[13:4] == 10'd0) && (head_lit[3:0] <= room);
  assign lit_take   = lit_fits ? head_lit[3:0] : room;
  assign after      = room - lit_take;
  assign take_dict  = lit_fits && (after != 4'd0) && (head_dict != 14'd0);
  assign take_hist  = lit_fits && (after != 4'd0) && (head_dict == 14'd0) && (head_hist != 14'd0);
  assign match_left = take_dict ? head_dict : head_hist;
  assign match_fits = (match_left[13:4] == 10'd0) && (match_left[3:0] <= after);
  assign match_take = (take_dict || take_hist) ? (match_fits ? match_left[3:0] : after) : 4'd0;
  assign dict_rest  = head_dict - (take_dict ? {10'd0, match_take} : 14'd0);
  assign hist_rest  = head_hist - (take_hist ? {10'd0, match_take} : 14'd0);
  assign entry_done = lit_fits && (dict_rest == 14'd0) && (hist_rest == 14'd0);
  assign last_piece = entry_done && head_stop;

  // A chunk that ends its entry inside the beat goes on with the next entry's literals. It does
  // so only with eight literals at hand, so that the stall decision does not wait for it.
  assign next_lit   = entry_data[13:0];
  assign next_room  = after - match_take;
  assign next_merge = head_valid && entry_done && !head_stop && entry_valid && !entry_data[56]
                      && (next_room != 4'd0) && (lit_level >= 7'd8);
  assign next_fits  = (next_lit[13:4] == 10'd0) && (next_lit[3:0] <= next_room);
  assign next_take  = !next_merge ? 4'd0 : (next_fits ? next_lit[3:0] : next_room);
  assign take       = lit_take + match_take + next_take;
  assign beat_full  = (take == room);
  assign position_next = position + {10'd0, take};
  assign need_credit   = beat_full || (last_piece && (position_next[2:0] != 3'd0));
  assign far           = (head_dist >= 14'(NEAR));
  assign use_sram      = take_hist && far;

  assign go = head_valid && !planned_last
              && (lit_level >= {3'd0, lit_take})
              && (!take_dict || (dict_level >= {3'd0, match_take}))
              && (credits > {4'd0, credit_taken})
              && (!use_sram || (write_level < 3'd3));

  // The entry after a stop entry belongs to the next record, which may already be queued.
  assign entry_ready = !planned_last && (!head_valid || (go && entry_done && !head_stop));
  assign lit_pop     = go ? lit_take + next_take : 4'd0;
  assign dict_pop    = (go && take_dict) ? match_take : 4'd0;

  // PLAN
  assign match_lane = {1'b0, position[2:0]} + lit_take;

  always_comb begin
    plan.valid      = go;
    plan.sram       = use_sram;
    plan.full       = beat_full;
    plan.last       = last_piece;
    plan.bytes      = take;
    plan.beat       = position[13:3];
    plan.end_pos    = position_next;
    plan.status     = head_status;
    plan.lit_lane   = position[2:0];
    plan.match_lane = match_lane;
    plan.match_take = match_take;
    plan.next_take  = next_take;
    plan.dict_piece = take_dict;
    plan.distance   = head_dist;
    plan.near_base  = 6'd56 - head_dist[5:0];
    plan.lit_base   = lit_head - {3'd0, position[2:0]};
    plan.dict_base  = dict_head - {2'd0, match_lane};
  end

  // PLANNER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      position     <= '0;
      credits      <= 5'(OUT_CREDITS);
      credit_taken <= 1'b0;
      planned_last <= 1'b1;
    end else begin
      credit_taken <= go && need_credit;
      credits      <= credits + {4'd0, out_credit} - {4'd0, credit_taken};
      if (start) begin
        head_valid   <= 1'b0;
        position     <= '0;
        planned_last <= 1'b0;
      end else begin
        if (entry_valid && entry_ready) begin
          head_valid <= 1'b1;
        end else if (go && entry_done) begin
          head_valid <= 1'b0;
        end
        if (go) begin
          position <= position_next;
          if (last_piece) begin
            planned_last <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_ready) begin
      head_lit    <= entry_data[13:0] - {10'd0, next_take};
      head_dict   <= entry_data[27:14];
      head_hist   <= entry_data[41:28];
      head_dist   <= entry_data[55:42];
      head_stop   <= entry_data[56];
      head_status <= entry_data[60:57];
    end else if (go) begin
      head_lit  <= head_lit - {10'd0, lit_take};
      head_dict <= dict_rest;
      head_hist <= hist_rest;
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      first.valid  <= 1'b0;
      second.valid <= 1'b0;
      third.valid  <= 1'b0;
    end else begin
      first  <= plan;
      second <= lanes;
      third  <= moved;
    end
  end

  always_ff @(posedge clk) begin
    third_pair <= pair;
  end

  // The next entry's literals follow the first run in the queue, past the match lanes.
  always_comb begin
    moved = second;
    for (int j = 0; j < 8; j++) begin
      if (second.later[j]) begin
        moved.lit[8 * j +: 8] = second.lit[8 * 3'(4'(j) - second.gap) +: 8];
      end
    end
  end

  // LANES
  assign lit_base  = first.lit_base;
  assign dict_base = first.dict_base;

  // Lane j of a history piece copies output byte 8 * beat + j - dist. Below eight bytes the
  // piece repeats the dist bytes before it, so the source lane wraps modulo dist.
  assign source      = {first.beat, 3'd0} + {10'd0, first.match_lane} - first.distance;
  assign source_next = source[12:3] + 10'd1;

  always_comb begin
    lanes.valid   = first.valid;
    lanes.sram    = first.sram;
    lanes.full    = first.full;
    lanes.last    = first.last;
    lanes.bytes   = first.bytes;
    lanes.beat    = first.beat;
    lanes.word    = source[13:3];
    lanes.end_pos = first.end_pos;
    lanes.status  = first.status;
    lanes.lit     = lit_peek;
    lanes.dict    = dict_peek;
    lanes.gap     = first.match_take;
    for (int j = 0; j < 8; j++) begin
      lanes.kind[j]  = LANE_NONE;
      lanes.index[j] = '0;
      lanes.later[j] = 1'b0;
      if ((4'(j) >= {1'b0, first.lit_lane}) && (4'(j) < first.match_lane)) begin
        lanes.kind[j] = LANE_LIT;
      end else if ((4'(j) >= first.match_lane + first.match_take)
                   && (4'(j) < first.match_lane + first.match_take + first.next_take)) begin
        lanes.kind[j]  = LANE_LIT;
        lanes.later[j] = 1'b1;
      end else if ((4'(j) >= first.match_lane) && (4'(j) < first.match_lane + first.match_take)) begin
        lanes.kind[j] = first.dict_piece ? LANE_DICT : LANE_HIST;
        if (first.sram) begin
          lanes.index[j] = {2'd0, 4'(j) - first.match_lane + {1'b0, source[2:0]}};
        end else if (first.distance >= 14'd8) begin
          lanes.index[j] = 6'(j) + first.near_base;
        end else begin
          lanes.index[j] = 6'(first.match_lane) + first.near_base
                           + {3'd0, wrap(3'(4'(j) - first.match_lane), first.distance[2:0])};
        end
      end
    end
  end

  // HISTORY
  // Words are interleaved over the four banks, so an unaligned 8-byte source needs two banks
  // and leaves the other two to the write queue.
  assign read_bank0 = source[4:3];
  assign read_bank1 = source_next[1:0];

  // A piece that ends inside its first source word leaves the second bank to the write queue.
  assign second_word = ({1'b0, source[2:0]} + first.match_take) > 4'd8;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank_hit[b] = first.valid && first.sram
                          && ((read_bank0 == 2'(b)) || (second_word && (read_bank1 == 2'(b))));
    end
  end

  assign write_go = write_valid && !write_bank_hit[write_data[65:64]];

  for (genvar b = 0; b < 4; b++) begin : g_history
    logic       here_write;
    logic [7:0] read_row;
    assign here_write = write_go && (write_data[65:64] == 2'(b));
    assign read_row   = (read_bank0 == 2'(b)) ? source[12:5] : source_next[9:2];

    zdec_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (write_bank_hit[b] || here_write),
      .we    (here_write),
      .addr  (here_write ? write_data[73:66] : read_row),
      .wdata (write_data[63:0]),
      .rdata (bank_rdata[b])
    );
  end

  assign pair = {bank_rdata[2'(second.word[1:0] + 2'd1)], bank_rdata[second.word[1:0]]};

  zdec_fifo #(
    .WIDTH (74),
    .DEPTH (5)
  ) u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (third.valid && third.full),
    .in_ready  (unused_write_ready),
    .in_data   ({third.beat[9:0], beat_data}),
    .out_valid (write_valid),
    .out_ready (write_go),
    .out_data  (write_data),
    .level     (write_level)
  );

  // ASSEMBLY
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      current[j] = (third.kind[j] == LANE_LIT) ? third.lit[8 * j +: 8] : staging[j];
    end
    for (int j = 0; j < 8; j++) begin
      case (third.kind[j])
        LANE_LIT:  lane_byte[j] = third.lit[8 * j +: 8];
        LANE_DICT: lane_byte[j] = third.dict[8 * j +: 8];
        LANE_HIST: begin
          if (third.sram) begin
            lane_byte[j] = third_pair[8 * third.index[j][3:0] +: 8];
          end else if (third.index[j] >= 6'd56) begin
            lane_byte[j] = current[third.index[j][2:0]];
          end else begin
            lane_byte[j] = recent[third.index[j] - 6'd8];
          end
        end
        default:   lane_byte[j] = staging[j];
      endcase
      beat_data[8 * j +: 8] = lane_byte[j];
    end
  end

  always_ff @(posedge clk) begin
    if (third.valid) begin
      for (int j = 0; j < 8; j++) begin
        staging[j] <= lane_byte[j];
      end
      if (third.full) begin
        for (int k = 0; k < 40; k++) begin
          recent[k] <= recent[k + 8];
        end
        for (int j = 0; j < 8; j++) begin
          recent[40 + j] <= lane_byte[j];
        end
      end
    end
  end

  // OUTPUT
  // A full beat is held until a later byte or the end of the record shows whether it is the last.
  always_comb begin
    emit       = 1'b0;
    emit_data  = pend_data;
    emit_count = 4'd8;
    emit_last  = 1'b0;
    case (state)
      X_RUN: begin
        emit = third.valid && pend_valid && (third.bytes != 4'd0);
      end
      X_FLUSH: begin
        emit      = pend_valid;
        emit_last = (count[2:0] == 3'd0);
      end
      X_PARTIAL: begin
        emit = (count[2:0] != 3'd0);
        for (int j = 0; j < 8; j++) begin
          emit_data[8 * j +: 8] = staging[j];
        end
        emit_count = {1'b0, count[2:0]};
        emit_last  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= X_DONE;
      pend_valid <= 1'b0;
      out_valid  <= 1'b0;
      finished   <= 1'b0;
      status     <= ST_OK;
      count      <= '0;
    end else begin
      out_valid <= emit;
      finished  <= 1'b0;
      if (start) begin
        state      <= X_RUN;
        pend_valid <= 1'b0;
      end else begin
        case (state)
          X_RUN: begin
            if (third.valid) begin
              if (third.full) begin
                pend_valid <= 1'b1;
              end else if (emit) begin
                pend_valid <= 1'b0;
              end
              if (third.last) begin
                state  <= X_FLUSH;
                status <= third.status;
                count  <= third.end_pos;
              end
            end
          end
          X_FLUSH: begin
            pend_valid <= 1'b0;
            state      <= X_PARTIAL;
          end
          X_PARTIAL: begin
            state    <= X_DONE;
            finished <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == X_RUN && third.valid && third.full) begin
      pend_data <= beat_data;
    end
    if (emit) begin
      out_data  <= emit_data;
      out_count <= emit_count;
      out_last  <= emit_last;
    end
  end

  assign busy = (state != X_DONE) || write_valid;

endmodule
