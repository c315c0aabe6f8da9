// Literal path: Huffman tables, four stream decoders, raw and RLE rows, literal-buffer writer.
module zdec_literals (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lit_start,
  input  zdec_pkg::lit_cmd_t    lit_cmd,
  output logic                  lit_done,
  output logic                  lit_error,

  input  logic                  huf_fill_we,
  input  logic [7:0]            huf_fill_row,
  input  logic [95:0]           huf_fill_data,
  input  logic                  huf_swap,

  output logic [3:0]            lr_ring_req,
  output logic [3:0][8:0]       lr_ring_row,
  input  logic [3:0]            lr_ring_gnt,
  input  logic [3:0]            lr_ring_rvalid,
  input  logic [3:0][127:0]     lr_ring_rdata,

  output logic                  lbw_req,
  output logic [8:0]            lbw_row,
  output logic [127:0]          lbw_data,
  input  logic                  lbw_gnt,

  input  zdec_pkg::pos_t        lit_free_pos
);

  // COMMAND
  logic       huffman4;
  logic       huffman1;
  logic       plain;
  logic [3:0] start_decoder;
  logic       start_copy;
  logic       dual_mode;                 // one-stream decode owns every table copy
  logic       copy_mode;                 // ring port 0 and writer input 0 belong to the copy unit
  logic       running;
  logic [3:0] started;

  assign huffman4 = (lit_cmd.mode == zdec_pkg::LIT_TREELESS4);
  assign huffman1 = (lit_cmd.mode == zdec_pkg::LIT_TREELESS1);
  assign plain    = (lit_cmd.mode == zdec_pkg::LIT_RAW) || (lit_cmd.mode == zdec_pkg::LIT_RLE);

  assign start_decoder[0] = lit_start && (huffman4 || huffman1);
  assign start_decoder[1] = lit_start && huffman4;
  assign start_decoder[2] = lit_start && huffman4;
  assign start_decoder[3] = lit_start && huffman4;
  assign start_copy       = lit_start && plain;

  // TABLE FILL AND SWAP
  // Fill rows are registered next to the tables because the shell drives them from the pin edge.
  logic        fill_we;
  logic [7:0]  fill_row;
  logic [127:0] fill_entries;
  logic        swap;
  logic        active_bank;
  logic        next_active;
  logic        next_dual;

  assign next_active = swap ? !active_bank : active_bank;
  assign next_dual   = lit_start ? huffman1 : dual_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_we     <= 1'b0;
      swap        <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      fill_we     <= huf_fill_we;
      swap        <= huf_swap;
      active_bank <= next_active;
    end
  end

  // Table entries keep the symbol and give the code length as one-hot length / 4 at [14:12]
  // and length % 4 at [3:0], with [15] set for a length of 0 or above 11. The decoders then
  // need no length decode after the table read.
  logic [7:0][3:0]  fill_length;
  logic [127:0]     fill_coded;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fill_length[k]           = huf_fill_data[12*k +: 4];
      fill_coded[16*k +: 4]    = 4'b0001 << fill_length[k][1:0];
      fill_coded[16*k+4 +: 8]  = huf_fill_data[12*k+4 +: 8];
      fill_coded[16*k+12 +: 3] = 3'(4'b0001 << fill_length[k][3:2]);
      fill_coded[16*k+15]      = (fill_length[k] == 4'd0) || (fill_length[k] > 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    if (huf_fill_we) begin
      fill_row     <= huf_fill_row;
      fill_entries <= fill_coded;
    end
  end

  // DECODERS
  logic [3:0]            decoder_clk;
  logic [3:0]            decoder_busy;
  logic [3:0]            decoder_error;
  logic [3:0]            decoder_ring_req;
  logic [3:0][8:0]       decoder_ring_row;
  logic [3:0]            decoder_gnt;
  logic [3:0]            decoder_rvalid;
  logic [3:0]            decoder_out_valid;
  logic [3:0]            decoder_out_ready;
  logic [3:0][137:0]     decoder_out_data;
  logic [3:0]            own_ce;
  logic [3:0][7:0]       own_row;
  logic [3:0]            dual_ce;
  logic [3:0][7:0]       dual_row;
  logic [3:0][127:0]     table_data;

  // The gates stay open during reset so that the decoders see the synchronous reset.
  for (genvar k = 0; k < 4; k++) begin : g_gate
    zdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_decoder[k] || decoder_busy[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (decoder_clk[k])
    );
  end

  assign decoder_gnt[0]    = lr_ring_gnt[0] && !copy_mode;
  assign decoder_rvalid[0] = lr_ring_rvalid[0] && !copy_mode;
  assign decoder_gnt[3:1]    = lr_ring_gnt[3:1];
  assign decoder_rvalid[3:1] = lr_ring_rvalid[3:1];

  zdec_huf_decoder #(
    .COPIES (4)
  ) u_decoder0 (
    .clk         (decoder_clk[0]),
    .rst_n       (rst_n),
    .start       (start_decoder[0]),
    .dual_mode   (huffman1),
    .src_start   (lit_cmd.src_start[0][12:0]),
    .src_size    (lit_cmd.src_size[0]),
    .dst_row     (lit_cmd.dst_start[0][13:4]),
    .dst_count   (lit_cmd.dst_count[0]),
    .len_a       (lit_cmd.len_a),
    .len_b       (lit_cmd.len_b),
    .len_c       (lit_cmd.len_c),
    .busy        (decoder_busy[0]),
    .error       (decoder_error[0]),
    .ring_req    (decoder_ring_req[0]),
    .ring_row    (decoder_ring_row[0]),
    .ring_gnt    (decoder_gnt[0]),
    .ring_rvalid (decoder_rvalid[0]),
    .ring_rdata  (lr_ring_rdata[0]),
    .table_ce    (dual_ce),
    .table_row   (dual_row),
    .table_data  (table_data),
    .out_valid   (decoder_out_valid[0]),
    .out_ready   (decoder_out_ready[0]),
    .out_data    (decoder_out_data[0])
  );

  assign own_ce[0]  = dual_ce[0];
  assign own_row[0] = dual_row[0];

  for (genvar k = 1; k < 4; k++) begin : g_decoder
    zdec_huf_decoder #(
      .COPIES (1)
    ) u_decoder (
      .clk         (decoder_clk[k]),
      .rst_n       (rst_n),
      .start       (start_decoder[k]),
      .dual_mode   (1'b0),
      .src_start   (lit_cmd.src_start[k][12:0]),
      .src_size    (lit_cmd.src_size[k]),
      .dst_row     (lit_cmd.dst_start[k][13:4]),
      .dst_count   (lit_cmd.dst_count[k]),
      .len_a       (4'd0),
      .len_b       (4'd0),
      .len_c       (4'd0),
      .busy        (decoder_busy[k]),
      .error       (decoder_error[k]),
      .ring_req    (decoder_ring_req[k]),
      .ring_row    (decoder_ring_row[k]),
      .ring_gnt    (decoder_gnt[k]),
      .ring_rvalid (decoder_rvalid[k]),
      .ring_rdata  (lr_ring_rdata[k]),
      .table_ce    (own_ce[k]),
      .table_row   (own_row[k]),
      .table_data  (table_data[k]),
      .out_valid   (decoder_out_valid[k]),
      .out_ready   (decoder_out_ready[k]),
      .out_data    (decoder_out_data[k])
    );
  end

  // TABLES
  // Copy k has an active and a shadow macro. The active one is read at the address of
  // decoder k, or of decoder 0 in one-stream mode; the shadow one takes the fill rows.
  // Each macro has its own one-hot source select, registered ahead of the mode and bank
  // registers, so that the late table address passes a single AND-OR level.
  for (genvar k = 0; k < 4; k++) begin : g_copy
    logic [1:0][127:0] rdata;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic read_dual;                 // one-stream address of decoder 0
      logic read_own;                  // address of decoder k
      logic write_fill;                // shadow bank takes the fill rows

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_fill <= (b != 0);
        end else begin
          write_fill <= (next_active != 1'(b));
        end
      end

      // Decoder 0 reads copy 0 at the same address in both modes.
      if (k == 0) begin : g_first
        assign read_dual = 1'b0;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            read_own <= (b == 0);
          end else begin
            read_own <= (next_active == 1'(b));
          end
        end
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            read_dual <= 1'b0;
            read_own  <= (b == 0);
          end else begin
            read_dual <= (next_active == 1'(b)) && next_dual;
            read_own  <= (next_active == 1'(b)) && !next_dual;
          end
        end
      end

      zdec_sram_256x128 u_table (
        .clk   (clk),
        .ce    ((read_dual && dual_ce[k]) || (read_own && own_ce[k]) || (write_fill && fill_we)),
        .we    (write_fill && fill_we),
        .addr  (({8{read_dual}} & dual_row[k]) | ({8{read_own}} & own_row[k]) | ({8{write_fill}} & fill_row)),
        .wdata (fill_entries),
        .rdata (rdata[b])
      );
    end

    assign table_data[k] = active_bank ? rdata[1] : rdata[0];
  end

  // RAW AND RLE
  logic         copy_busy;
  logic         copy_ring_req;
  logic [8:0]   copy_ring_row;
  logic         copy_out_valid;
  logic         copy_out_ready;
  logic [137:0] copy_out_data;

  zdec_lit_copy u_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_copy),
    .raw         (lit_cmd.mode == zdec_pkg::LIT_RAW),
    .rle_byte    (lit_cmd.rle_byte),
    .src_start   (lit_cmd.src_start[0][12:0]),
    .count       ((lit_cmd.mode == zdec_pkg::LIT_RAW) ? lit_cmd.src_size[0] : lit_cmd.count),
    .dst_row     (lit_cmd.dst_start[0][13:4]),
    .busy        (copy_busy),
    .ring_req    (copy_ring_req),
    .ring_row    (copy_ring_row),
    .ring_gnt    (lr_ring_gnt[0] && copy_mode),
    .ring_rvalid (lr_ring_rvalid[0] && copy_mode),
    .ring_rdata  (lr_ring_rdata[0]),
    .out_valid   (copy_out_valid),
    .out_ready   (copy_out_ready),
    .out_data    (copy_out_data)
  );

  // RING PORTS
  assign lr_ring_req[0]   = copy_mode ? copy_ring_req : decoder_ring_req[0];
  assign lr_ring_row[0]   = copy_mode ? copy_ring_row : decoder_ring_row[0];
  assign lr_ring_req[3:1] = decoder_ring_req[3:1];
  assign lr_ring_row[3:1] = decoder_ring_row[3:1];

  // LITERAL BUFFER WRITES
  logic [3:0]        write_valid;
  logic [3:0]        write_ready;
  logic [3:0][137:0] write_data;

  assign write_valid[0] = copy_mode ? copy_out_valid : decoder_out_valid[0];
  assign write_data[0]  = copy_mode ? copy_out_data : decoder_out_data[0];
  assign write_valid[3:1] = decoder_out_valid[3:1];
  assign write_data[3:1]  = decoder_out_data[3:1];

  assign copy_out_ready       = write_ready[0] && copy_mode;
  assign decoder_out_ready[0] = write_ready[0] && !copy_mode;
  assign decoder_out_ready[3:1] = write_ready[3:1];

  zdec_lit_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (write_valid),
    .in_ready     (write_ready),
    .in_data      (write_data),
    .lit_free_pos (lit_free_pos),
    .lbw_req      (lbw_req),
    .lbw_row      (lbw_row),
    .lbw_data     (lbw_data),
    .lbw_gnt      (lbw_gnt)
  );

  // COMPLETION
  logic idle;

  assign idle = (decoder_busy == '0) && !copy_busy && !lbw_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      lit_done  <= 1'b0;
      lit_error <= 1'b0;
      dual_mode <= 1'b0;
      copy_mode <= 1'b0;
      started   <= '0;
    end else begin
      lit_done  <= 1'b0;
      lit_error <= 1'b0;
      if (lit_start) begin
        running   <= 1'b1;
        dual_mode <= huffman1;
        copy_mode <= plain;
        started   <= start_decoder;
      end else if (running && idle) begin
        running   <= 1'b0;
        lit_done  <= 1'b1;
        lit_error <= ((decoder_error & started) != '0);
      end
    end
  end

endmodule
