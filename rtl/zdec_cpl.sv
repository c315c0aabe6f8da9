// Completion tracker and completion queue.
module zdec_cpl
  import zdec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // DISPATCH
  input  logic                     dispatch_valid,
  input  logic [1:0]               dispatch_engine,
  input  logic [1:0]               dispatch_index,
  input  logic [11:0]              dispatch_tag,
  input  logic                     cpl_reserve,
  output logic                     cpl_space,

  // COMPLETION WITHOUT AN ENGINE
  input  logic                     direct_valid,
  input  logic [11:0]              direct_tag,
  input  logic [3:0]               direct_status,
  output logic                     direct_ready,

  // ENGINE DONE
  input  logic [ENGINES-1:0]       done_valid,
  input  logic [ENGINES-1:0][3:0]  done_status,
  input  logic [ENGINES-1:0][13:0] done_count,

  // WRITE RESPONSES
  input  logic [ENGINES-1:0]       b_event_valid,
  input  logic [ENGINES-1:0][1:0]  b_event_index,
  input  logic [ENGINES-1:0]       b_event_final,
  input  logic [ENGINES-1:0]       b_event_err,

  // EVENTS
  output logic [ENGINES-1:0]       record_complete,
  output logic                     issue_valid,
  output logic [3:0]               issue_status,
  output logic [13:0]              issue_count,

  // PORT
  output logic                     cpl_valid,
  input  logic                     cpl_ready,
  output logic [31:0]              cpl_data
);

  localparam int RECORDS = 4;

  // RECORD TABLE
  logic [ENGINES-1:0][RECORDS-1:0]        entry_valid;
  logic [ENGINES-1:0][RECORDS-1:0]        entry_done;
  logic [ENGINES-1:0][RECORDS-1:0]        entry_final;
  logic [ENGINES-1:0][RECORDS-1:0]        entry_err;
  logic [ENGINES-1:0][RECORDS-1:0][11:0]  entry_tag;
  logic [ENGINES-1:0][RECORDS-1:0][3:0]   entry_status;
  logic [ENGINES-1:0][RECORDS-1:0][13:0]  entry_count;
  logic [ENGINES-1:0][RECORDS-1:0]        entry_empty;   // wrote nothing
  logic [ENGINES-1:0][1:0]                done_index;
  logic [ENGINES-1:0][1:0]                head_index;

  // HEAD RULE
  // A record completes once its done is in and, if it wrote anything, once
  // the response of its final burst is in. Responses of one ID arrive in
  // order, so that response also covers the earlier bursts.
  // Each engine's head entry is read out before the choice, and the choice
  // is one-hot, so the head index and the choice are not chained selects.
  logic [ENGINES-1:0]       head_ready;
  logic [ENGINES-1:0][31:0] head_data;
  logic [ENGINES-1:0]       take;
  logic                     take_direct;
  logic                     take_any;
  logic [31:0]              take_data;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      head_ready[e] = entry_valid[e][head_index[e]]
                   && entry_done[e][head_index[e]]
                   && (entry_empty[e][head_index[e]] || entry_final[e][head_index[e]]);
      head_data[e]  = {entry_count[e][head_index[e]],
                       2'(e),
                       entry_err[e][head_index[e]] ? ST_WRITE_ERROR : entry_status[e][head_index[e]],
                       entry_tag[e][head_index[e]]};
    end
    take = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (head_ready[e]) begin
        take    = '0;
        take[e] = 1'b1;
      end
    end
    take_direct = direct_valid && (head_ready == '0);
    take_any    = (head_ready != '0) || direct_valid;
    take_data   = '0;
    if (take_direct) begin
      take_data = {14'd0, 2'd0, direct_status, direct_tag};
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (take[e]) begin
        take_data = take_data | head_data[e];
      end
    end
  end

  assign direct_ready = take_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done  <= '0;
      entry_final <= '0;
      entry_err   <= '0;
      done_index  <= '0;
      head_index  <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (done_valid[e]) begin
          entry_done[e][done_index[e]] <= 1'b1;
          done_index[e]                <= done_index[e] + 2'd1;
        end
        if (b_event_valid[e]) begin
          if (b_event_final[e]) begin
            entry_final[e][b_event_index[e]] <= 1'b1;
          end
          if (b_event_err[e]) begin
            entry_err[e][b_event_index[e]] <= 1'b1;
          end
        end
        if (take[e]) begin
          entry_valid[e][head_index[e]] <= 1'b0;
          head_index[e]                 <= head_index[e] + 2'd1;
        end
        if (dispatch_valid && (dispatch_engine == 2'(e))) begin
          entry_valid[e][dispatch_index] <= 1'b1;
          entry_done[e][dispatch_index]  <= 1'b0;
          entry_final[e][dispatch_index] <= 1'b0;
          entry_err[e][dispatch_index]   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (done_valid[e]) begin
        entry_status[e][done_index[e]] <= done_status[e];
        entry_count[e][done_index[e]]  <= done_count[e];
        entry_empty[e][done_index[e]]  <= (done_count[e] == 14'd0);
      end
      if (dispatch_valid && (dispatch_engine == 2'(e))) begin
        entry_tag[e][dispatch_index] <= dispatch_tag;
      end
    end
  end

  // The chosen completion is registered before it enters the queue.
  logic [31:0] issue_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_complete <= '0;
      issue_valid     <= 1'b0;
    end else begin
      record_complete <= take;
      issue_valid     <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    issue_data <= take_data;
  end

  assign issue_status = issue_data[15:12];
  assign issue_count  = issue_data[31:18];

  // QUEUE
  // Every entry is reserved before its record is dispatched, so the queue
  // always has room. The queue feeds an output stage with a skid register,
  // so cpl_ready only enables the port registers. A reservation is freed
  // one cycle after its completion leaves the port.
  logic        queue_valid;
  logic [31:0] queue_data;
  logic        queue_pop;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        port_load;
  logic        port_pop;
  logic [4:0]  reserved;
  logic [4:0]  reserved_next;

  zdec_fifo #(.WIDTH(32), .DEPTH(16)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .in_ready  (),
    .in_data   (issue_data),
    .out_valid (queue_valid),
    .out_ready (queue_pop),
    .out_data  (queue_data),
    .level     ()
  );

  assign queue_pop = queue_valid && !skid_valid;
  assign port_load = !cpl_valid || cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid  <= 1'b0;
      skid_valid <= 1'b0;
      port_pop   <= 1'b0;
    end else begin
      port_pop <= cpl_valid && cpl_ready;
      if (port_load) begin
        cpl_valid  <= skid_valid || queue_pop;
        skid_valid <= 1'b0;
      end else if (queue_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      skid_data <= queue_data;
    end
    if (port_load && (skid_valid || queue_pop)) begin
      cpl_data <= skid_valid ? skid_data : queue_data;
    end
  end

  assign reserved_next = reserved + 5'(cpl_reserve) - 5'(port_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= '0;
      cpl_space <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      cpl_space <= (reserved_next < 5'd16);
    end
  end

endmodule
