// Record bookkeeping: job table, ring allocation, the P, L and S slots and record completion.
module zdec_slot
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // JOB INTAKE
  input  logic         job_valid,
  input  logic [4:0]   job_addr_lo,
  input  logic [13:0]  job_length,
  input  logic [2:0]   job_dict,
  input  logic [13:0]  job_capacity,
  input  logic [13:0]  job_content_size,
  input  logic [13:0]  job_rep1,
  input  logic [13:0]  job_rep2,
  input  logic [13:0]  job_rep3,
  input  logic [23:0]  job_tables,

  // FETCH
  output logic         rec_req,

  // ARRIVAL
  input  logic         beat_valid,
  input  logic         beat_last,
  output logic [4:0]   arrive_addr_lo,
  output logic [5:0]   arrive_first_end,
  output logic [9:0]   arrive_rows,
  output logic [9:0]   arrive_ring_row,
  output logic [4:0]   next_addr_lo,
  output logic [5:0]   next_first_end,
  output logic [9:0]   next_rows,
  output logic [9:0]   next_ring_row,
  input  logic         hdr_valid,
  input  logic [23:0]  hdr_data,
  input  logic         mark_valid,
  input  logic         mark_last,
  input  logic         mark_err,

  // HEADER PARSER
  output logic         parse_start,
  output logic [3:0]   parse_status,
  output logic [1:0]   parse_type,
  output logic [13:0]  parse_size,
  output logic [9:0]   parse_ring_row,
  output pos_t         parse_lit_base,
  output logic [11:0]  parse_code_lengths,
  input  logic         parse_done,
  input  logic [3:0]   res_status,
  input  logic         res_needs_huf,
  input  logic         res_needs_fse,
  input  logic [13:0]  res_lit_span,
  input  lit_cmd_t     res_lit_cmd,
  input  logic [16:0]  res_nb_seq,
  input  pos_t         res_seq_start,
  input  logic [13:0]  res_seq_size,
  input  logic [1:0]   res_ll_mode,
  input  logic [1:0]   res_of_mode,
  input  logic [1:0]   res_ml_mode,
  input  logic [7:0]   res_ll_rle,
  input  logic [7:0]   res_of_rle,
  input  logic [7:0]   res_ml_rle,

  // TABLE FILLS
  output logic         huf_want,
  output logic [1:0]   huf_entry,
  output logic [2:0]   huf_dict,
  output logic         fse_want,
  output logic [1:0]   fse_entry,
  output logic [2:0]   fse_dict,
  input  logic         pass_done,
  input  logic         pass_fse,
  input  logic [1:0]   pass_entry,
  input  logic [9:0]   pass_cycles,

  // LITERAL PATH
  output logic         lit_start,
  output logic         huf_swap,
  input  logic         lit_done,
  input  logic         lit_error,
  output pos_t         lit_free_pos,

  // SEQUENCE PATH
  output logic         seq_start,
  output seq_cmd_t     seq_cmd,
  output logic         fse_swap,
  input  logic         seq_done,
  input  logic [3:0]   seq_status,
  input  logic [13:0]  seq_count,
  input  logic [4:0]   seq_mrd_max,
  input  pos_t         seq_free_pos,

  // RECORD END
  output logic         done_valid,
  output logic [3:0]   done_status,
  output logic [13:0]  done_count,
  output logic [4:0]   done_mrd_max,
  output logic [9:0]   done_fill_max
);

  localparam int ENTRIES = 4;               // one more than SLOTS, so pointers never lap

  // JOB TABLE
  logic [4:0]   entry_addr_lo   [ENTRIES];
  logic [13:0]  entry_length    [ENTRIES];
  logic [9:0]   entry_rows      [ENTRIES];
  logic [2:0]   entry_dict      [ENTRIES];
  logic [13:0]  entry_capacity  [ENTRIES];
  logic [13:0]  entry_content   [ENTRIES];
  logic [13:0]  entry_rep1      [ENTRIES];
  logic [13:0]  entry_rep2      [ENTRIES];
  logic [13:0]  entry_rep3      [ENTRIES];
  logic [23:0]  entry_tables    [ENTRIES];
  logic [9:0]   entry_ring_row  [ENTRIES];
  logic [1:0]   entry_blk_type  [ENTRIES];
  logic [13:0]  entry_blk_size  [ENTRIES];
  logic [9:0]   entry_fill_max  [ENTRIES];
  logic [ENTRIES-1:0] entry_arrived;
  logic [ENTRIES-1:0] entry_rd_err;
  logic [ENTRIES-1:0] entry_blk_bad;
  logic [ENTRIES-1:0] entry_needs_huf;
  logic [ENTRIES-1:0] entry_needs_fse;
  logic [ENTRIES-1:0] entry_huf_done;
  logic [ENTRIES-1:0] entry_fse_done;

  // POINTERS
  logic [1:0]   write_ptr;
  logic [1:0]   fetch_ptr;
  logic [1:0]   arrive_ptr;
  logic [1:0]   mark_entry;
  logic [1:0]   p_ptr;
  logic [1:0]   l_ptr;
  logic [1:0]   start_ptr;                  // record of the last seq_start
  logic [1:0]   s_ptr;                      // oldest record in the sequence path
  logic [1:0]   s_next_ptr;                 // record behind it
  logic         l_busy;
  logic         s_busy;
  logic         s_next_busy;
  logic         s_next_swap;                // its FSE tables may not be swapped in yet

  // RING SPACE
  logic [9:0]   alloc_row;
  logic [10:0]  ring_space;                 // free rows, 0 to 512
  logic         fetch_go;
  logic         release_valid;
  logic [9:0]   release_rows;

  // HEADER CHECK STAGE
  logic         check_valid;
  logic [1:0]   check_entry;
  logic [23:1]  check_hdr;                  // Last_Block is ignored
  logic [1:0]   check_type;
  logic [20:0]  check_size;
  logic         check_bad;
  logic [13:0]  check_length;

  // ARRIVAL DELAY
  logic [1:0]   arrive_delay;
  logic [1:0][1:0] arrive_delay_entry;

  // PARSE AND SLOT STEPS
  logic         parse_busy;
  logic         parsed;                     // parse result belongs to the P record
  logic         p_valid;
  logic         advance_pl;
  logic         advance_ls;
  logic [1:0]   pl_step;
  logic [1:0]   ls_step;
  logic         lit_finished;
  pos_t         lit_alloc;
  pos_t         lit_floor;
  pos_t         l_lit_end;
  pos_t         s_lit_end;
  pos_t         s_next_lit_end;
  pos_t         free_distance;
  pos_t         s_lit_span;

  // L RECORD, SEQUENCE PART
  logic [3:0]   l_status;
  logic [16:0]  l_nb_seq;
  pos_t         l_seq_start;
  logic [13:0]  l_seq_size;
  logic [1:0]   l_ll_mode;
  logic [1:0]   l_of_mode;
  logic [1:0]   l_ml_mode;
  logic [7:0]   l_ll_rle;
  logic [7:0]   l_of_rle;
  logic [7:0]   l_ml_rle;
  logic [13:0]  l_lit_count;
  pos_t [3:0]   l_lit_start;
  logic [3:0][13:0] l_lit_seg;
  logic         l_lit_go;
  logic         unused_inputs;

  // Last_Block and the literal fields that only the literal path reads
  assign unused_inputs = ^{hdr_data[0], res_lit_cmd.rle_byte, res_lit_cmd.src_start, res_lit_cmd.src_size,
                           res_lit_cmd.len_a, res_lit_cmd.len_b, res_lit_cmd.len_c};

  // FETCH
  assign fetch_go = (fetch_ptr != write_ptr) && ({1'b0, entry_rows[fetch_ptr]} <= ring_space);

  // ARRIVING RECORD PARAMETERS
  // The realigner follows the registered set between records and takes the set of the record after
  // it at a last beat, for records that arrive back to back.
  logic [1:0] arrive_next;
  logic [1:0] arrive_after;

  assign arrive_next  = arrive_ptr + {1'b0, beat_valid && beat_last};
  assign arrive_after = arrive_ptr + 2'd1;

  always_ff @(posedge clk) begin
    arrive_addr_lo   <= entry_addr_lo[arrive_next];
    arrive_first_end <= {1'b0, entry_addr_lo[arrive_next]} + 6'd19;
    arrive_rows      <= entry_rows[arrive_next];
    arrive_ring_row  <= entry_ring_row[arrive_next];
  end

  assign next_addr_lo   = entry_addr_lo[arrive_after];
  assign next_first_end = {1'b0, entry_addr_lo[arrive_after]} + 6'd19;
  assign next_rows      = entry_rows[arrive_after];
  assign next_ring_row  = entry_ring_row[arrive_after];

  // BLOCK HEADER CHECK
  always_comb begin
    check_type   = check_hdr[2:1];
    check_size   = check_hdr[23:3];
    check_length = entry_length[check_entry];
    case (check_type)
      2'd0, 2'd2: check_bad = (check_size > 21'd8192) || ((check_size[13:0] + 14'd3) != check_length);
      2'd1:       check_bad = (check_size > 21'd8192) || (check_length != 14'd4);
      default:    check_bad = 1'b1;
    endcase
  end

  // SLOT ADVANCE
  assign p_valid    = (p_ptr != write_ptr);
  assign advance_pl = parsed && !l_busy && (pl_step == 2'd0) &&
                      (!entry_needs_huf[p_ptr] || entry_huf_done[p_ptr]);
  assign advance_ls = l_busy && lit_finished && !s_next_busy && (ls_step == 2'd0) && (pl_step == 2'd0) &&
                      (!entry_needs_fse[l_ptr] || entry_fse_done[l_ptr]);

  // PARSER REQUEST
  always_comb begin
    parse_start        = p_valid && entry_arrived[p_ptr] && !parse_busy && !parsed && (pl_step == 2'd0);
    if (entry_rd_err[p_ptr]) begin
      parse_status = ST_READ_ERROR;
    end else if (entry_blk_bad[p_ptr]) begin
      parse_status = ST_CORRUPT;
    end else begin
      parse_status = ST_OK;
    end
    parse_type         = entry_blk_type[p_ptr];
    parse_size         = entry_blk_size[p_ptr];
    parse_ring_row     = entry_ring_row[p_ptr];
    parse_lit_base     = lit_alloc;
    parse_code_lengths = entry_tables[p_ptr][23:12];
  end

  // FILL REQUESTS
  // A shadow table is free for a record once every older record that needs that table has swapped it in.
  // The sequence path swaps the FSE tables of a second record only when the decode of the first has
  // finished, which is before the first record's seq_done, so until then no FSE pass may start.
  always_comb begin
    huf_want  = parsed && entry_needs_huf[p_ptr] && !entry_huf_done[p_ptr];
    huf_entry = p_ptr;
    huf_dict  = entry_dict[p_ptr];
    if (l_busy && entry_needs_fse[l_ptr]) begin
      fse_want  = !entry_fse_done[l_ptr];
      fse_entry = l_ptr;
    end else begin
      fse_want  = parsed && entry_needs_fse[p_ptr] && !entry_fse_done[p_ptr];
      fse_entry = p_ptr;
    end
    if (s_next_busy && s_next_swap) begin
      fse_want = 1'b0;
    end
    fse_dict = entry_dict[fse_entry];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      fetch_ptr      <= '0;
      arrive_ptr     <= '0;
      p_ptr          <= '0;
      l_ptr          <= '0;
      start_ptr      <= '0;
      s_ptr          <= '0;
      s_next_ptr     <= '0;
      l_busy         <= 1'b0;
      s_busy         <= 1'b0;
      s_next_busy    <= 1'b0;
      s_next_swap    <= 1'b0;
      alloc_row      <= '0;
      ring_space     <= 11'd512;
      release_valid  <= 1'b0;
      rec_req        <= 1'b0;
      check_valid    <= 1'b0;
      arrive_delay   <= '0;
      entry_arrived  <= '0;
      entry_huf_done <= '0;
      entry_fse_done <= '0;
      parse_busy     <= 1'b0;
      parsed         <= 1'b0;
      pl_step        <= '0;
      ls_step        <= '0;
      lit_finished   <= 1'b0;
      lit_alloc      <= '0;
      lit_floor      <= '0;
      lit_start      <= 1'b0;
      huf_swap       <= 1'b0;
      seq_start      <= 1'b0;
      fse_swap       <= 1'b0;
      done_valid     <= 1'b0;
    end else begin
      // Intake
      if (job_valid) begin
        write_ptr                 <= write_ptr + 2'd1;
        entry_arrived[write_ptr]  <= 1'b0;
        entry_huf_done[write_ptr] <= 1'b0;
        entry_fse_done[write_ptr] <= 1'b0;
      end

      // Fetch and ring space
      rec_req <= fetch_go;
      if (fetch_go) begin
        fetch_ptr <= fetch_ptr + 2'd1;
        alloc_row <= alloc_row + entry_rows[fetch_ptr];
      end
      release_valid <= seq_done;
      ring_space    <= ring_space - (fetch_go ? {1'b0, entry_rows[fetch_ptr]} : 11'd0)
                                  + (release_valid ? {1'b0, release_rows} : 11'd0);

      // Arrival
      if (beat_valid && beat_last) begin
        arrive_ptr <= arrive_ptr + 2'd1;
      end
      check_valid  <= hdr_valid;
      arrive_delay <= {arrive_delay[0], mark_last};
      if (arrive_delay[1]) begin
        entry_arrived[arrive_delay_entry[1]] <= 1'b1;
      end

      // Parse
      if (parse_start) begin
        parse_busy <= 1'b1;
      end
      if (parse_done) begin
        parse_busy <= 1'b0;
        parsed     <= 1'b1;
      end

      // Fill passes
      if (pass_done && !pass_fse) begin
        entry_huf_done[pass_entry] <= 1'b1;
      end
      if (pass_done && pass_fse) begin
        entry_fse_done[pass_entry] <= 1'b1;
      end

      // P to L: swap the Huffman tables, then start the literals a cycle later.
      huf_swap  <= 1'b0;
      lit_start <= 1'b0;
      // The parse result stays in place until the literal command has been taken.
      if (advance_pl) begin
        parsed    <= 1'b0;
        l_busy    <= 1'b1;
        l_ptr     <= p_ptr;
        p_ptr     <= p_ptr + 2'd1;
        lit_alloc <= lit_alloc + res_lit_span;
        huf_swap  <= entry_needs_huf[p_ptr];
        pl_step   <= 2'd1;
      end
      if (pl_step == 2'd1) begin
        lit_start    <= l_lit_go;
        lit_finished <= !l_lit_go;
        pl_step      <= 2'd2;
      end
      if (pl_step == 2'd2) begin
        pl_step <= 2'd0;
      end
      if (lit_done) begin
        lit_finished <= 1'b1;
      end

      // Record end
      done_valid <= seq_done;
      if (seq_done) begin
        lit_floor   <= s_lit_end;
        s_busy      <= s_next_busy;
        s_ptr       <= s_next_ptr;
        s_lit_end   <= s_next_lit_end;
        s_next_busy <= 1'b0;
      end

      // L to S: swap the FSE tables, then start the sequences a cycle later. The sequence path
      // takes a second record while it still executes the first.
      fse_swap  <= 1'b0;
      seq_start <= 1'b0;
      if (advance_ls) begin
        start_ptr <= l_ptr;
        fse_swap  <= entry_needs_fse[l_ptr];
        ls_step   <= 2'd1;
        if (s_busy && !seq_done) begin
          s_next_busy    <= 1'b1;
          s_next_ptr     <= l_ptr;
          s_next_lit_end <= l_lit_end;
          s_next_swap    <= entry_needs_fse[l_ptr];
        end else begin
          s_busy    <= 1'b1;
          s_ptr     <= l_ptr;
          s_lit_end <= l_lit_end;
        end
      end
      if (ls_step == 2'd1) begin
        seq_start <= 1'b1;
        ls_step   <= 2'd2;
      end
      if (ls_step == 2'd2) begin
        l_busy       <= 1'b0;
        lit_finished <= 1'b0;
        ls_step      <= 2'd0;
      end
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk) begin
    if (job_valid) begin
      entry_addr_lo[write_ptr]  <= job_addr_lo;
      entry_length[write_ptr]   <= job_length;
      entry_rows[write_ptr]     <= 10'((job_length + 14'd12) >> 4);
      entry_dict[write_ptr]     <= job_dict;
      entry_capacity[write_ptr] <= job_capacity;
      entry_content[write_ptr]  <= job_content_size;
      entry_rep1[write_ptr]     <= job_rep1;
      entry_rep2[write_ptr]     <= job_rep2;
      entry_rep3[write_ptr]     <= job_rep3;
      entry_tables[write_ptr]   <= job_tables;
      entry_rd_err[write_ptr]   <= 1'b0;
      entry_blk_bad[write_ptr]  <= 1'b0;
      entry_fill_max[write_ptr] <= '0;
    end
    if (fetch_go) begin
      entry_ring_row[fetch_ptr] <= alloc_row;
    end
    if (beat_valid) begin
      mark_entry <= arrive_ptr;
    end
    if (mark_valid && mark_err) begin
      entry_rd_err[mark_entry] <= 1'b1;
    end
    if (hdr_valid) begin
      check_hdr   <= hdr_data[23:1];
      check_entry <= mark_entry;
    end
    if (check_valid) begin
      entry_blk_type[check_entry] <= check_type;
      entry_blk_size[check_entry] <= check_size[13:0];
      entry_blk_bad[check_entry]  <= check_bad;
    end
    arrive_delay_entry <= {arrive_delay_entry[0], mark_entry};
    if (parse_done) begin
      entry_needs_huf[p_ptr] <= res_needs_huf;
      entry_needs_fse[p_ptr] <= res_needs_fse;
    end
    if (pass_done && (pass_cycles > entry_fill_max[pass_entry])) begin
      entry_fill_max[pass_entry] <= pass_cycles;
    end
  end

  // L RECORD CAPTURE
  always_ff @(posedge clk) begin
    if (advance_pl) begin
      l_status    <= res_status;
      l_nb_seq    <= res_nb_seq;
      l_seq_start <= res_seq_start;
      l_seq_size  <= res_seq_size;
      l_ll_mode   <= res_ll_mode;
      l_of_mode   <= res_of_mode;
      l_ml_mode   <= res_ml_mode;
      l_ll_rle    <= res_ll_rle;
      l_of_rle    <= res_of_rle;
      l_ml_rle    <= res_ml_rle;
      l_lit_count <= res_lit_cmd.count;
      l_lit_start <= res_lit_cmd.dst_start;
      l_lit_seg   <= res_lit_cmd.dst_count;
      l_lit_end   <= lit_alloc + res_lit_span;
      l_lit_go    <= (res_status == ST_OK) && (res_lit_cmd.mode != LIT_NONE);
    end else if (lit_done && lit_error && (l_status == ST_OK)) begin
      l_status <= ST_CORRUPT;
    end
  end

  // SEQUENCE COMMAND
  always_comb begin
    seq_cmd              = '0;
    seq_cmd.status       = l_status;
    seq_cmd.nb_seq       = l_nb_seq;
    seq_cmd.seq_start    = l_seq_start;
    seq_cmd.seq_size     = l_seq_size;
    seq_cmd.ll_mode      = l_ll_mode;
    seq_cmd.of_mode      = l_of_mode;
    seq_cmd.ml_mode      = l_ml_mode;
    seq_cmd.ll_rle       = l_ll_rle;
    seq_cmd.of_rle       = l_of_rle;
    seq_cmd.ml_rle       = l_ml_rle;
    seq_cmd.ll_log       = entry_tables[start_ptr][3:0];
    seq_cmd.ml_log       = entry_tables[start_ptr][7:4];
    seq_cmd.of_log       = entry_tables[start_ptr][11:8];
    seq_cmd.lit_count    = l_lit_count;
    seq_cmd.lit_start    = l_lit_start;
    seq_cmd.lit_seg      = l_lit_seg;
    seq_cmd.dict         = entry_dict[start_ptr];
    seq_cmd.content_size = entry_content[start_ptr];
    seq_cmd.rep1         = entry_rep1[start_ptr];
    seq_cmd.rep2         = entry_rep2[start_ptr];
    seq_cmd.rep3         = entry_rep3[start_ptr];
    seq_cmd.capacity     = entry_capacity[start_ptr];
  end

  // LITERAL-BUFFER SPACE
  // The sequence path may leave a record's literals unread (OVERFLOW or CORRUPT) and does not count the
  // row padding, so the free position passed to the literal writer is the sequence path's own position
  // held between the start and the end of the oldest S record's literals, and the released end when S
  // is empty.
  assign free_distance = seq_free_pos - lit_floor;
  assign s_lit_span    = s_lit_end - lit_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_free_pos <= '0;
    end else if (!s_busy || free_distance[13]) begin
      lit_free_pos <= lit_floor;
    end else if (free_distance > s_lit_span) begin
      lit_free_pos <= s_lit_end;
    end else begin
      lit_free_pos <= seq_free_pos;
    end
  end

  // RECORD END
  always_ff @(posedge clk) begin
    if (seq_done) begin
      release_rows  <= entry_rows[s_ptr];
      done_status   <= seq_status;
      done_count    <= seq_count;
      done_mrd_max  <= seq_mrd_max;
      done_fill_max <= entry_fill_max[s_ptr];
    end
  end

endmodule
