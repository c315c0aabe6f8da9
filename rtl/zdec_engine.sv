// Decoding engine partition: edge registers, record slots, input ring, header parser and literal buffer.
module zdec_engine
  import zdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // JOBS
  input  logic                        job_valid,
  input  logic [4:0]                  job_addr_lo,
  input  logic [13:0]                 job_length,
  input  logic [2:0]                  job_dict,
  input  logic [13:0]                 job_capacity,
  input  logic [13:0]                 job_content_size,
  input  logic [13:0]                 job_rep1,
  input  logic [13:0]                 job_rep2,
  input  logic [13:0]                 job_rep3,
  input  logic [23:0]                 job_tables,

  // RECORD FETCH
  output logic                        rec_req,
  input  logic                        rec_valid,
  input  logic [255:0]                rec_data,
  input  logic                        rec_err,
  input  logic                        rec_last,

  // TABLE FILL
  output logic                        fill_req,
  output logic [2:0]                  fill_dict,
  input  logic                        fill_valid,
  input  logic [255:0]                fill_data,

  // MATCH READ
  output logic                        mrd_req,
  output logic [2:0]                  mrd_dict,
  output logic [7:0]                  mrd_row,
  input  logic                        mrd_valid,
  input  logic [255:0]                mrd_data,

  // OUTPUT
  output logic                        out_valid,
  output logic [8*ENGINE_WIDTH-1:0]   out_data,
  output logic [3:0]                  out_count,
  output logic                        out_last,
  input  logic                        out_credit,

  // RECORD END
  output logic                        done_valid,
  output logic [3:0]                  done_status,
  output logic [13:0]                 done_count,
  output logic [4:0]                  done_mrd_max,
  output logic [9:0]                  done_fill_max,

  // SCAN
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // RESET EDGE REGISTER
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // INPUT EDGE REGISTERS
  logic                      job_valid_q;
  logic [4:0]                job_addr_lo_q;
  logic [13:0]               job_length_q;
  logic [2:0]                job_dict_q;
  logic [13:0]               job_capacity_q;
  logic [13:0]               job_content_size_q;
  logic [13:0]               job_rep1_q;
  logic [13:0]               job_rep2_q;
  logic [13:0]               job_rep3_q;
  logic [23:0]               job_tables_q;
  logic                      rec_valid_q;
  logic [255:0]              rec_data_q;
  logic                      rec_err_q;
  logic                      rec_last_q;
  logic                      fill_valid_q;
  logic [255:0]              fill_data_q;
  logic                      mrd_valid_q;
  logic [255:0]              mrd_data_q;
  logic                      out_credit_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_valid_q  <= 1'b0;
      rec_valid_q  <= 1'b0;
      fill_valid_q <= 1'b0;
      mrd_valid_q  <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      job_valid_q  <= job_valid;
      rec_valid_q  <= rec_valid;
      fill_valid_q <= fill_valid;
      mrd_valid_q  <= mrd_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    job_addr_lo_q      <= job_addr_lo;
    job_length_q       <= job_length;
    job_dict_q         <= job_dict;
    job_capacity_q     <= job_capacity;
    job_content_size_q <= job_content_size;
    job_rep1_q         <= job_rep1;
    job_rep2_q         <= job_rep2;
    job_rep3_q         <= job_rep3;
    job_tables_q       <= job_tables;
    rec_data_q         <= rec_data;
    rec_err_q          <= rec_err;
    rec_last_q         <= rec_last;
    fill_data_q        <= fill_data;
    mrd_data_q         <= mrd_data;
  end

  // UNIT WIRES
  logic                      rec_req_d;
  logic                      fill_req_d;
  logic [2:0]                fill_dict_d;
  logic                      mrd_req_d;
  logic [2:0]                mrd_dict_d;
  logic [7:0]                mrd_row_d;
  logic                      out_valid_d;
  logic [8*ENGINE_WIDTH-1:0] out_data_d;
  logic [3:0]                out_count_d;
  logic                      out_last_d;
  logic                      done_valid_d;
  logic [3:0]                done_status_d;
  logic [13:0]               done_count_d;
  logic [4:0]                done_mrd_max_d;
  logic [9:0]                done_fill_max_d;

  logic [4:0]                arrive_addr_lo;
  logic [5:0]                arrive_first_end;
  logic [9:0]                arrive_rows;
  logic [9:0]                arrive_ring_row;
  logic [4:0]                next_addr_lo;
  logic [5:0]                next_first_end;
  logic [9:0]                next_rows;
  logic [9:0]                next_ring_row;
  logic                      hdr_valid;
  logic [23:0]               hdr_data;
  logic                      mark_valid;
  logic                      mark_last;
  logic                      mark_err;
  logic [1:0]                write_next;
  logic [1:0]                write_valid;
  logic [1:0][7:0]           write_addr;
  logic [1:0][127:0]         write_data;

  // Ring read ports: 0 to 3 literal streams, 4 sequences, 5 header parser
  logic [5:0]                ring_req;
  logic [5:0][8:0]           ring_row;
  logic [5:0]                ring_gnt;
  logic [5:0]                ring_rvalid;
  logic [5:0][127:0]         ring_rdata;

  logic                      parse_start;
  logic [3:0]                parse_status;
  logic [1:0]                parse_type;
  logic [13:0]               parse_size;
  logic [9:0]                parse_ring_row;
  pos_t                      parse_lit_base;
  logic [11:0]               parse_code_lengths;
  logic                      parse_done;
  logic [3:0]                res_status;
  logic                      res_needs_huf;
  logic                      res_needs_fse;
  logic [13:0]               res_lit_span;
  lit_cmd_t                  res_lit_cmd;
  logic [16:0]               res_nb_seq;
  pos_t                      res_seq_start;
  logic [13:0]               res_seq_size;
  logic [1:0]                res_ll_mode;
  logic [1:0]                res_of_mode;
  logic [1:0]                res_ml_mode;
  logic [7:0]                res_ll_rle;
  logic [7:0]                res_of_rle;
  logic [7:0]                res_ml_rle;

  logic                      huf_want;
  logic [1:0]                huf_entry;
  logic [2:0]                huf_dict;
  logic                      fse_want;
  logic [1:0]                fse_entry;
  logic [2:0]                fse_dict;
  logic                      pass_done;
  logic                      pass_fse;
  logic [1:0]                pass_entry;
  logic [9:0]                pass_cycles;

  logic                      huf_fill_we;
  logic [7:0]                huf_fill_row;
  logic [95:0]               huf_fill_data;
  logic                      fse_fill_we;
  logic [7:0]                fse_fill_row;
  logic [63:0]               fse_fill_ll;
  logic [63:0]               fse_fill_ml;
  logic [31:0]               fse_fill_of;

  logic                      lit_start;
  logic                      huf_swap;
  logic                      lit_done;
  logic                      lit_error;
  pos_t                      lit_free_pos;
  logic                      seq_start;
  seq_cmd_t                  seq_cmd;
  logic                      fse_swap;
  logic                      seq_done;
  logic [3:0]                seq_status;
  logic [13:0]               seq_count;
  logic [4:0]                seq_mrd_max;
  pos_t                      seq_free_pos;

  logic                      lbw_req;
  logic [8:0]                lbw_row;
  logic [127:0]              lbw_data;
  logic                      lbw_gnt;
  logic                      lbr_req;
  logic [8:0]                lbr_row;
  logic                      lbr_gnt;
  logic                      lbr_rvalid;
  logic [127:0]              lbr_rdata;

  // RECORD SLOTS
  zdec_slot u_slot (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .job_valid          (job_valid_q),
    .job_addr_lo        (job_addr_lo_q),
    .job_length         (job_length_q),
    .job_dict           (job_dict_q),
    .job_capacity       (job_capacity_q),
    .job_content_size   (job_content_size_q),
    .job_rep1           (job_rep1_q),
    .job_rep2           (job_rep2_q),
    .job_rep3           (job_rep3_q),
    .job_tables         (job_tables_q),
    .rec_req            (rec_req_d),
    .beat_valid         (rec_valid_q),
    .beat_last          (rec_last_q),
    .arrive_addr_lo     (arrive_addr_lo),
    .arrive_first_end   (arrive_first_end),
    .arrive_rows        (arrive_rows),
    .arrive_ring_row    (arrive_ring_row),
    .next_addr_lo       (next_addr_lo),
    .next_first_end     (next_first_end),
    .next_rows          (next_rows),
    .next_ring_row      (next_ring_row),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data),
    .mark_valid         (mark_valid),
    .mark_last          (mark_last),
    .mark_err           (mark_err),
    .parse_start        (parse_start),
    .parse_status       (parse_status),
    .parse_type         (parse_type),
    .parse_size         (parse_size),
    .parse_ring_row     (parse_ring_row),
    .parse_lit_base     (parse_lit_base),
    .parse_code_lengths (parse_code_lengths),
    .parse_done         (parse_done),
    .res_status         (res_status),
    .res_needs_huf      (res_needs_huf),
    .res_needs_fse      (res_needs_fse),
    .res_lit_span       (res_lit_span),
    .res_lit_cmd        (res_lit_cmd),
    .res_nb_seq         (res_nb_seq),
    .res_seq_start      (res_seq_start),
    .res_seq_size       (res_seq_size),
    .res_ll_mode        (res_ll_mode),
    .res_of_mode        (res_of_mode),
    .res_ml_mode        (res_ml_mode),
    .res_ll_rle         (res_ll_rle),
    .res_of_rle         (res_of_rle),
    .res_ml_rle         (res_ml_rle),
    .huf_want           (huf_want),
    .huf_entry          (huf_entry),
    .huf_dict           (huf_dict),
    .fse_want           (fse_want),
    .fse_entry          (fse_entry),
    .fse_dict           (fse_dict),
    .pass_done          (pass_done),
    .pass_fse           (pass_fse),
    .pass_entry         (pass_entry),
    .pass_cycles        (pass_cycles),
    .lit_start          (lit_start),
    .huf_swap           (huf_swap),
    .lit_done           (lit_done),
    .lit_error          (lit_error),
    .lit_free_pos       (lit_free_pos),
    .seq_start          (seq_start),
    .seq_cmd            (seq_cmd),
    .fse_swap           (fse_swap),
    .seq_done           (seq_done),
    .seq_status         (seq_status),
    .seq_count          (seq_count),
    .seq_mrd_max        (seq_mrd_max),
    .seq_free_pos       (seq_free_pos),
    .done_valid         (done_valid_d),
    .done_status        (done_status_d),
    .done_count         (done_count_d),
    .done_mrd_max       (done_mrd_max_d),
    .done_fill_max      (done_fill_max_d)
  );

  // INPUT RING
  zdec_ring_align u_ring_align (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (rec_valid_q),
    .beat_data      (rec_data_q),
    .beat_last      (rec_last_q),
    .beat_err       (rec_err_q),
    .rec_addr_lo    (arrive_addr_lo),
    .rec_first_end  (arrive_first_end),
    .rec_rows       (arrive_rows),
    .rec_ring_row   (arrive_ring_row),
    .next_addr_lo   (next_addr_lo),
    .next_first_end (next_first_end),
    .next_rows      (next_rows),
    .next_ring_row  (next_ring_row),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .mark_valid     (mark_valid),
    .mark_last      (mark_last),
    .mark_err       (mark_err),
    .write_next     (write_next),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  zdec_ring #(
    .PORTS (6)
  ) u_ring (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_next  (write_next),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_req    (ring_req),
    .read_row    (ring_row),
    .read_gnt    (ring_gnt),
    .read_rvalid (ring_rvalid),
    .read_rdata  (ring_rdata)
  );

  // HEADER PARSER
  zdec_hdr_parse u_hdr_parse (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (parse_start),
    .in_status       (parse_status),
    .in_type         (parse_type),
    .in_size         (parse_size),
    .in_ring_row     (parse_ring_row),
    .in_lit_base     (parse_lit_base),
    .in_code_lengths (parse_code_lengths),
    .ring_req        (ring_req[5]),
    .ring_row        (ring_row[5]),
    .ring_gnt        (ring_gnt[5]),
    .ring_rvalid     (ring_rvalid[5]),
    .ring_rdata      (ring_rdata[5]),
    .done            (parse_done),
    .status          (res_status),
    .needs_huf       (res_needs_huf),
    .needs_fse       (res_needs_fse),
    .lit_span        (res_lit_span),
    .lit_cmd         (res_lit_cmd),
    .nb_seq          (res_nb_seq),
    .seq_start       (res_seq_start),
    .seq_size        (res_seq_size),
    .ll_mode         (res_ll_mode),
    .of_mode         (res_of_mode),
    .ml_mode         (res_ml_mode),
    .ll_rle          (res_ll_rle),
    .of_rle          (res_of_rle),
    .ml_rle          (res_ml_rle)
  );

  // TABLE FILL
  zdec_fill u_fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .huf_want      (huf_want),
    .huf_entry     (huf_entry),
    .huf_dict      (huf_dict),
    .fse_want      (fse_want),
    .fse_entry     (fse_entry),
    .fse_dict      (fse_dict),
    .fill_req      (fill_req_d),
    .fill_dict     (fill_dict_d),
    .row_valid     (fill_valid_q),
    .row_data      (fill_data_q),
    .huf_fill_we   (huf_fill_we),
    .huf_fill_row  (huf_fill_row),
    .huf_fill_data (huf_fill_data),
    .fse_fill_we   (fse_fill_we),
    .fse_fill_row  (fse_fill_row),
    .fse_fill_ll   (fse_fill_ll),
    .fse_fill_ml   (fse_fill_ml),
    .fse_fill_of   (fse_fill_of),
    .pass_done     (pass_done),
    .pass_fse      (pass_fse),
    .pass_entry    (pass_entry),
    .pass_cycles   (pass_cycles)
  );

  // LITERAL BUFFER
  zdec_litbuf u_litbuf (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lbw_req    (lbw_req),
    .lbw_row    (lbw_row),
    .lbw_data   (lbw_data),
    .lbw_gnt    (lbw_gnt),
    .lbr_req    (lbr_req),
    .lbr_row    (lbr_row),
    .lbr_gnt    (lbr_gnt),
    .lbr_rvalid (lbr_rvalid),
    .lbr_rdata  (lbr_rdata)
  );

  // LITERAL PATH
  zdec_literals u_literals (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lit_start      (lit_start),
    .lit_cmd        (res_lit_cmd),
    .lit_done       (lit_done),
    .lit_error      (lit_error),
    .huf_fill_we    (huf_fill_we),
    .huf_fill_row   (huf_fill_row),
    .huf_fill_data  (huf_fill_data),
    .huf_swap       (huf_swap),
    .lr_ring_req    (ring_req[3:0]),
    .lr_ring_row    (ring_row[3:0]),
    .lr_ring_gnt    (ring_gnt[3:0]),
    .lr_ring_rvalid (ring_rvalid[3:0]),
    .lr_ring_rdata  (ring_rdata[3:0]),
    .lbw_req        (lbw_req),
    .lbw_row        (lbw_row),
    .lbw_data       (lbw_data),
    .lbw_gnt        (lbw_gnt),
    .lit_free_pos   (lit_free_pos)
  );

  // SEQUENCE PATH
  zdec_sequences u_sequences (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .seq_start      (seq_start),
    .seq_cmd        (seq_cmd),
    .seq_done       (seq_done),
    .seq_status     (seq_status),
    .seq_count      (seq_count),
    .seq_mrd_max    (seq_mrd_max),
    .fse_fill_we    (fse_fill_we),
    .fse_fill_row   (fse_fill_row),
    .fse_fill_ll    (fse_fill_ll),
    .fse_fill_ml    (fse_fill_ml),
    .fse_fill_of    (fse_fill_of),
    .fse_swap       (fse_swap),
    .sr_ring_req    (ring_req[4]),
    .sr_ring_row    (ring_row[4]),
    .sr_ring_gnt    (ring_gnt[4]),
    .sr_ring_rvalid (ring_rvalid[4]),
    .sr_ring_rdata  (ring_rdata[4]),
    .lbr_req        (lbr_req),
    .lbr_row        (lbr_row),
    .lbr_gnt        (lbr_gnt),
    .lbr_rvalid     (lbr_rvalid),
    .lbr_rdata      (lbr_rdata),
    .lit_free_pos   (seq_free_pos),
    .mrd_req        (mrd_req_d),
    .mrd_dict       (mrd_dict_d),
    .mrd_row        (mrd_row_d),
    .mrd_valid      (mrd_valid_q),
    .mrd_data       (mrd_data_q),
    .out_valid      (out_valid_d),
    .out_data       (out_data_d),
    .out_count      (out_count_d),
    .out_last       (out_last_d),
    .out_credit     (out_credit_q)
  );

  // OUTPUT EDGE REGISTERS
  // Fields load only with their valid, so that no output is unknown after reset. The outputs also
  // take the reset straight from the pin, so that they are quiet from the first cycle of a reset.
  logic outputs_reset;

  assign outputs_reset = !rst_n || !core_rst_n;

  always_ff @(posedge clk) begin
    if (outputs_reset) begin
      rec_req       <= 1'b0;
      fill_req      <= 1'b0;
      fill_dict     <= '0;
      mrd_req       <= 1'b0;
      mrd_dict      <= '0;
      mrd_row       <= '0;
      out_valid     <= 1'b0;
      out_count     <= '0;
      out_last      <= 1'b0;
      done_valid    <= 1'b0;
      done_status   <= '0;
      done_count    <= '0;
      done_mrd_max  <= '0;
      done_fill_max <= '0;
    end else begin
      rec_req    <= rec_req_d;
      fill_req   <= fill_req_d;
      mrd_req    <= mrd_req_d;
      out_valid  <= out_valid_d;
      done_valid <= done_valid_d;
      if (fill_req_d) begin
        fill_dict <= fill_dict_d;
      end
      if (mrd_req_d) begin
        mrd_dict <= mrd_dict_d;
        mrd_row  <= mrd_row_d;
      end
      if (out_valid_d) begin
        out_count <= out_count_d;
        out_last  <= out_last_d;
      end
      if (done_valid_d) begin
        done_status   <= done_status_d;
        done_count    <= done_count_d;
        done_mrd_max  <= done_mrd_max_d;
        done_fill_max <= done_fill_max_d;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid_d) begin
      out_data <= out_data_d;
    end
  end

endmodule
