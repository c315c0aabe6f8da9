// AXI write master for the engines' decoded output.
module zdec_axi_wr
  import zdec_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // DISPATCH
  input  logic                                    dispatch_valid,
  input  logic [1:0]                              dispatch_engine,
  input  logic [1:0]                              dispatch_index,
  input  logic [34:0]                             dispatch_out_word,

  // ENGINE BEATS
  input  logic [ENGINES-1:0]                      out_valid,
  input  logic [ENGINES-1:0][8*ENGINE_WIDTH-1:0]  out_data,
  input  logic [ENGINES-1:0][3:0]                 out_count,
  input  logic [ENGINES-1:0]                      out_last,
  output logic [ENGINES-1:0]                      out_credit,
  input  logic [ENGINES-1:0]                      done_valid,
  input  logic [ENGINES-1:0][13:0]                done_count,

  // RESPONSE EVENTS
  output logic [ENGINES-1:0]                      b_event_valid,
  output logic [ENGINES-1:0][1:0]                 b_event_index,
  output logic [ENGINES-1:0]                      b_event_final,
  output logic [ENGINES-1:0]                      b_event_err,

  // AW
  output logic                                    axi_wr_awvalid,
  input  logic                                    axi_wr_awready,
  output logic [39:0]                             axi_wr_awaddr,
  output logic [3:0]                              axi_wr_awid,
  output logic [7:0]                              axi_wr_awlen,
  output logic [2:0]                              axi_wr_awsize,
  output logic [1:0]                              axi_wr_awburst,

  // W
  output logic                                    axi_wr_wvalid,
  input  logic                                    axi_wr_wready,
  output logic [255:0]                            axi_wr_wdata,
  output logic [31:0]                             axi_wr_wstrb,
  output logic                                    axi_wr_wlast,

  // B
  input  logic                                    axi_wr_bvalid,
  output logic                                    axi_wr_bready,
  input  logic [3:0]                              axi_wr_bid,
  input  logic [1:0]                              axi_wr_bresp
);

  logic [ENGINES-1:0]         aw_valid;
  logic [ENGINES-1:0][34:0]   aw_word;
  logic [ENGINES-1:0][3:0]    aw_len;
  logic [ENGINES-1:0]         aw_ready;
  logic [ENGINES-1:0][255:0]  w_data;
  logic [ENGINES-1:0][31:0]   w_strb;
  logic [ENGINES-1:0]         w_pop;
  logic [ENGINES-1:0]         b_hit;
  logic                       b_valid;
  logic [3:0]                 b_id;
  logic                       b_err;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    zdec_axi_wr_pack u_pack (
      .clk               (clk),
      .rst_n             (rst_n),
      .dispatch_valid    (dispatch_valid && (dispatch_engine == 2'(e))),
      .dispatch_index    (dispatch_index),
      .dispatch_out_word (dispatch_out_word),
      .out_valid         (out_valid[e]),
      .out_data          (out_data[e]),
      .out_count         (out_count[e]),
      .out_last          (out_last[e]),
      .out_credit        (out_credit[e]),
      .done_valid        (done_valid[e]),
      .done_count        (done_count[e]),
      .aw_valid          (aw_valid[e]),
      .aw_word           (aw_word[e]),
      .aw_len            (aw_len[e]),
      .aw_ready          (aw_ready[e]),
      .w_data            (w_data[e]),
      .w_strb            (w_strb[e]),
      .w_pop             (w_pop[e]),
      .b_valid           (b_hit[e]),
      .b_err             (b_err),
      .b_event_valid     (b_event_valid[e]),
      .b_event_index     (b_event_index[e]),
      .b_event_final     (b_event_final[e]),
      .b_event_err       (b_event_err[e])
    );

    assign b_hit[e] = b_valid && (b_id == 4'(e));
  end

  // AW ARBITER
  // A burst is queued for the W channel once its AW is accepted, so W data
  // never leads its address and W bursts follow AW order.
  logic       aw_load;
  logic       order_ready;
  logic [3:0] order_level;
  logic [1:0] last_grant;
  logic       grant_found;
  logic [1:0] grant_engine;

  assign aw_load = (!axi_wr_awvalid || axi_wr_awready) && order_ready;

  always_comb begin
    grant_found  = 1'b0;
    grant_engine = '0;
    for (int k = 1; k <= ENGINES; k++) begin
      logic [1:0] candidate;
      candidate = last_grant + k[1:0];
      if (!grant_found && aw_valid[candidate]) begin
        grant_found  = 1'b1;
        grant_engine = candidate;
      end
    end
    aw_ready = '0;
    if (aw_load && grant_found) begin
      aw_ready[grant_engine] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wr_awvalid <= 1'b0;
      last_grant     <= 2'(ENGINES - 1);
    end else if (!axi_wr_awvalid || axi_wr_awready) begin
      axi_wr_awvalid <= aw_load && grant_found;
      if (aw_load && grant_found) begin
        last_grant <= grant_engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load && grant_found) begin
      axi_wr_awaddr <= {aw_word[grant_engine], 5'd0};
      axi_wr_awid   <= {2'd0, grant_engine};
      axi_wr_awlen  <= {4'd0, aw_len[grant_engine]};
    end
  end

  assign axi_wr_awsize  = 3'd5;
  assign axi_wr_awburst = 2'd1;

  // W ORDER
  logic       order_valid;
  logic [5:0] order_entry;
  logic       order_pop;

  zdec_fifo #(.WIDTH(6), .DEPTH(8)) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (axi_wr_awvalid && axi_wr_awready),
    .in_ready  (),
    .in_data   ({axi_wr_awlen[3:0], axi_wr_awid[1:0]}),
    .out_valid (order_valid),
    .out_ready (order_pop),
    .out_data  (order_entry),
    .level     (order_level)
  );

  assign order_ready = (order_level < 4'd7);

  // W CHANNEL
  // The burst being sent is held in a register loaded from the order queue,
  // so the queue read stays off the wide data select.
  logic       burst_valid;
  logic [1:0] burst_engine;
  logic [3:0] burst_len;
  logic [3:0] w_beat;
  logic       w_load;
  logic       w_send;
  logic       burst_end;

  assign w_load    = !axi_wr_wvalid || axi_wr_wready;
  assign w_send    = w_load && burst_valid;
  assign burst_end = w_send && (w_beat == burst_len);
  assign order_pop = order_valid && (!burst_valid || burst_end);

  always_comb begin
    w_pop = '0;
    if (w_send) begin
      w_pop[burst_engine] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid   <= 1'b0;
      axi_wr_wvalid <= 1'b0;
      w_beat        <= '0;
    end else begin
      if (!burst_valid || burst_end) begin
        burst_valid <= order_valid;
      end
      if (w_load) begin
        axi_wr_wvalid <= burst_valid;
      end
      if (w_send) begin
        w_beat <= burst_end ? 4'd0 : w_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      burst_engine <= order_entry[1:0];
      burst_len    <= order_entry[5:2];
    end
    if (w_send) begin
      axi_wr_wdata <= w_data[burst_engine];
      axi_wr_wstrb <= w_strb[burst_engine];
      axi_wr_wlast <= burst_end;
    end
  end

  // B INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wr_bready <= 1'b0;
      b_valid       <= 1'b0;
    end else begin
      axi_wr_bready <= 1'b1;
      b_valid       <= axi_wr_bvalid && axi_wr_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id  <= axi_wr_bid;
    b_err <= (axi_wr_bresp != 2'd0);
  end

endmodule
