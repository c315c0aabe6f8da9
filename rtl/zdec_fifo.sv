// Synchronous register FIFO with valid/ready on both sides.
module zdec_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [AW-1:0]    write_index;
  logic [AW-1:0]    read_index;
  logic             push;
  logic             pop;

  assign in_ready  = (level != DEPTH[$clog2(DEPTH+1)-1:0]);
  assign out_valid = (level != '0);
  assign out_data  = store[read_index];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == AW'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == AW'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      level <= level + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= in_data;
    end
  end

endmodule
