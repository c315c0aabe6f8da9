// Descriptor queue that also carries dictionary load commands in order.
module zdec_desc_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         load_valid,               // level, held until load_accept
  input  logic [117:0] load_data,
  output logic         load_accept,

  input  logic         cpl_space,                // a completion entry can still be reserved

  output logic         head_valid,
  output logic         head_load,
  output logic [122:0] head_data,
  input  logic         head_pop
);

  localparam int AW = $clog2(DEPTH);
  localparam int LW = $clog2(DEPTH + 1);

  logic [123:0] store [DEPTH];           // kind and descriptor bits [122:0]
  logic [AW-1:0] write_index;
  logic [AW-1:0] read_index;
  logic [LW-1:0] level;
  logic [LW-1:0] level_next;
  logic          push_desc;
  logic          push_load;
  logic          push;
  logic [123:0]  push_entry;

  // PUSH SELECT
  // A descriptor taken in this cycle goes ahead of a load command, and
  // desc_ready is held low while a command waits so that it cannot starve.
  assign push_desc   = desc_valid && desc_ready;
  assign push_load   = load_valid && !push_desc && (level != LW'(DEPTH));
  assign load_accept = push_load;
  assign push        = push_desc || push_load;
  assign push_entry  = push_desc ? {1'b0, desc_data[122:0]} : {1'b1, 5'd0, load_data};
  assign level_next  = level + LW'(push) - LW'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
      desc_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == AW'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (head_pop) begin
        read_index <= (read_index == AW'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      level      <= level_next;
      desc_ready <= (level_next < LW'(DEPTH)) && !(load_valid && !push_load) && cpl_space;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= push_entry;
    end
  end

  // HEAD
  assign head_valid = (level != '0);
  assign head_load  = store[read_index][123];
  assign head_data  = store[read_index][122:0];

endmodule
