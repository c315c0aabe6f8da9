// AXI read master for record fetches and dictionary images.
module zdec_axi_rd
  import zdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // DISPATCH
  input  logic                      dispatch_valid,
  input  logic [1:0]                dispatch_engine,
  input  logic [39:0]               dispatch_addr,
  input  logic [13:0]               dispatch_length,

  // ENGINE FETCH REQUESTS AND BEATS
  input  logic [ENGINES-1:0]        rec_req,
  output logic [ENGINES-1:0]        rec_valid,
  output logic [255:0]              rec_data,
  output logic                      rec_err,
  output logic                      rec_last,

  // LOADER
  input  logic                      fetch_start,
  input  logic [34:0]               fetch_word,
  output logic                      load_beat_valid,

  // AR
  output logic                      axi_rd_arvalid,
  input  logic                      axi_rd_arready,
  output logic [39:0]               axi_rd_araddr,
  output logic [3:0]                axi_rd_arid,
  output logic [7:0]                axi_rd_arlen,
  output logic [2:0]                axi_rd_arsize,
  output logic [1:0]                axi_rd_arburst,

  // R
  input  logic                      axi_rd_rvalid,
  output logic                      axi_rd_rready,
  input  logic [255:0]              axi_rd_rdata,
  input  logic [3:0]                axi_rd_rid,
  input  logic [1:0]                axi_rd_rresp,
  input  logic                      axi_rd_rlast
);

  localparam int SOURCES = ENGINES + 1;            // the loader is source ENGINES (ID 4)

  // FETCH QUEUES
  // Each record's beat count is worked out at dispatch, so the queue holds
  // its first word and its length in beats.
  logic [ENGINES-1:0]       fetch_valid;
  logic [ENGINES-1:0][43:0] fetch_entry;
  logic [ENGINES-1:0]       fetch_pop;
  logic [ENGINES-1:0][1:0]  fetch_pending;
  logic [13:0]              dispatch_end;
  logic [8:0]               dispatch_beats;

  assign dispatch_end   = {9'd0, dispatch_addr[4:0]} + dispatch_length - 14'd1;
  assign dispatch_beats = dispatch_end[13:5] + 9'd1;

  logic [SOURCES-1:0]       gen_start;
  logic [SOURCES-1:0][34:0] gen_start_word;
  logic [SOURCES-1:0][9:0]  gen_start_beats;
  logic [SOURCES-1:0]       gen_busy;
  logic [SOURCES-1:0]       gen_req_valid;
  logic [SOURCES-1:0][34:0] gen_req_word;
  logic [SOURCES-1:0][3:0]  gen_req_len;
  logic [SOURCES-1:0]       gen_req_ready;

  // Beats of each fetched record, in fetch order, for rec_last.
  logic [ENGINES-1:0]       span_valid;
  logic [ENGINES-1:0][8:0]  span_beats;
  logic [ENGINES-1:0]       span_pop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    zdec_fifo #(.WIDTH(44), .DEPTH(4)) u_fetch (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (dispatch_valid && (dispatch_engine == 2'(e))),
      .in_ready  (),
      .in_data   ({dispatch_beats, dispatch_addr[39:5]}),
      .out_valid (fetch_valid[e]),
      .out_ready (fetch_pop[e]),
      .out_data  (fetch_entry[e]),
      .level     ()
    );

    // A record is fetched whole, one at a time, after its rec_req.
    assign fetch_pop[e]       = fetch_valid[e] && (fetch_pending[e] != 2'd0) && !gen_busy[e];
    assign gen_start[e]       = fetch_pop[e];
    assign gen_start_word[e]  = fetch_entry[e][34:0];
    assign gen_start_beats[e] = {1'b0, fetch_entry[e][43:35]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_pending[e] <= '0;
      end else begin
        fetch_pending[e] <= fetch_pending[e] + 2'(rec_req[e]) - 2'(fetch_pop[e]);
      end
    end

    zdec_fifo #(.WIDTH(9), .DEPTH(4)) u_span (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (fetch_pop[e]),
      .in_ready  (),
      .in_data   (fetch_entry[e][43:35]),
      .out_valid (span_valid[e]),
      .out_ready (span_pop[e]),
      .out_data  (span_beats[e]),
      .level     ()
    );
  end

  assign gen_start[ENGINES]       = fetch_start;
  assign gen_start_word[ENGINES]  = fetch_word;
  assign gen_start_beats[ENGINES] = 10'd512;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    zdec_axi_rd_burst u_burst (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (gen_start[s]),
      .start_word  (gen_start_word[s]),
      .start_beats (gen_start_beats[s]),
      .busy        (gen_busy[s]),
      .req_valid   (gen_req_valid[s]),
      .req_word    (gen_req_word[s]),
      .req_len     (gen_req_len[s]),
      .req_ready   (gen_req_ready[s])
    );
  end

  // AR ARBITER
  // The arbiter loads the AR stage only while its skid register is empty,
  // so arready enables the port registers and never reaches the burst
  // generators' adders.
  logic [2:0]  last_grant;
  logic        ar_load;
  logic        ar_grant;
  logic        grant_found;
  logic [2:0]  grant_source;
  logic [34:0] grant_word;
  logic [3:0]  grant_len;
  logic        ar_skid_valid;

  assign ar_load = !ar_skid_valid;

  always_comb begin
    grant_found  = 1'b0;
    grant_source = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!grant_found && gen_req_valid[s] && (3'(s) > last_grant)) begin
        grant_found  = 1'b1;
        grant_source = 3'(s);
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!grant_found && gen_req_valid[s]) begin
        grant_found  = 1'b1;
        grant_source = 3'(s);
      end
    end
    gen_req_ready = '0;
    grant_word    = '0;
    grant_len     = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant_source == 3'(s)) begin
        gen_req_ready[s] = ar_load && grant_found;
        grant_word       = gen_req_word[s];
        grant_len        = gen_req_len[s];
      end
    end
  end

  assign ar_grant = ar_load && grant_found;

  // AR STAGE
  logic [41:0] grant_entry;
  logic [41:0] ar_skid_entry;
  logic [41:0] ar_port_entry;
  logic        ar_port_load;

  assign grant_entry   = {grant_len, grant_source, grant_word};
  assign ar_port_load  = !axi_rd_arvalid || axi_rd_arready;
  assign ar_port_entry = ar_skid_valid ? ar_skid_entry : grant_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rd_arvalid <= 1'b0;
      ar_skid_valid  <= 1'b0;
      last_grant     <= 3'(SOURCES - 1);
    end else begin
      if (ar_grant) begin
        last_grant <= grant_source;
      end
      if (ar_port_load) begin
        axi_rd_arvalid <= ar_skid_valid || ar_grant;
        ar_skid_valid  <= 1'b0;
      end else if (ar_grant) begin
        ar_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_grant) begin
      ar_skid_entry <= grant_entry;
    end
    if (ar_port_load) begin
      axi_rd_araddr <= {ar_port_entry[34:0], 5'd0};
      axi_rd_arid   <= {1'b0, ar_port_entry[37:35]};
      axi_rd_arlen  <= {4'd0, ar_port_entry[41:38]};
    end
  end

  assign axi_rd_arsize  = 3'd5;
  assign axi_rd_arburst = 2'd1;

  // R INPUT REGISTER
  logic         r_valid;
  logic [255:0] r_data;
  logic [3:0]   r_id;
  logic         r_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rd_rready <= 1'b0;
      r_valid       <= 1'b0;
    end else begin
      axi_rd_rready <= 1'b1;
      r_valid       <= axi_rd_rvalid && axi_rd_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= axi_rd_rdata;
    r_id   <= axi_rd_rid;
    r_err  <= (axi_rd_rresp != 2'd0);
  end

  // BEAT ROUTING
  logic [ENGINES-1:0][8:0] beat_count;
  logic [ENGINES-1:0]      beat_hit;
  logic [ENGINES-1:0]      beat_last;

  for (genvar e = 0; e < ENGINES; e++) begin : g_route
    assign beat_hit[e]  = r_valid && (r_id == 4'(e));
    assign beat_last[e] = span_valid[e] && (beat_count[e] + 9'd1 == span_beats[e]);
    assign span_pop[e]  = beat_hit[e] && beat_last[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count[e] <= '0;
      end else if (beat_hit[e]) begin
        beat_count[e] <= beat_last[e] ? 9'd0 : beat_count[e] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid       <= '0;
      load_beat_valid <= 1'b0;
    end else begin
      rec_valid       <= beat_hit;
      load_beat_valid <= r_valid && (r_id == 4'(ENGINES));
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= r_data;
    rec_err  <= r_err;
    rec_last <= |(beat_hit & beat_last);
  end

endmodule
