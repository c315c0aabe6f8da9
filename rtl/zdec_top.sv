// Top level of the record decoder.
module zdec_top
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTORS AND COMPLETIONS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // AXI READ
  output logic         axi_rd_arvalid,
  input  logic         axi_rd_arready,
  output logic [39:0]  axi_rd_araddr,
  output logic [3:0]   axi_rd_arid,
  output logic [7:0]   axi_rd_arlen,
  output logic [2:0]   axi_rd_arsize,
  output logic [1:0]   axi_rd_arburst,
  input  logic         axi_rd_rvalid,
  output logic         axi_rd_rready,
  input  logic [255:0] axi_rd_rdata,
  input  logic [3:0]   axi_rd_rid,
  input  logic [1:0]   axi_rd_rresp,
  input  logic         axi_rd_rlast,

  // AXI WRITE
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [39:0]  axi_wr_awaddr,
  output logic [3:0]   axi_wr_awid,
  output logic [7:0]   axi_wr_awlen,
  output logic [2:0]   axi_wr_awsize,
  output logic [1:0]   axi_wr_awburst,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  output logic [255:0] axi_wr_wdata,
  output logic [31:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready,
  input  logic [3:0]   axi_wr_bid,
  input  logic [1:0]   axi_wr_bresp,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  zdec_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_rst_n)
  );

  zdec_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .rst_sync_n (port_rst_n)
  );

  // ENGINE-SIDE SIGNALS OF THE TOP UNITS
  logic [ENGINES-1:0]                     job_valid;
  logic [4:0]                             job_addr_lo;
  logic [13:0]                            job_length;
  logic [2:0]                             job_dict;
  logic [13:0]                            job_capacity;
  logic [13:0]                            job_content_size;
  logic [13:0]                            job_rep1;
  logic [13:0]                            job_rep2;
  logic [13:0]                            job_rep3;
  logic [23:0]                            job_tables;
  logic [ENGINES-1:0]                     rec_req;
  logic [ENGINES-1:0]                     rec_valid;
  logic [255:0]                           rec_data;
  logic                                   rec_err;
  logic                                   rec_last;
  logic [ENGINES-1:0]                     fill_req;
  logic [ENGINES-1:0][2:0]                fill_dict;
  logic [ENGINES-1:0]                     fill_valid;
  logic [ENGINES-1:0][255:0]              fill_data;
  logic [ENGINES-1:0]                     mrd_req;
  logic [ENGINES-1:0][2:0]                mrd_dict;
  logic [ENGINES-1:0][7:0]                mrd_row;
  logic [ENGINES-1:0]                     mrd_valid;
  logic [ENGINES-1:0][255:0]              mrd_data;
  logic [ENGINES-1:0]                     out_valid;
  logic [ENGINES-1:0][8*ENGINE_WIDTH-1:0] out_data;
  logic [ENGINES-1:0][3:0]                out_count;
  logic [ENGINES-1:0]                     out_last;
  logic [ENGINES-1:0]                     out_credit;
  logic [ENGINES-1:0]                     done_valid;
  logic [ENGINES-1:0][3:0]                done_status;
  logic [ENGINES-1:0][13:0]               done_count;
  logic [ENGINES-1:0][4:0]                done_mrd_max;
  logic [ENGINES-1:0][9:0]                done_fill_max;

  // ENGINE PINS
  logic [ENGINES-1:0]                     eng_rst_n;
  logic [ENGINES-1:0]                     eng_job_valid;
  logic [ENGINES-1:0][4:0]                eng_job_addr_lo;
  logic [ENGINES-1:0][13:0]               eng_job_length;
  logic [ENGINES-1:0][2:0]                eng_job_dict;
  logic [ENGINES-1:0][13:0]               eng_job_capacity;
  logic [ENGINES-1:0][13:0]               eng_job_content_size;
  logic [ENGINES-1:0][13:0]               eng_job_rep1;
  logic [ENGINES-1:0][13:0]               eng_job_rep2;
  logic [ENGINES-1:0][13:0]               eng_job_rep3;
  logic [ENGINES-1:0][23:0]               eng_job_tables;
  logic [ENGINES-1:0]                     eng_rec_req;
  logic [ENGINES-1:0]                     eng_rec_valid;
  logic [ENGINES-1:0][255:0]              eng_rec_data;
  logic [ENGINES-1:0]                     eng_rec_err;
  logic [ENGINES-1:0]                     eng_rec_last;
  logic [ENGINES-1:0]                     eng_fill_req;
  logic [ENGINES-1:0][2:0]                eng_fill_dict;
  logic [ENGINES-1:0]                     eng_fill_valid;
  logic [ENGINES-1:0][255:0]              eng_fill_data;
  logic [ENGINES-1:0]                     eng_mrd_req;
  logic [ENGINES-1:0][2:0]                eng_mrd_dict;
  logic [ENGINES-1:0][7:0]                eng_mrd_row;
  logic [ENGINES-1:0]                     eng_mrd_valid;
  logic [ENGINES-1:0][255:0]              eng_mrd_data;
  logic [ENGINES-1:0]                     eng_out_valid;
  logic [ENGINES-1:0][8*ENGINE_WIDTH-1:0] eng_out_data;
  logic [ENGINES-1:0][3:0]                eng_out_count;
  logic [ENGINES-1:0]                     eng_out_last;
  logic [ENGINES-1:0]                     eng_out_credit;
  logic [ENGINES-1:0]                     eng_done_valid;
  logic [ENGINES-1:0][3:0]                eng_done_status;
  logic [ENGINES-1:0][13:0]               eng_done_count;
  logic [ENGINES-1:0][4:0]                eng_done_mrd_max;
  logic [ENGINES-1:0][9:0]                eng_done_fill_max;

  // DESCRIPTOR QUEUE
  logic         load_valid;
  logic [117:0] load_data;
  logic         load_accept;
  logic         cpl_space;
  logic         head_valid;
  logic         head_load;
  logic [122:0] head_data;
  logic         head_pop;

  zdec_desc_queue #(.DEPTH(4)) u_desc_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .load_accept (load_accept),
    .cpl_space   (cpl_space),
    .head_valid  (head_valid),
    .head_load   (head_load),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  // DISPATCHER
  logic [DICTS-1:0]       dict_valid;
  logic [DICTS-1:0]       dict_loading;
  logic [DICTS-1:0][13:0] dict_content_size;
  logic [DICTS-1:0][13:0] dict_rep1;
  logic [DICTS-1:0][13:0] dict_rep2;
  logic [DICTS-1:0][13:0] dict_rep3;
  logic [DICTS-1:0][23:0] dict_tables;
  logic [ENGINES-1:0]     record_complete;
  logic                   dispatch_valid;
  logic [1:0]             dispatch_engine;
  logic [1:0]             dispatch_index;
  logic [11:0]            dispatch_tag;
  logic [39:0]            dispatch_addr;
  logic [13:0]            dispatch_length;
  logic [34:0]            dispatch_out_word;
  logic                   cpl_reserve;
  logic                   direct_valid;
  logic [11:0]            direct_tag;
  logic [3:0]             direct_status;
  logic                   direct_ready;
  logic                   load_start;
  logic [117:0]           load_command;
  logic                   load_done;
  logic                   stopped;
  logic [ENGINES-1:0]     engine_busy;
  logic [DICTS-1:0]       held_mask;

  zdec_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_load         (head_load),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .dict_valid        (dict_valid),
    .dict_content_size (dict_content_size),
    .dict_rep1         (dict_rep1),
    .dict_rep2         (dict_rep2),
    .dict_rep3         (dict_rep3),
    .dict_tables       (dict_tables),
    .done_valid        (done_valid),
    .record_complete   (record_complete),
    .job_valid         (job_valid),
    .job_addr_lo       (job_addr_lo),
    .job_length        (job_length),
    .job_dict          (job_dict),
    .job_capacity      (job_capacity),
    .job_content_size  (job_content_size),
    .job_rep1          (job_rep1),
    .job_rep2          (job_rep2),
    .job_rep3          (job_rep3),
    .job_tables        (job_tables),
    .dispatch_valid    (dispatch_valid),
    .dispatch_engine   (dispatch_engine),
    .dispatch_index    (dispatch_index),
    .dispatch_tag      (dispatch_tag),
    .dispatch_addr     (dispatch_addr),
    .dispatch_length   (dispatch_length),
    .dispatch_out_word (dispatch_out_word),
    .cpl_space         (cpl_space),
    .cpl_reserve       (cpl_reserve),
    .direct_valid      (direct_valid),
    .direct_tag        (direct_tag),
    .direct_status     (direct_status),
    .direct_ready      (direct_ready),
    .load_start        (load_start),
    .load_command      (load_command),
    .load_done         (load_done),
    .stopped           (stopped),
    .engine_busy       (engine_busy),
    .held_mask         (held_mask)
  );

  // DICTIONARY LOADER
  logic                   load_error;
  logic                   fetch_start;
  logic [34:0]            fetch_word;
  logic                   load_beat_valid;
  logic [DICTS-1:0]       ctx_write;
  logic [DICTS-1:0]       content_write;
  logic [DICTS-1:0]       content_write_next;
  logic [7:0]             write_row;
  logic [255:0]           write_data;

  zdec_loader u_loader (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .load_start         (load_start),
    .load_command       (load_command),
    .held_mask          (held_mask),
    .load_done          (load_done),
    .load_error         (load_error),
    .fetch_start        (fetch_start),
    .fetch_word         (fetch_word),
    .beat_valid         (load_beat_valid),
    .beat_data          (rec_data),
    .beat_err           (rec_err),
    .ctx_write          (ctx_write),
    .content_write      (content_write),
    .content_write_next (content_write_next),
    .write_row          (write_row),
    .write_data         (write_data),
    .dict_valid         (dict_valid),
    .dict_loading       (dict_loading),
    .dict_content_size  (dict_content_size),
    .dict_rep1          (dict_rep1),
    .dict_rep2          (dict_rep2),
    .dict_rep3          (dict_rep3),
    .dict_tables        (dict_tables)
  );

  // AXI READ MASTER
  zdec_axi_rd u_axi_rd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_engine (dispatch_engine),
    .dispatch_addr   (dispatch_addr),
    .dispatch_length (dispatch_length),
    .rec_req         (rec_req),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_err         (rec_err),
    .rec_last        (rec_last),
    .fetch_start     (fetch_start),
    .fetch_word      (fetch_word),
    .load_beat_valid (load_beat_valid),
    .axi_rd_arvalid  (axi_rd_arvalid),
    .axi_rd_arready  (axi_rd_arready),
    .axi_rd_araddr   (axi_rd_araddr),
    .axi_rd_arid     (axi_rd_arid),
    .axi_rd_arlen    (axi_rd_arlen),
    .axi_rd_arsize   (axi_rd_arsize),
    .axi_rd_arburst  (axi_rd_arburst),
    .axi_rd_rvalid   (axi_rd_rvalid),
    .axi_rd_rready   (axi_rd_rready),
    .axi_rd_rdata    (axi_rd_rdata),
    .axi_rd_rid      (axi_rd_rid),
    .axi_rd_rresp    (axi_rd_rresp),
    .axi_rd_rlast    (axi_rd_rlast)
  );

  // AXI WRITE MASTER
  logic [ENGINES-1:0]      b_event_valid;
  logic [ENGINES-1:0][1:0] b_event_index;
  logic [ENGINES-1:0]      b_event_final;
  logic [ENGINES-1:0]      b_event_err;

  zdec_axi_wr u_axi_wr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .dispatch_valid    (dispatch_valid),
    .dispatch_engine   (dispatch_engine),
    .dispatch_index    (dispatch_index),
    .dispatch_out_word (dispatch_out_word),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_count         (out_count),
    .out_last          (out_last),
    .out_credit        (out_credit),
    .done_valid        (done_valid),
    .done_count        (done_count),
    .b_event_valid     (b_event_valid),
    .b_event_index     (b_event_index),
    .b_event_final     (b_event_final),
    .b_event_err       (b_event_err),
    .axi_wr_awvalid    (axi_wr_awvalid),
    .axi_wr_awready    (axi_wr_awready),
    .axi_wr_awaddr     (axi_wr_awaddr),
    .axi_wr_awid       (axi_wr_awid),
    .axi_wr_awlen      (axi_wr_awlen),
    .axi_wr_awsize     (axi_wr_awsize),
    .axi_wr_awburst    (axi_wr_awburst),
    .axi_wr_wvalid     (axi_wr_wvalid),
    .axi_wr_wready     (axi_wr_wready),
    .axi_wr_wdata      (axi_wr_wdata),
    .axi_wr_wstrb      (axi_wr_wstrb),
    .axi_wr_wlast      (axi_wr_wlast),
    .axi_wr_bvalid     (axi_wr_bvalid),
    .axi_wr_bready     (axi_wr_bready),
    .axi_wr_bid        (axi_wr_bid),
    .axi_wr_bresp      (axi_wr_bresp)
  );

  // COMPLETIONS
  logic        issue_valid;
  logic [3:0]  issue_status;
  logic [13:0] issue_count;

  zdec_cpl u_cpl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_engine (dispatch_engine),
    .dispatch_index  (dispatch_index),
    .dispatch_tag    (dispatch_tag),
    .cpl_reserve     (cpl_reserve),
    .cpl_space       (cpl_space),
    .direct_valid    (direct_valid),
    .direct_tag      (direct_tag),
    .direct_status   (direct_status),
    .direct_ready    (direct_ready),
    .done_valid      (done_valid),
    .done_status     (done_status),
    .done_count      (done_count),
    .b_event_valid   (b_event_valid),
    .b_event_index   (b_event_index),
    .b_event_final   (b_event_final),
    .b_event_err     (b_event_err),
    .record_complete (record_complete),
    .issue_valid     (issue_valid),
    .issue_status    (issue_status),
    .issue_count     (issue_count),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data)
  );

  // REGISTER BLOCK
  logic        port_request;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  zdec_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (port_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (port_request),
    .request_we    (port_we),
    .request_addr  (port_addr),
    .request_wdata (port_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  zdec_reg u_reg (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (port_request),
    .request_we    (port_we),
    .request_addr  (port_addr),
    .request_wdata (port_wdata),
    .ack           (core_ack),
    .rdata         (core_rdata),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_accept   (load_accept),
    .load_start    (load_start),
    .load_start_dict (load_command[2:0]),
    .dict_valid    (dict_valid),
    .dict_loading  (dict_loading),
    .engine_busy   (engine_busy),
    .stopped       (stopped),
    .issue_valid   (issue_valid),
    .issue_status  (issue_status),
    .issue_count   (issue_count),
    .load_error    (load_error),
    .done_valid    (done_valid),
    .done_mrd_max  (done_mrd_max),
    .done_fill_max (done_fill_max)
  );

  // CONTEXT CACHE
  zdec_ctx u_ctx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fill_req   (fill_req),
    .fill_dict  (fill_dict),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .write      (ctx_write),
    .write_row  (write_row),
    .write_data (write_data)
  );

  // CONTENT STORE
  zdec_content u_content (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .mrd_req    (mrd_req),
    .mrd_dict   (mrd_dict),
    .mrd_row    (mrd_row),
    .mrd_valid  (mrd_valid),
    .mrd_data   (mrd_data),
    .write_next (content_write_next),
    .write      (content_write),
    .write_row  (write_row),
    .write_data (write_data)
  );

  // EDGE REGISTERS
  for (genvar e = 0; e < ENGINES; e++) begin : g_edge
    zdec_top_edge u_edge (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .job_valid            (job_valid[e]),
      .job_addr_lo          (job_addr_lo),
      .job_length           (job_length),
      .job_dict             (job_dict),
      .job_capacity         (job_capacity),
      .job_content_size     (job_content_size),
      .job_rep1             (job_rep1),
      .job_rep2             (job_rep2),
      .job_rep3             (job_rep3),
      .job_tables           (job_tables),
      .rec_valid            (rec_valid[e]),
      .rec_data             (rec_data),
      .rec_err              (rec_err),
      .rec_last             (rec_last),
      .fill_valid           (fill_valid[e]),
      .fill_data            (fill_data[e]),
      .mrd_valid            (mrd_valid[e]),
      .mrd_data             (mrd_data[e]),
      .out_credit           (out_credit[e]),
      .rec_req              (rec_req[e]),
      .fill_req             (fill_req[e]),
      .fill_dict            (fill_dict[e]),
      .mrd_req              (mrd_req[e]),
      .mrd_dict             (mrd_dict[e]),
      .mrd_row              (mrd_row[e]),
      .out_valid            (out_valid[e]),
      .out_data             (out_data[e]),
      .out_count            (out_count[e]),
      .out_last             (out_last[e]),
      .done_valid           (done_valid[e]),
      .done_status          (done_status[e]),
      .done_count           (done_count[e]),
      .done_mrd_max         (done_mrd_max[e]),
      .done_fill_max        (done_fill_max[e]),
      .eng_rst_n            (eng_rst_n[e]),
      .eng_job_valid        (eng_job_valid[e]),
      .eng_job_addr_lo      (eng_job_addr_lo[e]),
      .eng_job_length       (eng_job_length[e]),
      .eng_job_dict         (eng_job_dict[e]),
      .eng_job_capacity     (eng_job_capacity[e]),
      .eng_job_content_size (eng_job_content_size[e]),
      .eng_job_rep1         (eng_job_rep1[e]),
      .eng_job_rep2         (eng_job_rep2[e]),
      .eng_job_rep3         (eng_job_rep3[e]),
      .eng_job_tables       (eng_job_tables[e]),
      .eng_rec_req          (eng_rec_req[e]),
      .eng_rec_valid        (eng_rec_valid[e]),
      .eng_rec_data         (eng_rec_data[e]),
      .eng_rec_err          (eng_rec_err[e]),
      .eng_rec_last         (eng_rec_last[e]),
      .eng_fill_req         (eng_fill_req[e]),
      .eng_fill_dict        (eng_fill_dict[e]),
      .eng_fill_valid       (eng_fill_valid[e]),
      .eng_fill_data        (eng_fill_data[e]),
      .eng_mrd_req          (eng_mrd_req[e]),
      .eng_mrd_dict         (eng_mrd_dict[e]),
      .eng_mrd_row          (eng_mrd_row[e]),
      .eng_mrd_valid        (eng_mrd_valid[e]),
      .eng_mrd_data         (eng_mrd_data[e]),
      .eng_out_valid        (eng_out_valid[e]),
      .eng_out_data         (eng_out_data[e]),
      .eng_out_count        (eng_out_count[e]),
      .eng_out_last         (eng_out_last[e]),
      .eng_out_credit       (eng_out_credit[e]),
      .eng_done_valid       (eng_done_valid[e]),
      .eng_done_status      (eng_done_status[e]),
      .eng_done_count       (eng_done_count[e]),
      .eng_done_mrd_max     (eng_done_mrd_max[e]),
      .eng_done_fill_max    (eng_done_fill_max[e])
    );
  end

  // ENGINES
  zdec_engine u_engine0 (
    .clk              (clk),
    .rst_n            (eng_rst_n[0]),
    .job_valid        (eng_job_valid[0]),
    .job_addr_lo      (eng_job_addr_lo[0]),
    .job_length       (eng_job_length[0]),
    .job_dict         (eng_job_dict[0]),
    .job_capacity     (eng_job_capacity[0]),
    .job_content_size (eng_job_content_size[0]),
    .job_rep1         (eng_job_rep1[0]),
    .job_rep2         (eng_job_rep2[0]),
    .job_rep3         (eng_job_rep3[0]),
    .job_tables       (eng_job_tables[0]),
    .rec_req          (eng_rec_req[0]),
    .rec_valid        (eng_rec_valid[0]),
    .rec_data         (eng_rec_data[0]),
    .rec_err          (eng_rec_err[0]),
    .rec_last         (eng_rec_last[0]),
    .fill_req         (eng_fill_req[0]),
    .fill_dict        (eng_fill_dict[0]),
    .fill_valid       (eng_fill_valid[0]),
    .fill_data        (eng_fill_data[0]),
    .mrd_req          (eng_mrd_req[0]),
    .mrd_dict         (eng_mrd_dict[0]),
    .mrd_row          (eng_mrd_row[0]),
    .mrd_valid        (eng_mrd_valid[0]),
    .mrd_data         (eng_mrd_data[0]),
    .out_valid        (eng_out_valid[0]),
    .out_data         (eng_out_data[0]),
    .out_count        (eng_out_count[0]),
    .out_last         (eng_out_last[0]),
    .out_credit       (eng_out_credit[0]),
    .done_valid       (eng_done_valid[0]),
    .done_status      (eng_done_status[0]),
    .done_count       (eng_done_count[0]),
    .done_mrd_max     (eng_done_mrd_max[0]),
    .done_fill_max    (eng_done_fill_max[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  zdec_engine u_engine1 (
    .clk              (clk),
    .rst_n            (eng_rst_n[1]),
    .job_valid        (eng_job_valid[1]),
    .job_addr_lo      (eng_job_addr_lo[1]),
    .job_length       (eng_job_length[1]),
    .job_dict         (eng_job_dict[1]),
    .job_capacity     (eng_job_capacity[1]),
    .job_content_size (eng_job_content_size[1]),
    .job_rep1         (eng_job_rep1[1]),
    .job_rep2         (eng_job_rep2[1]),
    .job_rep3         (eng_job_rep3[1]),
    .job_tables       (eng_job_tables[1]),
    .rec_req          (eng_rec_req[1]),
    .rec_valid        (eng_rec_valid[1]),
    .rec_data         (eng_rec_data[1]),
    .rec_err          (eng_rec_err[1]),
    .rec_last         (eng_rec_last[1]),
    .fill_req         (eng_fill_req[1]),
    .fill_dict        (eng_fill_dict[1]),
    .fill_valid       (eng_fill_valid[1]),
    .fill_data        (eng_fill_data[1]),
    .mrd_req          (eng_mrd_req[1]),
    .mrd_dict         (eng_mrd_dict[1]),
    .mrd_row          (eng_mrd_row[1]),
    .mrd_valid        (eng_mrd_valid[1]),
    .mrd_data         (eng_mrd_data[1]),
    .out_valid        (eng_out_valid[1]),
    .out_data         (eng_out_data[1]),
    .out_count        (eng_out_count[1]),
    .out_last         (eng_out_last[1]),
    .out_credit       (eng_out_credit[1]),
    .done_valid       (eng_done_valid[1]),
    .done_status      (eng_done_status[1]),
    .done_count       (eng_done_count[1]),
    .done_mrd_max     (eng_done_mrd_max[1]),
    .done_fill_max    (eng_done_fill_max[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  zdec_engine u_engine2 (
    .clk              (clk),
    .rst_n            (eng_rst_n[2]),
    .job_valid        (eng_job_valid[2]),
    .job_addr_lo      (eng_job_addr_lo[2]),
    .job_length       (eng_job_length[2]),
    .job_dict         (eng_job_dict[2]),
    .job_capacity     (eng_job_capacity[2]),
    .job_content_size (eng_job_content_size[2]),
    .job_rep1         (eng_job_rep1[2]),
    .job_rep2         (eng_job_rep2[2]),
    .job_rep3         (eng_job_rep3[2]),
    .job_tables       (eng_job_tables[2]),
    .rec_req          (eng_rec_req[2]),
    .rec_valid        (eng_rec_valid[2]),
    .rec_data         (eng_rec_data[2]),
    .rec_err          (eng_rec_err[2]),
    .rec_last         (eng_rec_last[2]),
    .fill_req         (eng_fill_req[2]),
    .fill_dict        (eng_fill_dict[2]),
    .fill_valid       (eng_fill_valid[2]),
    .fill_data        (eng_fill_data[2]),
    .mrd_req          (eng_mrd_req[2]),
    .mrd_dict         (eng_mrd_dict[2]),
    .mrd_row          (eng_mrd_row[2]),
    .mrd_valid        (eng_mrd_valid[2]),
    .mrd_data         (eng_mrd_data[2]),
    .out_valid        (eng_out_valid[2]),
    .out_data         (eng_out_data[2]),
    .out_count        (eng_out_count[2]),
    .out_last         (eng_out_last[2]),
    .out_credit       (eng_out_credit[2]),
    .done_valid       (eng_done_valid[2]),
    .done_status      (eng_done_status[2]),
    .done_count       (eng_done_count[2]),
    .done_mrd_max     (eng_done_mrd_max[2]),
    .done_fill_max    (eng_done_fill_max[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  zdec_engine u_engine3 (
    .clk              (clk),
    .rst_n            (eng_rst_n[3]),
    .job_valid        (eng_job_valid[3]),
    .job_addr_lo      (eng_job_addr_lo[3]),
    .job_length       (eng_job_length[3]),
    .job_dict         (eng_job_dict[3]),
    .job_capacity     (eng_job_capacity[3]),
    .job_content_size (eng_job_content_size[3]),
    .job_rep1         (eng_job_rep1[3]),
    .job_rep2         (eng_job_rep2[3]),
    .job_rep3         (eng_job_rep3[3]),
    .job_tables       (eng_job_tables[3]),
    .rec_req          (eng_rec_req[3]),
    .rec_valid        (eng_rec_valid[3]),
    .rec_data         (eng_rec_data[3]),
    .rec_err          (eng_rec_err[3]),
    .rec_last         (eng_rec_last[3]),
    .fill_req         (eng_fill_req[3]),
    .fill_dict        (eng_fill_dict[3]),
    .fill_valid       (eng_fill_valid[3]),
    .fill_data        (eng_fill_data[3]),
    .mrd_req          (eng_mrd_req[3]),
    .mrd_dict         (eng_mrd_dict[3]),
    .mrd_row          (eng_mrd_row[3]),
    .mrd_valid        (eng_mrd_valid[3]),
    .mrd_data         (eng_mrd_data[3]),
    .out_valid        (eng_out_valid[3]),
    .out_data         (eng_out_data[3]),
    .out_count        (eng_out_count[3]),
    .out_last         (eng_out_last[3]),
    .out_credit       (eng_out_credit[3]),
    .done_valid       (eng_done_valid[3]),
    .done_status      (eng_done_status[3]),
    .done_count       (eng_done_count[3]),
    .done_mrd_max     (eng_done_mrd_max[3]),
    .done_fill_max    (eng_done_fill_max[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[17:16] = 2'b00;

endmodule
