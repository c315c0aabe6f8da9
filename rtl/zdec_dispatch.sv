// Dispatcher that checks each descriptor and hands it to an engine.
module zdec_dispatch
  import zdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // QUEUE HEAD
  input  logic                 head_valid,
  input  logic                 head_load,
  input  logic [122:0]         head_data,
  output logic                 head_pop,

  // DICTIONARY STATE
  input  logic [DICTS-1:0]     dict_valid,
  input  logic [DICTS-1:0][13:0] dict_content_size,
  input  logic [DICTS-1:0][13:0] dict_rep1,
  input  logic [DICTS-1:0][13:0] dict_rep2,
  input  logic [DICTS-1:0][13:0] dict_rep3,
  input  logic [DICTS-1:0][23:0] dict_tables,

  // ENGINE EVENTS
  input  logic [ENGINES-1:0]   done_valid,
  input  logic [ENGINES-1:0]   record_complete,   // record left the completion tracker

  // JOB TO THE EDGE REGISTERS
  output logic [ENGINES-1:0]   job_valid,
  output logic [4:0]           job_addr_lo,
  output logic [13:0]          job_length,
  output logic [2:0]           job_dict,
  output logic [13:0]          job_capacity,
  output logic [13:0]          job_content_size,
  output logic [13:0]          job_rep1,
  output logic [13:0]          job_rep2,
  output logic [13:0]          job_rep3,
  output logic [23:0]          job_tables,

  // DISPATCH EVENT FOR THE MASTERS AND THE TRACKER
  output logic                 dispatch_valid,
  output logic [1:0]           dispatch_engine,
  output logic [1:0]           dispatch_index,
  output logic [11:0]          dispatch_tag,
  output logic [39:0]          dispatch_addr,
  output logic [13:0]          dispatch_length,
  output logic [34:0]          dispatch_out_word,

  // COMPLETION WITHOUT AN ENGINE
  input  logic                 cpl_space,
  output logic                 cpl_reserve,
  output logic                 direct_valid,
  output logic [11:0]          direct_tag,
  output logic [3:0]           direct_status,
  input  logic                 direct_ready,

  // LOADER
  output logic                 load_start,
  output logic [117:0]         load_command,
  input  logic                 load_done,

  // STATUS
  output logic                 stopped,
  output logic [ENGINES-1:0]   engine_busy,
  output logic [DICTS-1:0]     held_mask
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_ISSUE,
    S_DIRECT,
    S_LOAD_START,
    S_LOAD_WAIT
  } state_t;

  state_t       state;
  logic [122:0] entry;

  // DESCRIPTOR FIELDS
  logic [39:0] field_addr;
  logic [13:0] field_length;
  logic [2:0]  field_dict;
  logic [39:0] field_out_addr;
  logic [13:0] field_capacity;
  logic [11:0] field_tag;

  assign field_addr     = entry[39:0];
  assign field_length   = entry[53:40];
  assign field_dict     = entry[56:54];
  assign field_out_addr = entry[96:57];
  assign field_capacity = entry[110:97];
  assign field_tag      = entry[122:111];

  // HELD RECORDS PER ENGINE
  logic [ENGINES-1:0][1:0]       held_count;
  logic [ENGINES-1:0][2:0]       store_count;
  logic [ENGINES-1:0][SLOTS-1:0] slot_valid;
  logic [ENGINES-1:0][SLOTS-1:0][2:0] slot_dict;
  logic [ENGINES-1:0][1:0]       next_index;
  logic [ENGINES-1:0]            issue_engine;

  assign issue_engine = job_valid;

  logic [ENGINES-1:0][SLOTS-1:0]      valid_next;
  logic [ENGINES-1:0][SLOTS-1:0][2:0] dict_next;

  // Retire the oldest slot at done, then fill the first empty one.
  always_comb begin
    valid_next = slot_valid;
    dict_next  = slot_dict;
    for (int e = 0; e < ENGINES; e++) begin
      if (done_valid[e]) begin
        for (int s = 0; s < SLOTS - 1; s++) begin
          valid_next[e][s] = slot_valid[e][s+1];
          dict_next[e][s]  = slot_dict[e][s+1];
        end
        valid_next[e][SLOTS-1] = 1'b0;
      end
      if (issue_engine[e]) begin
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (!valid_next[e][s] && (s == 0 || valid_next[e][s-1])) begin
            valid_next[e][s] = 1'b1;
            dict_next[e][s]  = job_dict;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count  <= '0;
      store_count <= '0;
      slot_valid  <= '0;
      next_index  <= '0;
    end else begin
      slot_valid <= valid_next;
      for (int e = 0; e < ENGINES; e++) begin
        held_count[e]  <= held_count[e] + 2'(issue_engine[e]) - 2'(done_valid[e]);
        store_count[e] <= store_count[e] + 3'(issue_engine[e]) - 3'(record_complete[e]);
        if (issue_engine[e]) begin
          next_index[e] <= next_index[e] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_dict <= dict_next;
  end

  // HELD DICTIONARIES
  always_comb begin
    held_mask = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_busy[e] = (held_count[e] != 2'd0);
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[e][s]) begin
          held_mask[slot_dict[e][s]] = 1'b1;
        end
      end
    end
  end

  // ENGINE CHOICE
  // A held dictionary goes only to its holder, which may have to free a slot first. Any other
  // dictionary goes to the engine with the fewest held records, the lowest number on a tie.
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] engine_holds;
  logic               pick_found;
  logic [1:0]         pick_engine;

  always_comb begin
    logic       holder_found;
    logic [1:0] holder_engine;
    logic [1:0] least_count;
    holder_found  = 1'b0;
    holder_engine = '0;
    pick_found    = 1'b0;
    pick_engine   = '0;
    least_count   = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_free[e]  = (held_count[e] < 2'(SLOTS)) && (store_count[e] < 3'd4);
      engine_holds[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[e][s] && (slot_dict[e][s] == field_dict)) begin
          engine_holds[e] = 1'b1;
        end
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_free[e] && engine_holds[e]) begin
        holder_found  = 1'b1;
        holder_engine = 2'(e);
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_free[e] && (!pick_found || held_count[e] < least_count)) begin
        pick_found  = 1'b1;
        pick_engine = 2'(e);
        least_count = held_count[e];
      end
    end
    if (engine_holds != '0) begin
      pick_found  = holder_found;
      pick_engine = holder_engine;
    end
  end

  // CHECKS
  logic       length_bad;
  logic       out_addr_bad;
  logic [3:0] check_status;

  assign length_bad   = (field_length < 14'd3) || (field_length > 14'd8195);
  assign out_addr_bad = (field_out_addr[4:0] != 5'd0);

  always_comb begin
    if (length_bad || out_addr_bad) begin
      check_status = ST_CORRUPT;
    end else if (!dict_valid[field_dict]) begin
      check_status = ST_DICT_INVALID;
    end else begin
      check_status = ST_OK;
    end
  end

  // CONTROL
  logic [3:0] status_q;
  logic       choice_found;
  logic [1:0] choice_engine;
  logic       issue;

  assign issue = (state == S_ISSUE) && (status_q == ST_OK) && choice_found && cpl_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      status_q      <= ST_OK;
      choice_found  <= 1'b0;
      choice_engine <= '0;
      job_valid     <= '0;
      direct_valid  <= 1'b0;
      load_start    <= 1'b0;
      cpl_reserve   <= 1'b0;
    end else begin
      job_valid   <= '0;
      load_start  <= 1'b0;
      cpl_reserve <= 1'b0;
      case (state)
        S_IDLE: begin
          if (head_valid) begin
            state <= head_load ? S_LOAD_START : S_CHECK;
          end
        end
        S_CHECK: begin
          status_q      <= check_status;
          choice_found  <= pick_found;
          choice_engine <= pick_engine;
          state         <= S_ISSUE;
        end
        S_ISSUE: begin
          if (status_q != ST_OK) begin
            if (cpl_space) begin
              cpl_reserve  <= 1'b1;
              direct_valid <= 1'b1;
              state        <= S_DIRECT;
            end
          end else if (issue) begin
            cpl_reserve              <= 1'b1;
            job_valid[choice_engine] <= 1'b1;
            state                    <= S_IDLE;
          end else begin
            state <= S_CHECK;
          end
        end
        S_DIRECT: begin
          if (direct_ready) begin
            direct_valid <= 1'b0;
            state        <= S_IDLE;
          end
        end
        S_LOAD_START: begin
          load_start <= 1'b1;
          state      <= S_LOAD_WAIT;
        end
        S_LOAD_WAIT: begin
          if (load_done) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // WORKING ENTRY AND JOB FIELDS
  assign head_pop = (state == S_IDLE) && head_valid;

  always_ff @(posedge clk) begin
    if (head_pop) begin
      entry <= head_data;
    end
    if (state == S_CHECK) begin
      job_addr_lo      <= field_addr[4:0];
      job_length       <= field_length;
      job_dict         <= field_dict;
      job_capacity     <= field_capacity;
      job_content_size <= dict_content_size[field_dict];
      job_rep1         <= dict_rep1[field_dict];
      job_rep2         <= dict_rep2[field_dict];
      job_rep3         <= dict_rep3[field_dict];
      job_tables       <= dict_tables[field_dict];
    end
  end

  // DISPATCH EVENT
  // The event is the registered job strobe, so every consumer sees it in the
  // same cycle as the held-record counts change.
  always_comb begin
    dispatch_valid  = |job_valid;
    dispatch_engine = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (job_valid[e]) begin
        dispatch_engine = 2'(e);
      end
    end
  end

  assign dispatch_index    = next_index[dispatch_engine];
  assign dispatch_tag      = field_tag;
  assign dispatch_addr     = field_addr;
  assign dispatch_length   = field_length;
  assign dispatch_out_word = field_out_addr[39:5];

  assign direct_tag    = field_tag;
  assign direct_status = status_q;
  assign load_command  = entry[117:0];
  assign stopped       = (state == S_LOAD_START) || (state == S_LOAD_WAIT);

endmodule
