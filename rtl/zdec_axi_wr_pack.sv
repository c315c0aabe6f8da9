// Write path of one engine, from its beats to AXI bursts.
module zdec_axi_wr_pack
  import zdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // RECORD BASES
  input  logic                      dispatch_valid,
  input  logic [1:0]                dispatch_index,
  input  logic [34:0]               dispatch_out_word,

  // ENGINE BEATS
  input  logic                      out_valid,
  input  logic [8*ENGINE_WIDTH-1:0] out_data,
  input  logic [3:0]                out_count,
  input  logic                      out_last,
  output logic                      out_credit,
  input  logic                      done_valid,
  input  logic [13:0]               done_count,

  // BURST REQUEST
  output logic                      aw_valid,
  output logic [34:0]               aw_word,
  output logic [3:0]                aw_len,
  input  logic                      aw_ready,

  // WORDS FOR THE W CHANNEL
  output logic [255:0]              w_data,
  output logic [31:0]               w_strb,
  input  logic                      w_pop,

  // WRITE RESPONSES
  input  logic                      b_valid,
  input  logic                      b_err,
  output logic                      b_event_valid,
  output logic [1:0]                b_event_index,
  output logic                      b_event_final,
  output logic                      b_event_err
);

  function automatic int common_divisor(int a, int b);
    int x;
    int y;
    int t;
    x = a;
    y = b;
    while (y != 0) begin
      t = y;
      y = x % y;
      x = t;
    end
    return x;
  endfunction

  localparam int BW    = 8 * ENGINE_WIDTH;
  localparam int STEP  = common_divisor(ENGINE_WIDTH, 32); // beat offsets in a word are multiples of this
  localparam int UNITS = 32 / STEP;
  localparam int UW    = (UNITS > 1) ? $clog2(UNITS) : 1;
  localparam int WORDS = 4;

  // RECORD INDEX OF INCOMING BEATS
  // A record that produced no beats is skipped at its done. The engine sends
  // a record's done before the next record's first beat.
  logic [1:0] beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if ((out_valid && out_last) || (done_valid && (done_count == 14'd0))) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // BEAT QUEUE
  // Sixteen entries match the engine's credits, so the queue never overflows.
  // Its head is registered before packing to keep the queue read apart from
  // the wide word-store write.
  logic                queue_valid;
  logic [BW+6:0]       queue_entry;
  logic                queue_pop;
  logic                beat_valid;
  logic [BW+6:0]       beat_entry;
  logic                beat_pop;
  logic [BW-1:0]       beat_data;
  logic [3:0]          beat_count;
  logic                beat_last;
  logic [1:0]          beat_record;

  zdec_fifo #(.WIDTH(BW + 7), .DEPTH(OUT_CREDITS)) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_ready  (),
    .in_data   ({beat_index, out_last, out_count, out_data}),
    .out_valid (queue_valid),
    .out_ready (queue_pop),
    .out_data  (queue_entry),
    .level     ()
  );

  assign queue_pop = queue_valid && (!beat_valid || beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      beat_valid <= queue_pop || (beat_valid && !beat_pop);
      out_credit <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      beat_entry <= queue_entry;
    end
  end

  assign beat_data   = beat_entry[BW-1:0];
  assign beat_count  = beat_entry[BW+3:BW];
  assign beat_last   = beat_entry[BW+4];
  assign beat_record = beat_entry[BW+6:BW+5];

  // PACKING
  // A beat lands at offset pack_unit * STEP of the tail word. A beat that
  // runs past the word's end spills into the next entry, which becomes the
  // tail, so a beat can complete two words when it is the record's last.
  logic [UW-1:0]  pack_unit;
  logic [UW-1:0]  unit_next;
  logic [31:0]    tail_write;
  logic [31:0]    tail_strb;
  logic [255:0]   tail_bytes;
  logic [31:0]    spill_write;
  logic [31:0]    spill_strb;
  logic [255:0]   spill_bytes;
  logic           tail_full;
  logic           spill_possible;
  logic           spill_used;
  logic [1:0]     push_count;
  logic [2:0]     word_level;

  always_comb begin
    tail_write     = '0;
    tail_strb      = '0;
    tail_bytes     = '0;
    spill_write    = '0;
    spill_strb     = '0;
    spill_bytes    = '0;
    tail_full      = 1'b0;
    spill_possible = 1'b0;
    spill_used     = 1'b0;
    unit_next      = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (pack_unit == UW'(u)) begin
        for (int b = 0; b < ENGINE_WIDTH; b++) begin
          if (u * STEP + b < 32) begin
            tail_write[u*STEP+b]          = 1'b1;
            tail_strb[u*STEP+b]           = (4'(b) < beat_count);
            tail_bytes[8*(u*STEP+b) +: 8] = beat_data[8*b +: 8];
          end else begin
            spill_write[u*STEP+b-32]          = 1'b1;
            spill_strb[u*STEP+b-32]           = (4'(b) < beat_count);
            spill_bytes[8*(u*STEP+b-32) +: 8] = beat_data[8*b +: 8];
          end
        end
        tail_full      = (u * STEP + ENGINE_WIDTH >= 32);
        spill_possible = (u * STEP + ENGINE_WIDTH > 32);
        spill_used     = (u * STEP + ENGINE_WIDTH > 32) && (int'(beat_count) > 32 - u * STEP);
        unit_next      = UW'(((u * STEP + ENGINE_WIDTH) % 32) / STEP);
      end
    end
  end

  always_comb begin
    if (beat_last) begin
      push_count = spill_used ? 2'd2 : 2'd1;
    end else begin
      push_count = tail_full ? 2'd1 : 2'd0;
    end
  end

  // The tail is free while fewer than WORDS complete words are held, and a
  // spill needs the entry behind it as well.
  assign beat_pop = beat_valid && ((word_level + (spill_possible ? 3'd2 : 3'd1)) <= 3'(WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_unit <= '0;
    end else if (beat_pop) begin
      pack_unit <= beat_last ? '0 : unit_next;
    end
  end

  // WORD STORE
  logic [WORDS-1:0][255:0] word_data;
  logic [WORDS-1:0][31:0]  word_strb;
  logic [WORDS-1:0]        word_last;
  logic [WORDS-1:0][1:0]   word_record;
  logic [1:0]              word_write;
  logic [1:0]              word_spill;
  logic [1:0]              word_read;
  logic [1:0]              word_issue;
  logic [2:0]              word_unissued;
  logic [2:0]              word_push;
  logic [2:0]              issue_beats;
  logic                    issue_accept;
  logic                    aw_fresh;

  assign word_push    = beat_pop ? 3'(push_count) : 3'd0;
  assign word_spill   = word_write + 2'd1;
  assign issue_accept = aw_valid && aw_ready;
  assign issue_beats  = 3'(aw_len) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write    <= '0;
      word_read     <= '0;
      word_issue    <= '0;
      word_level    <= '0;
      word_unissued <= '0;
    end else begin
      word_write <= word_write + word_push[1:0];
      if (w_pop) begin
        word_read <= word_read + 2'd1;
      end
      if (aw_fresh) begin
        word_issue <= word_issue + 2'(issue_beats);
      end
      word_level    <= word_level + word_push - 3'(w_pop);
      word_unissued <= word_unissued + word_push - (aw_fresh ? issue_beats : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      for (int p = 0; p < 32; p++) begin
        if (tail_write[p]) begin
          word_data[word_write][8*p +: 8] <= tail_bytes[8*p +: 8];
          word_strb[word_write][p]        <= tail_strb[p];
        end else if (pack_unit == '0) begin
          word_strb[word_write][p] <= 1'b0;
        end
        if (spill_possible) begin
          if (spill_write[p]) begin
            word_data[word_spill][8*p +: 8] <= spill_bytes[8*p +: 8];
          end
          word_strb[word_spill][p] <= spill_write[p] && spill_strb[p];
        end
      end
      word_last[word_write]   <= beat_last && !spill_used;
      word_record[word_write] <= beat_record;
      if (spill_possible) begin
        word_last[word_spill]   <= beat_last;
        word_record[word_spill] <= beat_record;
      end
    end
  end

  assign w_data = word_data[word_read];
  assign w_strb = word_strb[word_read];

  // RECORD BASES
  logic [3:0][34:0] base_word;

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      base_word[dispatch_index] <= dispatch_out_word;
    end
  end

  // BURST FORMING
  // A burst stops at the record's last word and at a 512-byte boundary. It
  // waits for a second word unless the first ends the record. The words and
  // start address are staged for one cycle before the length is cut at the
  // boundary, which keeps the address select off the length path. Its words
  // are counted as issued in the cycle after it is formed, not at its
  // acceptance, so the AW arbiter reaches only aw_valid here. Forming waits
  // for aw_valid to fall, by which time the counts are up to date.
  logic        at_start;
  logic [34:0] next_word;
  logic [2:0]  form_avail;
  logic        form_has_last;
  logic        form_go;
  logic        stage_valid;
  logic [34:0] stage_word;
  logic [2:0]  stage_avail;
  logic        stage_has_last;
  logic [1:0]  stage_record;
  logic [4:0]  stage_room;
  logic [2:0]  stage_beats;
  logic        track_ready;
  logic        aw_final;
  logic [1:0]  aw_record;

  always_comb begin
    form_avail    = word_unissued;
    form_has_last = 1'b0;
    for (int k = WORDS - 1; k >= 0; k--) begin
      if ((3'(k) < word_unissued) && word_last[word_issue + 2'(k)]) begin
        form_avail    = 3'(k + 1);
        form_has_last = 1'b1;
      end
    end
    form_go = (word_unissued >= 3'd2) || ((word_unissued != 3'd0) && form_has_last);
  end

  // A burst ends at or before a 512-byte boundary, so only the low four
  // bits of the next address are summed. The next block's address is
  // counted when the burst is staged, and the carry only selects it.
  logic [4:0]  next_low;
  logic [30:0] aw_block_next;

  assign next_low    = {1'b0, aw_word[3:0]} + {2'd0, issue_beats};
  assign stage_room  = 5'd16 - {1'b0, stage_word[3:0]};
  assign stage_beats = ({2'd0, stage_avail} < stage_room) ? stage_avail : stage_room[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      aw_valid    <= 1'b0;
      aw_fresh    <= 1'b0;
      at_start    <= 1'b1;
    end else begin
      stage_valid <= !stage_valid && !aw_valid && form_go && track_ready;
      aw_fresh    <= stage_valid;
      if (issue_accept) begin
        aw_valid <= 1'b0;
      end else if (stage_valid) begin
        aw_valid <= 1'b1;
      end
      if (aw_fresh) begin
        at_start <= aw_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fresh) begin
      next_word <= next_low[4] ? {aw_block_next, 4'd0} : {aw_word[34:4], next_low[3:0]};
    end
    if (!stage_valid) begin
      stage_word     <= at_start ? base_word[word_record[word_issue]] : next_word;
      stage_avail    <= form_avail;
      stage_has_last <= form_has_last;
      stage_record   <= word_record[word_issue];
    end
    if (stage_valid) begin
      aw_word       <= stage_word;
      aw_block_next <= stage_word[34:4] + 31'd1;
      aw_len        <= 4'(stage_beats - 3'd1);
      aw_final      <= stage_has_last && (stage_beats == stage_avail);
      aw_record     <= stage_record;
    end
  end

  // RESPONSE TRACKING
  logic       track_valid;
  logic [2:0] track_entry;

  zdec_fifo #(.WIDTH(3), .DEPTH(8)) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_fresh),
    .in_ready  (track_ready),
    .in_data   ({aw_final, aw_record}),
    .out_valid (track_valid),
    .out_ready (b_valid),
    .out_data  (track_entry),
    .level     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_event_valid <= 1'b0;
    end else begin
      b_event_valid <= b_valid && track_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_event_index <= track_entry[1:0];
    b_event_final <= track_entry[2];
    b_event_err   <= b_err;
  end

endmodule
