// Literal buffer: two row-interleaved banks shared by the literal writer and the sequence reader.
module zdec_litbuf (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE PORT
  input  logic         lbw_req,
  input  logic [8:0]   lbw_row,
  input  logic [127:0] lbw_data,
  output logic         lbw_gnt,

  // READ PORT
  input  logic         lbr_req,
  input  logic [8:0]   lbr_row,
  output logic         lbr_gnt,
  output logic         lbr_rvalid,
  output logic [127:0] lbr_rdata
);

  logic [1:0]        write_gnt;
  logic [1:0]        read_gnt;
  logic [1:0][127:0] bank_rdata;

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         write_cand;
    logic         read_cand;
    logic         read_first;               // read wins the next conflict
    logic         access_valid;
    logic         access_write;
    logic [7:0]   access_addr;
    logic [127:0] access_data;

    // Conflicts alternate between the ports.
    always_comb begin
      write_cand   = lbw_req && (lbw_row[0] == b[0]);
      read_cand    = lbr_req && (lbr_row[0] == b[0]);
      write_gnt[b] = write_cand && (!read_cand || !read_first);
      read_gnt[b]  = read_cand && (!write_cand || read_first);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_first   <= 1'b0;
        access_valid <= 1'b0;
        access_write <= 1'b0;
      end else begin
        if (write_cand && read_cand) begin
          read_first <= !read_first;
        end
        access_valid <= write_gnt[b] || read_gnt[b];
        access_write <= write_gnt[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_gnt[b]) begin
        access_addr <= lbw_row[8:1];
        access_data <= lbw_data;
      end else if (read_gnt[b]) begin
        access_addr <= lbr_row[8:1];
      end
    end

    zdec_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (access_valid),
      .we    (access_write),
      .addr  (access_addr),
      .wdata (access_data),
      .rdata (bank_rdata[b])
    );
  end

  assign lbw_gnt = write_gnt[0] || write_gnt[1];
  assign lbr_gnt = read_gnt[0] || read_gnt[1];

  // READ RETURN
  logic return_valid1;
  logic return_bank1;
  logic return_valid2;
  logic return_bank2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid1 <= 1'b0;
      return_valid2 <= 1'b0;
    end else begin
      return_valid1 <= lbr_gnt;
      return_valid2 <= return_valid1;
    end
  end

  always_ff @(posedge clk) begin
    return_bank1 <= lbr_row[0];
    return_bank2 <= return_bank1;
  end

  assign lbr_rvalid = return_valid2;
  assign lbr_rdata  = return_bank2 ? bank_rdata[1] : bank_rdata[0];

endmodule
