// Input ring: two row-interleaved banks with a round-robin read arbiter per bank.
module zdec_ring #(
  parameter int PORTS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // WRITES FROM THE REALIGNER
  input  logic [1:0]                  write_next,
  input  logic [1:0]                  write_valid,
  input  logic [1:0][7:0]             write_addr,
  input  logic [1:0][127:0]           write_data,

  // READ PORTS
  input  logic [PORTS-1:0]            read_req,
  input  logic [PORTS-1:0][8:0]       read_row,
  output logic [PORTS-1:0]            read_gnt,
  output logic [PORTS-1:0]            read_rvalid,
  output logic [PORTS-1:0][127:0]     read_rdata
);

  logic [1:0][PORTS-1:0] bank_gnt;
  logic [1:0][127:0]     bank_rdata;

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [PORTS-1:0] candidates;
    logic [PORTS-1:0] last_grant;
    logic [PORTS-1:0] above_last;
    logic [PORTS-1:0] preferred;
    logic [PORTS-1:0] pick;
    logic [7:0]       pick_addr;
    logic             read_valid;
    logic [7:0]       read_addr;

    // A read is held off in the cycle before a row write, because the write owns the bank then.
    always_comb begin
      for (int i = 0; i < PORTS; i++) begin
        candidates[i] = read_req[i] && (read_row[i][0] == b[0]) && !write_next[b];
      end
      above_last = ~((last_grant << 1) - 1'b1);
      preferred  = candidates & above_last;
      if (preferred != '0) begin
        pick = preferred & (~preferred + 1'b1);
      end else begin
        pick = candidates & (~candidates + 1'b1);
      end
      pick_addr = '0;
      for (int i = 0; i < PORTS; i++) begin
        pick_addr = pick_addr | (read_row[i][8:1] & {8{pick[i]}});
      end
    end

    assign bank_gnt[b] = pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= PORTS'(1) << (PORTS - 1);
        read_valid <= 1'b0;
      end else begin
        read_valid <= (pick != '0);
        if (pick != '0) begin
          last_grant <= pick;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pick != '0) begin
        read_addr <= pick_addr;
      end
    end

    zdec_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_valid[b] || read_valid),
      .we    (write_valid[b]),
      .addr  (write_valid[b] ? write_addr[b] : read_addr),
      .wdata (write_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign read_gnt = bank_gnt[0] | bank_gnt[1];

  // READ RETURN
  logic [PORTS-1:0] return_valid1;
  logic [PORTS-1:0] return_bank1;
  logic [PORTS-1:0] return_valid2;
  logic [PORTS-1:0] return_bank2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid1 <= '0;
      return_valid2 <= '0;
    end else begin
      return_valid1 <= read_gnt;
      return_valid2 <= return_valid1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      return_bank1[i] <= read_row[i][0];
    end
    return_bank2 <= return_bank1;
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      read_rvalid[i] = return_valid2[i];
      read_rdata[i]  = return_bank2[i] ? bank_rdata[1] : bank_rdata[0];
    end
  end

endmodule
