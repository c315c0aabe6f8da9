// Dictionary loader that copies an image into both banks of a dictionary.
module zdec_loader
  import zdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // COMMAND FROM THE DISPATCHER
  input  logic                   load_start,
  input  logic [117:0]           load_command,
  input  logic [DICTS-1:0]       held_mask,
  output logic                   load_done,
  output logic                   load_error,

  // IMAGE FETCH
  output logic                   fetch_start,
  output logic [34:0]            fetch_word,
  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic                   beat_err,

  // BANK WRITES
  output logic [DICTS-1:0]       ctx_write,
  output logic [DICTS-1:0]       content_write,
  output logic [DICTS-1:0]       content_write_next,
  output logic [7:0]             write_row,
  output logic [255:0]           write_data,

  // DICTIONARY STATE
  output logic [DICTS-1:0]       dict_valid,
  output logic [DICTS-1:0]       dict_loading,
  output logic [DICTS-1:0][13:0] dict_content_size,
  output logic [DICTS-1:0][13:0] dict_rep1,
  output logic [DICTS-1:0][13:0] dict_rep2,
  output logic [DICTS-1:0][13:0] dict_rep3,
  output logic [DICTS-1:0][23:0] dict_tables
);

  typedef enum logic [1:0] {
    L_IDLE,
    L_WAIT,
    L_FETCH
  } state_t;

  state_t       state;
  logic [117:0] command;
  logic [8:0]   beat_count;
  logic         error_seen;

  // COMMAND FIELDS
  logic [2:0]  command_dict;
  logic [13:0] command_content_size;
  logic [13:0] command_rep1;
  logic [13:0] command_rep2;
  logic [13:0] command_rep3;
  logic [23:0] command_tables;

  assign command_dict         = command[2:0];
  assign fetch_word           = command[37:3];
  assign command_content_size = command[51:38];
  assign command_rep1         = command[65:52];
  assign command_rep2         = command[79:66];
  assign command_rep3         = command[93:80];
  assign command_tables       = command[117:94];

  logic last_beat;

  assign last_beat = beat_valid && (beat_count == 9'd511);

  always_ff @(posedge clk) begin
    if (load_start) begin
      command <= load_command;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= L_IDLE;
      beat_count  <= '0;
      error_seen  <= 1'b0;
      fetch_start <= 1'b0;
      load_done   <= 1'b0;
      load_error  <= 1'b0;
      dict_valid  <= '0;
    end else begin
      fetch_start <= 1'b0;
      load_done   <= 1'b0;
      load_error  <= 1'b0;
      case (state)
        L_IDLE: begin
          if (load_start) begin
            state <= L_WAIT;
          end
        end
        L_WAIT: begin
          beat_count <= '0;
          error_seen <= 1'b0;
          if (!held_mask[command_dict]) begin
            fetch_start <= 1'b1;
            state       <= L_FETCH;
          end
        end
        L_FETCH: begin
          if (beat_valid) begin
            beat_count <= beat_count + 9'd1;
            error_seen <= error_seen || beat_err;
          end
          if (last_beat) begin
            dict_valid[command_dict] <= !(error_seen || beat_err);
            load_error               <= error_seen || beat_err;
            load_done                <= 1'b1;
            state                    <= L_IDLE;
          end
        end
        default: begin
          state <= L_IDLE;
        end
      endcase
    end
  end

  // PARAMETERS
  // They change only when the image is complete, while dispatch is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dict_content_size <= '0;
      dict_rep1         <= '0;
      dict_rep2         <= '0;
      dict_rep3         <= '0;
      dict_tables       <= '0;
    end else if ((state == L_FETCH) && last_beat) begin
      dict_content_size[command_dict] <= command_content_size;
      dict_rep1[command_dict]         <= command_rep1;
      dict_rep2[command_dict]         <= command_rep2;
      dict_rep3[command_dict]         <= command_rep3;
      dict_tables[command_dict]       <= command_tables;
    end
  end

  // BANK WRITES
  // Image beats 0..255 go to the context cache and 256..511 to the content
  // store. The content banks see the strobe a cycle early to hold off reads.
  logic [DICTS-1:0] ctx_write_next;

  always_comb begin
    ctx_write_next     = '0;
    content_write_next = '0;
    if ((state == L_FETCH) && beat_valid) begin
      if (beat_count[8]) begin
        content_write_next[command_dict] = 1'b1;
      end else begin
        ctx_write_next[command_dict] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_write     <= '0;
      content_write <= '0;
    end else begin
      ctx_write     <= ctx_write_next;
      content_write <= content_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == L_FETCH) && beat_valid) begin
      write_row  <= beat_count[7:0];
      write_data <= beat_data;
    end
  end

  always_comb begin
    dict_loading = '0;
    if (state != L_IDLE) begin
      dict_loading[command_dict] = 1'b1;
    end
  end

endmodule
