// 64-byte in-order byte queue: row pieces in, any eight consecutive places read out.
module zdec_exec_bytes #(
  parameter int ROW_BYTES = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         push,
  input  logic [8*ROW_BYTES-1:0]       push_row,
  input  logic [$clog2(ROW_BYTES)-1:0] push_first,   // first row byte taken
  input  logic [$clog2(ROW_BYTES):0]   push_count,
  output logic                         pushed,       // bytes enter the queue in this cycle
  output logic [$clog2(ROW_BYTES):0]   pushed_count,
  input  logic [3:0]                   pop_count,
  input  logic [5:0]                   peek_base,
  output logic [63:0]                  peek,         // bytes peek_base .. peek_base + 7
  output logic [5:0]                   head,
  output logic [6:0]                   level
);

  localparam int RW = $clog2(ROW_BYTES);

  logic [7:0]               store [64];
  logic [5:0]               tail;
  logic [5:0]               tail_next;
  logic [8*ROW_BYTES-1:0]   write_row;
  logic [RW-1:0]            write_turn;
  logic [63:0]              write_mask;
  logic [7:0]               rotated [ROW_BYTES];
  logic [5:0]               slot_offset [64];     // slot distance from the tail

  // WRITE PREPARATION
  // Store byte i receives row byte (i - tail + push_first) mod ROW_BYTES, so one rotation of the
  // row serves every slot. The rotation and the slot mask are fixed a cycle ahead of the write.
  assign tail_next = tail + (pushed ? 6'(pushed_count) : 6'd0);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      slot_offset[i] = 6'(i) - tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_row    <= push_row;
      write_turn   <= RW'(push_first - RW'(tail_next));
      pushed_count <= push_count;
      for (int i = 0; i < 64; i++) begin
        write_mask[i] <= ({1'b0, slot_offset[i]} < 7'(push_count));
      end
    end
  end

  // WRITE
  always_comb begin
    for (int k = 0; k < ROW_BYTES; k++) begin
      rotated[k] = write_row[8 * RW'(RW'(k) + write_turn) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (pushed && write_mask[i]) begin
        store[i] <= rotated[i % ROW_BYTES];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head  <= '0;
      tail  <= '0;
      level <= '0;
    end else begin
      tail  <= tail_next;
      head  <= head + {2'd0, pop_count};
      level <= level + (pushed ? 7'(pushed_count) : 7'd0) - {3'd0, pop_count};
    end
  end

  // PEEK
  // A rotation in six steps that keeps only the places still needed for the eight outputs.
  logic [7:0] step32 [39];
  logic [7:0] step16 [23];
  logic [7:0] step8  [15];
  logic [7:0] step4  [11];
  logic [7:0] step2  [9];
  logic [7:0] step1  [8];

  always_comb begin
    for (int i = 0; i < 39; i++) begin
      step32[i] = peek_base[5] ? store[(i + 32) % 64] : store[i];
    end
    for (int i = 0; i < 23; i++) begin
      step16[i] = peek_base[4] ? step32[i + 16] : step32[i];
    end
    for (int i = 0; i < 15; i++) begin
      step8[i] = peek_base[3] ? step16[i + 8] : step16[i];
    end
    for (int i = 0; i < 11; i++) begin
      step4[i] = peek_base[2] ? step8[i + 4] : step8[i];
    end
    for (int i = 0; i < 9; i++) begin
      step2[i] = peek_base[1] ? step4[i + 2] : step4[i];
    end
    for (int i = 0; i < 8; i++) begin
      step1[i] = peek_base[0] ? step2[i + 1] : step2[i];
      peek[8 * i +: 8] = step1[i];
    end
  end

endmodule
