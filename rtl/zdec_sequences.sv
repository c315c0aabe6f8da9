// Sequence path of the engine: FSE decode, repeat offsets, resolution and execution of one record.
module zdec_sequences
  import zdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      seq_start,
  input  seq_cmd_t                  seq_cmd,
  output logic                      seq_done,
  output logic [3:0]                seq_status,
  output logic [13:0]               seq_count,
  output logic [4:0]                seq_mrd_max,
  input  logic                      fse_fill_we,
  input  logic [7:0]                fse_fill_row,
  input  logic [63:0]               fse_fill_ll,
  input  logic [63:0]               fse_fill_ml,
  input  logic [31:0]               fse_fill_of,
  input  logic                      fse_swap,
  output logic                      sr_ring_req,
  output logic [8:0]                sr_ring_row,
  input  logic                      sr_ring_gnt,
  input  logic                      sr_ring_rvalid,
  input  logic [127:0]              sr_ring_rdata,
  output logic                      lbr_req,
  output logic [8:0]                lbr_row,
  input  logic                      lbr_gnt,
  input  logic                      lbr_rvalid,
  input  logic [127:0]              lbr_rdata,
  output pos_t                      lit_free_pos,
  output logic                      mrd_req,
  output logic [2:0]                mrd_dict,
  output logic [7:0]                mrd_row,
  input  logic                      mrd_valid,
  input  logic [255:0]              mrd_data,
  output logic                      out_valid,
  output logic [8*ENGINE_WIDTH-1:0] out_data,
  output logic [3:0]                out_count,
  output logic                      out_last,
  input  logic                      out_credit
);

  localparam int BACKLOG = 32;             // queued entries ahead of the executor's own eight

  typedef enum logic [1:0] {
    F_IDLE,
    F_RUN,
    F_STOP
  } front_state_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_RUN,
    B_STOP,
    B_DONE
  } back_state_t;

  // Two records can be held: the decode side moves on to the next record as soon as the
  // resolver has pushed the stop entry of the last one, while the executor still drains it.
  seq_cmd_t      store [2];
  logic          store_write;            // entry of the next seq_start
  logic [1:0]    front_waiting;          // records the decode side has not taken
  logic [1:0]    back_waiting;           // records the executor has not taken
  logic          front_index;
  logic          back_index;
  logic [1:0]    front_finished;         // per entry, decode side done with the record
  seq_cmd_t      cmd;                    // record on the decode side
  seq_cmd_t      back_cmd;               // record in the executor
  logic          unused_fields;          // each side reads only its own fields
  front_state_t  front_state;
  back_state_t   back_state;
  logic          front_take;
  logic          front_held;
  logic          launch;                 // decode units start
  logic          back_take;
  logic          back_launch;            // executor units start
  logic          back_held;              // record completes with its command status
  logic          swap_pending;
  logic          table_swap;
  logic          resolver_idle;
  logic          front_flush;
  logic          back_flush;
  logic          decode_clk;
  logic          exec_clk;
  logic          decode_enable;
  logic          exec_enable;
  logic          code_rst_n;
  logic          credit_return;          // out_credit, registered ahead of the executor's gate

  // Reader and decoder
  logic [95:0]   window_top;
  logic [8:0]    fill;
  logic [16:0]   remaining;
  logic          reader_ready;
  logic          mark_error;
  logic          reader_idle;
  logic          consume;
  logic [6:0]    consume_bits;
  logic          table_read;
  logic [8:0]    ll_state;
  logic [8:0]    ml_state;
  logic [7:0]    of_state;
  logic [30:0]   ll_entry;
  logic [30:0]   ml_entry;
  logic [30:0]   of_entry;

  // Items and sequences
  logic          item_valid;
  logic          item_ready;
  logic [1:0]    item_kind;
  logic [5:0]    item_ll_code;
  logic [5:0]    item_ml_code;
  logic [4:0]    item_of_code;
  logic [15:0]   item_ll_extra;
  logic [15:0]   item_ml_extra;
  logic [30:0]   item_of_extra;
  logic          code_valid;
  logic          code_ready;
  logic [81:0]   code_data;
  logic          value_valid;
  logic          value_ready;
  logic [1:0]    value_kind;
  logic [16:0]   value_literals;
  logic [16:0]   value_match;
  logic [31:0]   value_offset;

  // Executor
  logic [1:0]    unused_code_level;
  logic [$clog2(BACKLOG+1)-1:0] unused_backlog_level;
  logic [3:0]    unused_entry_level;
  logic [$clog2(BACKLOG+1)-1:0] unused_job_level;
  logic          backlog_valid;
  logic          backlog_ready;
  logic [60:0]   backlog_data;
  logic          entry_in_valid;
  logic          entry_in_ready;
  logic [60:0]   entry_in_data;
  logic          entry_valid;
  logic          entry_ready;
  logic [60:0]   entry_data;
  logic          job_in_valid;
  logic          job_in_ready;
  logic [26:0]   job_in_data;
  logic          job_out_valid;
  logic [27:0]   job_out_data;
  logic          job_valid;
  logic          job_ready;
  logic [26:0]   job_data;
  logic [5:0]    lit_base;
  logic [63:0]   lit_peek;
  logic [5:0]    lit_head;
  logic [6:0]    lit_level;
  logic [3:0]    lit_pop;
  logic          lit_idle;
  logic [5:0]    dict_base;
  logic [63:0]   dict_peek;
  logic [5:0]    dict_head;
  logic [6:0]    dict_level;
  logic [3:0]    dict_pop;
  logic [4:0]    mrd_max;
  logic          dict_idle;
  logic          exec_finished;
  logic [3:0]    exec_status;
  logic [13:0]   exec_count;
  logic          exec_busy;

  // RECORD STORE
  assign cmd      = store[front_index];
  assign back_cmd = store[back_index];

  assign unused_fields = ^{cmd.lit_start, cmd.lit_seg, cmd.dict, back_cmd.nb_seq, back_cmd.seq_start,
                           back_cmd.seq_size, back_cmd.ll_mode, back_cmd.of_mode, back_cmd.ml_mode,
                           back_cmd.ll_rle, back_cmd.of_rle, back_cmd.ml_rle, back_cmd.ll_log,
                           back_cmd.ml_log, back_cmd.of_log, back_cmd.content_size, back_cmd.rep1,
                           back_cmd.rep2, back_cmd.rep3, back_cmd.capacity};

  always_ff @(posedge clk) begin
    if (seq_start) begin
      store[store_write] <= seq_cmd;
    end
  end

  // DECODE SIDE
  assign front_take  = (front_state == F_IDLE) && (front_waiting != 2'd0);
  assign front_held  = (cmd.status != ST_OK);
  assign front_flush = (front_state == F_STOP);
  assign code_rst_n  = rst_n && !launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write    <= 1'b0;
      front_waiting  <= '0;
      front_index    <= 1'b0;
      front_finished <= '0;
      front_state    <= F_IDLE;
      launch         <= 1'b0;
    end else begin
      launch        <= front_take && !front_held;
      front_waiting <= front_waiting + {1'b0, seq_start} - {1'b0, front_take};
      if (seq_start) begin
        store_write                 <= !store_write;
        front_finished[store_write] <= 1'b0;
      end
      case (front_state)
        F_IDLE: begin
          if (front_take && front_held) begin
            front_finished[front_index] <= 1'b1;
            front_index                 <= !front_index;
          end else if (front_take) begin
            front_state <= F_RUN;
          end
        end
        F_RUN: begin
          if (resolver_idle && !launch) begin
            front_state <= F_STOP;
          end
        end
        default: begin
          if (reader_idle) begin
            front_finished[front_index] <= 1'b1;
            front_index                 <= !front_index;
            front_state                 <= F_IDLE;
          end
        end
      endcase
    end
  end

  // TABLE SWAP
  // A swap waits until the decode side has finished the record before, whose reads use the
  // active tables until then.
  assign table_swap = (fse_swap || swap_pending) && (front_state == F_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= (fse_swap || swap_pending) && !table_swap;
    end
  end

  // EXECUTOR SIDE
  assign back_take  = (back_state == B_IDLE) && (back_waiting != 2'd0);
  assign back_flush = (back_state == B_STOP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_waiting <= '0;
      back_index   <= 1'b0;
      back_state   <= B_IDLE;
      back_launch  <= 1'b0;
      back_held    <= 1'b0;
      seq_done     <= 1'b0;
      seq_status   <= ST_OK;
      seq_count    <= '0;
      seq_mrd_max  <= '0;
    end else begin
      back_launch  <= back_take && (back_cmd.status == ST_OK);
      back_waiting <= back_waiting + {1'b0, seq_start} - {1'b0, back_take};
      seq_done     <= 1'b0;
      case (back_state)
        B_IDLE: begin
          if (back_take) begin
            back_held  <= (back_cmd.status != ST_OK);
            back_state <= (back_cmd.status != ST_OK) ? B_STOP : B_RUN;
          end
        end
        B_RUN: begin
          if (exec_finished) begin
            back_state <= B_STOP;
          end
        end
        B_STOP: begin
          if (lit_idle && dict_idle && front_finished[back_index]) begin
            back_state <= B_DONE;
          end
        end
        default: begin
          back_state  <= B_IDLE;
          back_index  <= !back_index;
          seq_done    <= 1'b1;
          seq_status  <= back_held ? back_cmd.status : exec_status;
          seq_count   <= back_held ? 14'd0 : exec_count;
          seq_mrd_max <= back_held ? 5'd0 : mrd_max;
        end
      endcase
    end
  end

  // CLOCK GATES
  // The decode clock runs while a record is on the decode side. The executor clock also runs
  // for queue writes from the resolver, returned output credits and history writes still queued.
  assign decode_enable = !rst_n || (front_state != F_IDLE);
  assign exec_enable   = decode_enable || (back_state != B_IDLE) || credit_return || exec_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_credit;
    end
  end

  zdec_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  zdec_clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (exec_enable),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  // DECODE
  zdec_seq_reader u_reader (
    .clk          (decode_clk),
    .rst_n        (rst_n),
    .start        (launch && (cmd.nb_seq != 17'd0) && (cmd.seq_size != 14'd0)),
    .flush        (front_flush),
    .stream_start (cmd.seq_start),
    .stream_size  (cmd.seq_size),
    .ring_req     (sr_ring_req),
    .ring_row     (sr_ring_row),
    .ring_gnt     (sr_ring_gnt),
    .ring_rvalid  (sr_ring_rvalid),
    .ring_rdata   (sr_ring_rdata),
    .consume      (consume),
    .consume_bits (consume_bits),
    .window_top   (window_top),
    .fill         (fill),
    .remaining    (remaining),
    .ready        (reader_ready),
    .mark_error   (mark_error),
    .idle         (reader_idle)
  );

  zdec_fse_tables u_tables (
    .clk      (clk),
    .rst_n    (rst_n),
    .fill_we  (fse_fill_we),
    .fill_row (fse_fill_row),
    .fill_ll  (fse_fill_ll),
    .fill_ml  (fse_fill_ml),
    .fill_of  (fse_fill_of),
    .swap     (table_swap),
    .ll_mode  (cmd.ll_mode),
    .ml_mode  (cmd.ml_mode),
    .of_mode  (cmd.of_mode),
    .ll_rle   (cmd.ll_rle),
    .ml_rle   (cmd.ml_rle),
    .of_rle   (cmd.of_rle),
    .read     (table_read),
    .ll_state (ll_state),
    .ml_state (ml_state),
    .of_state (of_state),
    .ll_entry (ll_entry),
    .ml_entry (ml_entry),
    .of_entry (of_entry)
  );

  zdec_fse_decoder u_decoder (
    .clk           (decode_clk),
    .rst_n         (rst_n),
    .start         (launch),
    .flush         (front_flush),
    .nb_seq        (cmd.nb_seq),
    .stream_empty  (cmd.seq_size == 14'd0),
    .ll_mode       (cmd.ll_mode),
    .ml_mode       (cmd.ml_mode),
    .of_mode       (cmd.of_mode),
    .ll_log        (cmd.ll_log),
    .ml_log        (cmd.ml_log),
    .of_log        (cmd.of_log),
    .window_top    (window_top),
    .fill          (fill),
    .remaining     (remaining),
    .reader_ready  (reader_ready),
    .mark_error    (mark_error),
    .consume       (consume),
    .consume_bits  (consume_bits),
    .table_read    (table_read),
    .ll_state      (ll_state),
    .ml_state      (ml_state),
    .of_state      (of_state),
    .ll_entry      (ll_entry),
    .ml_entry      (ml_entry),
    .of_entry      (of_entry),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_kind     (item_kind),
    .item_ll_code  (item_ll_code),
    .item_ml_code  (item_ml_code),
    .item_of_code  (item_of_code),
    .item_ll_extra (item_ll_extra),
    .item_ml_extra (item_ml_extra),
    .item_of_extra (item_of_extra)
  );

  zdec_fifo #(
    .WIDTH (82),
    .DEPTH (2)
  ) u_codes (
    .clk       (decode_clk),
    .rst_n     (code_rst_n),
    .in_valid  (item_valid),
    .in_ready  (item_ready),
    .in_data   ({item_of_extra, item_ml_extra, item_ll_extra, item_of_code, item_ml_code,
                 item_ll_code, item_kind}),
    .out_valid (code_valid),
    .out_ready (code_ready),
    .out_data  (code_data),
    .level     (unused_code_level)
  );

  zdec_seq_values u_values (
    .clk          (decode_clk),
    .rst_n        (rst_n),
    .start        (launch),
    .rep1         (cmd.rep1),
    .rep2         (cmd.rep2),
    .rep3         (cmd.rep3),
    .in_valid     (code_valid),
    .in_ready     (code_ready),
    .in_kind      (code_data[1:0]),
    .in_ll_code   (code_data[7:2]),
    .in_ml_code   (code_data[13:8]),
    .in_of_code   (code_data[18:14]),
    .in_ll_extra  (code_data[34:19]),
    .in_ml_extra  (code_data[50:35]),
    .in_of_extra  (code_data[81:51]),
    .out_valid    (value_valid),
    .out_ready    (value_ready),
    .out_kind     (value_kind),
    .out_literals (value_literals),
    .out_match    (value_match),
    .out_offset   (value_offset)
  );

  zdec_seq_resolver u_resolver (
    .clk          (decode_clk),
    .rst_n        (rst_n),
    .start        (launch),
    .lit_count    (cmd.lit_count),
    .capacity     (cmd.capacity),
    .content_size (cmd.content_size),
    .in_valid     (value_valid),
    .in_ready     (value_ready),
    .in_kind      (value_kind),
    .in_literals  (value_literals),
    .in_match     (value_match),
    .in_offset    (value_offset),
    .entry_valid  (entry_in_valid),
    .entry_ready  (entry_in_ready),
    .entry_data   (entry_in_data),
    .job_valid    (job_in_valid),
    .job_ready    (job_in_ready),
    .job_data     (job_in_data),
    .idle         (resolver_idle)
  );

  // EXECUTE
  // The queues carry entries of the next record behind those of the record in the executor.
  // The stop flag ends a record among the entries, and each job carries its record's store
  // entry, so that the dictionary stream takes only jobs of the record in the executor.
  // The backlog lets the decode side run ahead of a record whose execution is the slower part,
  // so that it reaches the next record early. The short queue behind it keeps the planner's
  // entry read to a small multiplexer.
  zdec_fifo #(
    .WIDTH (61),
    .DEPTH (BACKLOG)
  ) u_backlog (
    .clk       (exec_clk),
    .rst_n     (rst_n),
    .in_valid  (entry_in_valid),
    .in_ready  (entry_in_ready),
    .in_data   (entry_in_data),
    .out_valid (backlog_valid),
    .out_ready (backlog_ready),
    .out_data  (backlog_data),
    .level     (unused_backlog_level)
  );

  zdec_fifo #(
    .WIDTH (61),
    .DEPTH (8)
  ) u_entries (
    .clk       (exec_clk),
    .rst_n     (rst_n),
    .in_valid  (backlog_valid),
    .in_ready  (backlog_ready),
    .in_data   (backlog_data),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry_data),
    .level     (unused_entry_level)
  );

  zdec_fifo #(
    .WIDTH (28),
    .DEPTH (BACKLOG)
  ) u_jobs (
    .clk       (exec_clk),
    .rst_n     (rst_n),
    .in_valid  (job_in_valid),
    .in_ready  (job_in_ready),
    .in_data   ({front_index, job_in_data}),
    .out_valid (job_out_valid),
    .out_ready (job_ready),
    .out_data  (job_out_data),
    .level     (unused_job_level)
  );

  assign job_valid = job_out_valid && (job_out_data[27] == back_index) && (back_state == B_RUN) && !back_launch;
  assign job_data  = job_out_data[26:0];

  zdec_exec_literals u_literals (
    .clk          (exec_clk),
    .rst_n        (rst_n),
    .start        (back_launch),
    .flush        (back_flush),
    .finish       ((back_state == B_DONE) && (back_cmd.lit_count != 14'd0)),
    .lit_start    (back_cmd.lit_start),
    .lit_seg      (back_cmd.lit_seg),
    .lbr_req      (lbr_req),
    .lbr_row      (lbr_row),
    .lbr_gnt      (lbr_gnt),
    .lbr_rvalid   (lbr_rvalid),
    .lbr_rdata    (lbr_rdata),
    .pop_count    (lit_pop),
    .peek_base    (lit_base),
    .peek         (lit_peek),
    .head         (lit_head),
    .level        (lit_level),
    .lit_free_pos (lit_free_pos),
    .idle         (lit_idle)
  );

  zdec_exec_dict u_dict (
    .clk       (exec_clk),
    .rst_n     (rst_n),
    .start     (back_launch),
    .flush     (back_flush),
    .dict      (back_cmd.dict),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data  (job_data),
    .mrd_req   (mrd_req),
    .mrd_dict  (mrd_dict),
    .mrd_row   (mrd_row),
    .mrd_valid (mrd_valid),
    .mrd_data  (mrd_data),
    .pop_count (dict_pop),
    .peek_base (dict_base),
    .peek      (dict_peek),
    .head      (dict_head),
    .level     (dict_level),
    .mrd_max   (mrd_max),
    .idle      (dict_idle)
  );

  zdec_exec_core u_core (
    .clk         (exec_clk),
    .rst_n       (rst_n),
    .start       (back_launch),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry_data  (entry_data),
    .lit_base    (lit_base),
    .lit_peek    (lit_peek),
    .lit_head    (lit_head),
    .lit_level   (lit_level),
    .lit_pop     (lit_pop),
    .dict_base   (dict_base),
    .dict_peek   (dict_peek),
    .dict_head   (dict_head),
    .dict_level  (dict_level),
    .dict_pop    (dict_pop),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_count   (out_count),
    .out_last    (out_last),
    .out_credit  (credit_return),
    .finished    (exec_finished),
    .status      (exec_status),
    .count       (exec_count),
    .busy        (exec_busy)
  );

endmodule
