// Register block on the clk side.
module zdec_reg
  import zdec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // REQUEST FROM THE REG_CLK SIDE
  input  logic                     request,        // reg_clk domain
  input  logic                     request_we,     // stable while request is high
  input  logic [15:0]              request_addr,
  input  logic [31:0]              request_wdata,
  output logic                     ack,
  output logic [31:0]              rdata,

  // LOAD COMMANDS
  output logic                     load_valid,
  output logic [117:0]             load_data,
  input  logic                     load_accept,
  input  logic                     load_start,
  input  logic [2:0]               load_start_dict,

  // STATUS
  input  logic [DICTS-1:0]         dict_valid,
  input  logic [DICTS-1:0]         dict_loading,
  input  logic [ENGINES-1:0]       engine_busy,
  input  logic                     stopped,

  // EVENTS
  input  logic                     issue_valid,
  input  logic [3:0]               issue_status,
  input  logic [13:0]              issue_count,
  input  logic                     load_error,
  input  logic [ENGINES-1:0]       done_valid,
  input  logic [ENGINES-1:0][4:0]  done_mrd_max,
  input  logic [ENGINES-1:0][9:0]  done_fill_max
);

  // ADDRESS MAP
  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_CONFIG        = 16'h0004;
  localparam logic [15:0] A_STATUS        = 16'h0008;
  localparam logic [15:0] A_LOAD_ADDR_LO  = 16'h0010;
  localparam logic [15:0] A_LOAD_ADDR_HI  = 16'h0014;
  localparam logic [15:0] A_LOAD_CONTENT  = 16'h0018;
  localparam logic [15:0] A_LOAD_REP01    = 16'h001C;
  localparam logic [15:0] A_LOAD_REP2     = 16'h0020;
  localparam logic [15:0] A_LOAD_TABLES   = 16'h0024;
  localparam logic [15:0] A_LOAD_CMD      = 16'h0028;
  localparam logic [15:0] A_COUNT_BASE    = 16'h0040;
  localparam logic [15:0] A_COUNT_LOAD    = 16'h0060;
  localparam logic [15:0] A_PERF_BYTES    = 16'h0080;
  localparam logic [15:0] A_PERF_MRD_MAX  = 16'h0084;
  localparam logic [15:0] A_PERF_FILL_MAX = 16'h0088;
  localparam logic [15:0] A_PERF_CLEAR    = 16'h008C;

  localparam int COUNTED = 7;                      // statuses OK to WRITE_ERROR

  logic request_sync;

  zdec_sync2 #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // COMMAND CAPTURE
  typedef enum logic [1:0] {
    R_IDLE,
    R_DECODE,
    R_EXEC,
    R_LOAD
  } state_t;

  state_t      state;
  logic        command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    if (state == R_IDLE) begin
      command_we    <= request_we;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // WRITE DECODE
  // The write selects are registered a cycle ahead of the write, which keeps
  // the address compare off the paths into the wide registers.
  logic select_addr_lo;
  logic select_addr_hi;
  logic select_content;
  logic select_rep01;
  logic select_rep2;
  logic select_tables;
  logic select_command;
  logic select_clear;

  always_ff @(posedge clk) begin
    if (state == R_DECODE) begin
      select_addr_lo <= command_we && (command_addr == A_LOAD_ADDR_LO);
      select_addr_hi <= command_we && (command_addr == A_LOAD_ADDR_HI);
      select_content <= command_we && (command_addr == A_LOAD_CONTENT);
      select_rep01   <= command_we && (command_addr == A_LOAD_REP01);
      select_rep2    <= command_we && (command_addr == A_LOAD_REP2);
      select_tables  <= command_we && (command_addr == A_LOAD_TABLES);
      select_command <= command_we && (command_addr == A_LOAD_CMD);
      select_clear   <= command_we && (command_addr == A_PERF_CLEAR);
    end
  end

  // STAGED LOAD VALUES
  logic [31:0] load_addr_lo;
  logic [7:0]  load_addr_hi;
  logic [13:0] load_content;
  logic [13:0] load_rep1;
  logic [13:0] load_rep2;
  logic [13:0] load_rep3;
  logic [23:0] load_tables;
  logic        write_now;

  assign write_now = (state == R_EXEC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_addr_lo <= '0;
      load_addr_hi <= '0;
      load_content <= '0;
      load_rep1    <= '0;
      load_rep2    <= '0;
      load_rep3    <= '0;
      load_tables  <= '0;
    end else if (write_now) begin
      if (select_addr_lo) begin
        load_addr_lo <= command_wdata;
      end
      if (select_addr_hi) begin
        load_addr_hi <= command_wdata[7:0];
      end
      if (select_content) begin
        load_content <= command_wdata[13:0];
      end
      if (select_rep01) begin
        load_rep1 <= command_wdata[13:0];
        load_rep2 <= command_wdata[29:16];
      end
      if (select_rep2) begin
        load_rep3 <= command_wdata[13:0];
      end
      if (select_tables) begin
        load_tables <= command_wdata[23:0];
      end
    end
  end

  // COUNTERS
  logic                    clear;
  logic [COUNTED-1:0][31:0] count_status;
  logic [31:0]             count_load_error;
  logic [31:0]             perf_bytes;
  logic [4:0]              perf_mrd_max;
  logic [9:0]              perf_fill_max;

  assign clear = write_now && select_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_status     <= '0;
      count_load_error <= '0;
      perf_bytes       <= '0;
    end else begin
      if (issue_valid) begin
        for (int s = 0; s < COUNTED; s++) begin
          if (issue_status == 4'(s)) begin
            count_status[s] <= count_status[s] + 32'd1;
          end
        end
        perf_bytes <= perf_bytes + {18'd0, issue_count};
      end
      if (load_error) begin
        count_load_error <= count_load_error + 32'd1;
      end
    end
  end

  // MAXIMA
  // Four engines can finish in one cycle, so the maximum is taken over two
  // register stages.
  logic [ENGINES-1:0][4:0] mrd_stage;
  logic [ENGINES-1:0][9:0] fill_stage;
  logic [1:0][4:0]         mrd_pair;
  logic [1:0][9:0]         fill_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mrd_stage     <= '0;
      fill_stage    <= '0;
      mrd_pair      <= '0;
      fill_pair     <= '0;
      perf_mrd_max  <= '0;
      perf_fill_max <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        mrd_stage[e]  <= done_valid[e] ? done_mrd_max[e] : 5'd0;
        fill_stage[e] <= done_valid[e] ? done_fill_max[e] : 10'd0;
      end
      for (int p = 0; p < 2; p++) begin
        mrd_pair[p]  <= (mrd_stage[2*p] > mrd_stage[2*p+1]) ? mrd_stage[2*p] : mrd_stage[2*p+1];
        fill_pair[p] <= (fill_stage[2*p] > fill_stage[2*p+1]) ? fill_stage[2*p] : fill_stage[2*p+1];
      end
      if (mrd_pair[0] > perf_mrd_max || mrd_pair[1] > perf_mrd_max) begin
        perf_mrd_max <= (mrd_pair[0] > mrd_pair[1]) ? mrd_pair[0] : mrd_pair[1];
      end
      if (fill_pair[0] > perf_fill_max || fill_pair[1] > perf_fill_max) begin
        perf_fill_max <= (fill_pair[0] > fill_pair[1]) ? fill_pair[0] : fill_pair[1];
      end
    end
  end

  // QUEUED LOADS
  // Commands accepted into the descriptor queue and not yet started, by
  // dictionary. The queue and the dispatcher's entry hold at most five.
  logic [DICTS-1:0][2:0] load_queued;
  logic [DICTS-1:0]      load_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_queued <= '0;
    end else begin
      for (int d = 0; d < DICTS; d++) begin
        load_queued[d] <= load_queued[d]
                          + 3'(load_valid && load_accept && (load_data[2:0] == 3'(d)))
                          - 3'(load_start && (load_start_dict == 3'(d)));
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DICTS; d++) begin
      load_pending[d] = dict_loading[d] || (load_queued[d] != 3'd0);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (command_addr)
      A_ID:            read_value = 32'h5A44_0100;
      A_CONFIG:        read_value = {16'd0, 4'(DICTS), 4'(ENGINES), 8'(ENGINE_WIDTH)};
      A_STATUS:        read_value = {11'd0, stopped, engine_busy, load_pending, dict_valid};
      A_LOAD_ADDR_LO:  read_value = load_addr_lo;
      A_LOAD_ADDR_HI:  read_value = {24'd0, load_addr_hi};
      A_LOAD_CONTENT:  read_value = {18'd0, load_content};
      A_LOAD_REP01:    read_value = {2'd0, load_rep2, 2'd0, load_rep1};
      A_LOAD_REP2:     read_value = {18'd0, load_rep3};
      A_LOAD_TABLES:   read_value = {8'd0, load_tables};
      A_COUNT_LOAD:    read_value = count_load_error;
      A_PERF_BYTES:    read_value = perf_bytes;
      A_PERF_MRD_MAX:  read_value = {27'd0, perf_mrd_max};
      A_PERF_FILL_MAX: read_value = {22'd0, perf_fill_max};
      default: begin
        for (int s = 0; s < COUNTED; s++) begin
          if (command_addr == A_COUNT_BASE + 16'(4 * s)) begin
            read_value = count_status[s];
          end
        end
      end
    endcase
  end

  // HANDSHAKE
  // The request is a level: after a clk reset a request still held by the
  // reg_clk side and not yet acknowledged is performed from the start. An
  // acknowledge given before the reset is held through it until the request
  // falls, together with its read data, so the reg_clk side never samples
  // read data that the reset has changed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= R_IDLE;
      ack        <= ack && request_sync;
      load_valid <= 1'b0;
    end else begin
      case (state)
        R_IDLE: begin
          if (request_sync && !ack) begin
            state <= R_DECODE;
          end else if (!request_sync) begin
            ack <= 1'b0;
          end
        end
        R_DECODE: begin
          state <= R_EXEC;
        end
        R_EXEC: begin
          if (select_command) begin
            load_valid <= 1'b1;
            state      <= R_LOAD;
          end else begin
            ack   <= 1'b1;
            state <= R_IDLE;
          end
        end
        // A command that the queue has not taken when the request falls
        // (reg_rst_n) is dropped without an acknowledge, so that the
        // acknowledge never answers a later request.
        R_LOAD: begin
          if (load_accept) begin
            load_valid <= 1'b0;
            ack        <= request_sync;
            state      <= R_IDLE;
          end else if (!request_sync) begin
            load_valid <= 1'b0;
            state      <= R_IDLE;
          end
        end
        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (state == R_EXEC)) begin
      rdata <= command_we ? 32'd0 : read_value;
    end
  end

  // LOAD COMMAND
  always_ff @(posedge clk) begin
    if (write_now && select_command) begin
      load_data <= {load_tables, load_rep3, load_rep2, load_rep1, load_content,
                    load_addr_hi, load_addr_lo[31:5], command_wdata[2:0]};
    end
  end

endmodule
