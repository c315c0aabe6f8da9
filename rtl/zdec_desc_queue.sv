// Descriptor queue that also carries dictionary load commands in order.
module zdec_desc_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         load_valid,               // level, held until load_accept or dropped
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
  logic          desc_taken;
  logic          desc_held;
  logic [122:0]  desc_held_data;
  logic          push_desc;
  logic          push_load;
  logic          push;
  logic [123:0]  push_entry;
  logic          ready_after_take;
  logic          ready_after_idle;

  // INPUT REGISTER
  // A descriptor is registered at the port and written into the queue in
  // the next cycle, so desc_valid and desc_data reach no arithmetic. The
  // data register loads every cycle to keep desc_valid off its enable.
  assign desc_taken = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_held <= 1'b0;
    end else begin
      desc_held <= desc_taken;
    end
  end

  always_ff @(posedge clk) begin
    desc_held_data <= desc_data[122:0];
  end

  // PUSH SELECT
  // A load command is written only while desc_ready is low and no
  // descriptor is held, so every descriptor taken up to and including the
  // command's cycle is ahead of it. desc_ready is held low while a command
  // waits so that it cannot starve.
  assign push_desc   = desc_held;
  assign push_load   = load_valid && !desc_ready && !desc_held && (level != LW'(DEPTH));
  assign load_accept = push_load;
  assign push        = push_desc || push_load;
  assign push_entry  = push_desc ? {1'b0, desc_held_data} : {1'b1, 5'd0, load_data};
  assign level_next  = level + LW'(push) - LW'(head_pop);

  // READY
  // Both outcomes of this cycle's port transfer are worked out ahead, and
  // the transfer only selects between them. A descriptor taken now takes
  // its entry in the next cycle.
  assign ready_after_take = ({1'b0, level_next} + 1'b1 < (LW + 1)'(DEPTH)) && !load_valid && cpl_space;
  assign ready_after_idle = (level_next < LW'(DEPTH)) && !(load_valid && !push_load) && cpl_space;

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
      desc_ready <= desc_taken ? ready_after_take : ready_after_idle;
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
