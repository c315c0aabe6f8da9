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
  // The arbiter loads the AW stage only while its skid register is empty,
  // so awready reaches only the AW registers. The order queue is written at
  // the grant, which keeps W bursts in AW order but lets a burst's W beats
  // go out before its AW transfer, as AXI allows.
  logic       aw_load;
  logic       aw_grant;
  logic       order_ready;
  logic [3:0] order_level;
  logic [1:0] last_grant;
  logic       grant_found;
  logic [1:0] grant_engine;
  logic [40:0] grant_entry;
  logic       aw_skid_valid;
  logic [40:0] aw_skid_entry;
  logic       aw_port_load;
  logic [40:0] aw_port_entry;

  assign aw_load = !aw_skid_valid && order_ready;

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

  assign aw_grant    = aw_load && grant_found;
  assign grant_entry = {aw_len[grant_engine], grant_engine, aw_word[grant_engine]};

  // AW STAGE
  assign aw_port_load  = !axi_wr_awvalid || axi_wr_awready;
  assign aw_port_entry = aw_skid_valid ? aw_skid_entry : grant_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wr_awvalid <= 1'b0;
      aw_skid_valid  <= 1'b0;
      last_grant     <= 2'(ENGINES - 1);
    end else begin
      if (aw_grant) begin
        last_grant <= grant_engine;
      end
      if (aw_port_load) begin
        axi_wr_awvalid <= aw_skid_valid || aw_grant;
        aw_skid_valid  <= 1'b0;
      end else if (aw_grant) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_grant) begin
      aw_skid_entry <= grant_entry;
    end
    if (aw_port_load) begin
      axi_wr_awaddr <= {aw_port_entry[34:0], 5'd0};
      axi_wr_awid   <= {2'd0, aw_port_entry[36:35]};
      axi_wr_awlen  <= {4'd0, aw_port_entry[40:37]};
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
    .in_valid  (aw_grant),
    .in_ready  (),
    .in_data   ({aw_len[grant_engine], grant_engine}),
    .out_valid (order_valid),
    .out_ready (order_pop),
    .out_data  (order_entry),
    .level     (order_level)
  );

  assign order_ready = (order_level < 4'd7);

  // W CHANNEL
  // The burst being sent is held in a register loaded from the order queue,
  // so the queue read stays off the wide data select. Beats enter a W stage
  // with a skid register, so wready only enables the port registers.
  localparam int LANES = 4;                      // slices of the beat, 8 bytes and their strobes each

  logic                          burst_valid;
  logic [1:0]                    burst_engine;
  logic [3:0]                    burst_len;
  logic [3:0]                    w_beat;
  logic                          w_send;
  logic                          burst_end;
  logic                          w_skid_valid;
  logic                          w_skid_last;
  logic                          w_port_load;
  logic                          w_port_fill;

  assign w_send    = !w_skid_valid && burst_valid;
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
      burst_valid <= 1'b0;
      w_beat      <= '0;
    end else begin
      if (!burst_valid || burst_end) begin
        burst_valid <= order_valid;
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
  end

  // W STAGE
  // Each lane has its own copies of the engine select and the skid flag,
  // which are loaded together with the originals. One select register
  // would drive all 289 bits of the beat through a long buffer chain.
  logic [LANES-1:0][ENGINES-1:0] lane_engine;
  logic [LANES-1:0]              lane_skid;
  logic [LANES-1:0][71:0]        lane_entry;
  logic [LANES-1:0][71:0]        lane_skid_entry;
  logic [LANES-1:0][71:0]        lane_port_entry;

  assign w_port_load = !axi_wr_wvalid || axi_wr_wready;
  assign w_port_fill = w_port_load && (w_skid_valid || burst_valid);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      lane_entry[l] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (lane_engine[l][e]) begin
          lane_entry[l] = lane_entry[l] | {w_strb[e][8*l +: 8], w_data[e][64*l +: 64]};
        end
      end
    end

    assign lane_port_entry[l] = lane_skid[l] ? lane_skid_entry[l] : lane_entry[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_skid[l] <= 1'b0;
      end else if (w_port_load) begin
        lane_skid[l] <= 1'b0;
      end else if (w_send) begin
        lane_skid[l] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (order_pop) begin
        lane_engine[l] <= ENGINES'(1) << order_entry[1:0];
      end
      if (!lane_skid[l]) begin
        lane_skid_entry[l] <= lane_entry[l];
      end
      if (w_port_fill) begin
        axi_wr_wdata[64*l +: 64] <= lane_port_entry[l][63:0];
        axi_wr_wstrb[8*l +: 8]   <= lane_port_entry[l][71:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wr_wvalid <= 1'b0;
      w_skid_valid  <= 1'b0;
    end else if (w_port_load) begin
      axi_wr_wvalid <= w_skid_valid || w_send;
      w_skid_valid  <= 1'b0;
    end else if (w_send) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_send) begin
      w_skid_last <= burst_end;
    end
    if (w_port_fill) begin
      axi_wr_wlast <= w_skid_valid ? w_skid_last : burst_end;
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
