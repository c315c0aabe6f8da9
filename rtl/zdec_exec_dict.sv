// Dictionary stream: content-store row reads for the queued dictionary segments, in order.
module zdec_exec_dict
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         flush,
  input  logic [2:0]   dict,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [26:0]  job_data,
  output logic         mrd_req,
  output logic [2:0]   mrd_dict,
  output logic [7:0]   mrd_row,
  input  logic         mrd_valid,
  input  logic [255:0] mrd_data,
  input  logic [3:0]   pop_count,
  input  logic [5:0]   peek_base,
  output logic [63:0]  peek,
  output logic [5:0]   head,
  output logic [6:0]   level,
  output logic [4:0]   mrd_max,
  output logic         idle
);

  logic        active;
  logic [12:0] read_pos;                 // content byte
  logic [13:0] read_left;
  logic [5:0]  row_room;
  logic [5:0]  count;
  logic [7:0]  reserved;
  logic        set_request;
  logic        unused_info_ready;      // the request rule keeps the info FIFO from filling
  logic        info_valid;
  logic [10:0] info_data;                // {first byte, count}
  logic [3:0]  info_level;
  logic [5:0]  got_count;
  logic [4:0]  got_first;
  logic [2:0]  age_write;
  logic [2:0]  age_read;
  logic [5:0]  age [MRD_CREDITS];
  logic [4:0]  trip;
  logic        pushed;
  logic [5:0]  pushed_count;
  logic        arrived;
  logic [4:0]  arrived_trip;
  logic [5:0]  count_q;                  // bytes of the next request
  logic [5:0]  count_next;
  logic [13:0] rest;
  logic        job_load;

  // SEGMENTS
  // The count of the next request is kept in a register: the first row of a job is counted as the
  // job is loaded, and every later row starts at a row boundary. A request can leave every cycle.
  assign job_load  = job_valid && !flush && (!active || (set_request && (read_left == 14'(count_q))));
  assign job_ready = job_load;
  assign row_room  = 6'd32 - {1'b0, job_data[4:0]};
  assign count     = ((job_data[26:19] == 8'd0) && (job_data[18:13] < row_room)) ? job_data[18:13] : row_room;
  assign rest      = read_left - 14'(count_q);
  assign count_next = (rest[13:5] != 9'd0) ? 6'd32 : rest[5:0];

  assign set_request = active && !flush && (info_level < 4'(MRD_CREDITS))
                       && ({2'd0, level} + {1'b0, reserved} + {3'd0, count_q} <= 9'd64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      mrd_req  <= 1'b0;
      reserved <= '0;
      arrived  <= 1'b0;
    end else begin
      arrived <= mrd_valid;
      if (flush || start) begin
        active <= 1'b0;
      end else if (job_load) begin
        active    <= 1'b1;
        read_pos  <= job_data[12:0];
        read_left <= job_data[26:13];
        count_q   <= count;
      end else if (set_request) begin
        read_pos  <= read_pos + 13'(count_q);
        read_left <= rest;
        count_q   <= count_next;
        if (rest == 14'd0) begin
          active <= 1'b0;
        end
      end
      mrd_req  <= set_request;
      reserved <= reserved + (set_request ? 8'(count_q) : 8'd0) - (pushed ? 8'(pushed_count) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (set_request) begin
      mrd_row <= read_pos[12:5];
    end
  end

  assign mrd_dict = dict;

  zdec_fifo #(
    .WIDTH (11),
    .DEPTH (MRD_CREDITS)
  ) u_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (set_request),
    .in_ready  (unused_info_ready),
    .in_data   ({read_pos[4:0], count_q}),
    .out_valid (info_valid),
    .out_ready (mrd_valid),
    .out_data  (info_data),
    .level     (info_level)
  );

  assign got_count = info_data[5:0];
  assign got_first = info_data[10:6];

  // QUEUE
  always_ff @(posedge clk) begin
    if (mrd_valid) begin
      arrived_trip <= trip;
    end
  end

  zdec_exec_bytes #(
    .ROW_BYTES (32)
  ) u_bytes (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .push         (mrd_valid),
    .push_row     (mrd_data),
    .push_first   (got_first),
    .push_count   (got_count),
    .pushed       (pushed),
    .pushed_count (pushed_count),
    .pop_count    (pop_count),
    .peek_base    (peek_base),
    .peek         (peek),
    .head         (head),
    .level        (level)
  );

  // ROUND TRIP
  // An age starts at 0 in the cycle mrd_req is out and counts to 32, so a response reports age - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_write <= '0;
      age_read  <= '0;
      mrd_max   <= '0;
    end else begin
      if (mrd_req) begin
        age_write <= age_write + 3'd1;
      end
      if (mrd_valid) begin
        age_read <= age_read + 3'd1;
      end
      if (arrived && (arrived_trip > mrd_max)) begin
        mrd_max <= arrived_trip;
      end
      if (start) begin
        mrd_max <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MRD_CREDITS; i++) begin
      if (mrd_req && (age_write == 3'(i))) begin
        age[i] <= 6'd1;
      end else if (age[i] != 6'd32) begin
        age[i] <= age[i] + 6'd1;
      end
    end
  end

  assign trip = 5'(age[age_read] - 6'd1);

  assign idle = !active && !info_valid && !mrd_req && !pushed;

endmodule
