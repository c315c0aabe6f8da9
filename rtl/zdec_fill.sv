// Table fill control: one pass of 256 context-cache rows at a time into the Huffman or FSE shadow.
module zdec_fill (
  input  logic         clk,
  input  logic         rst_n,

  // PASS REQUESTS
  input  logic         huf_want,
  input  logic [1:0]   huf_entry,
  input  logic [2:0]   huf_dict,
  input  logic         fse_want,
  input  logic [1:0]   fse_entry,
  input  logic [2:0]   fse_dict,

  // CONTEXT-CACHE ROWS
  output logic         fill_req,
  output logic [2:0]   fill_dict,
  input  logic         row_valid,
  input  logic [255:0] row_data,

  // SHADOW TABLE WRITES
  output logic         huf_fill_we,
  output logic [7:0]   huf_fill_row,
  output logic [95:0]  huf_fill_data,
  output logic         fse_fill_we,
  output logic [7:0]   fse_fill_row,
  output logic [63:0]  fse_fill_ll,
  output logic [63:0]  fse_fill_ml,
  output logic [31:0]  fse_fill_of,

  // PASS END
  output logic         pass_done,
  output logic         pass_fse,
  output logic [1:0]   pass_entry,
  output logic [9:0]   pass_cycles
);

  logic       busy;
  logic       collecting;                   // rows of the pass still to come
  logic       kind_fse;
  logic [7:0] row_count;
  logic       timing;                       // request has reached the edge register
  logic [9:0] cycles;
  logic       start;
  logic       start_fse;
  logic       last_row;

  // The FSE pass goes first because it serves the older record.
  assign start     = !busy && (fse_want || huf_want);
  assign start_fse = fse_want;
  assign last_row  = collecting && row_valid && (row_count == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      collecting <= 1'b0;
      kind_fse   <= 1'b0;
      row_count  <= '0;
      timing     <= 1'b0;
      cycles     <= '0;
      fill_req   <= 1'b0;
      pass_done  <= 1'b0;
    end else begin
      fill_req  <= start;
      pass_done <= last_row;
      timing    <= fill_req || (timing && !last_row);
      // The pass stays busy through pass_done so that the finished pass is not requested again.
      if (start) begin
        busy       <= 1'b1;
        collecting <= 1'b1;
        kind_fse   <= start_fse;
        row_count  <= '0;
      end else begin
        if (pass_done) begin
          busy <= 1'b0;
        end
        if (collecting && row_valid) begin
          row_count <= row_count + 8'd1;
        end
        if (last_row) begin
          collecting <= 1'b0;
        end
      end
      // Cycles count from the request leaving the edge register to the last row in.
      if (fill_req) begin
        cycles <= '0;
      end else if (timing && !last_row && (cycles != 10'h3ff)) begin
        cycles <= cycles + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_dict  <= start_fse ? fse_dict : huf_dict;
      pass_entry <= start_fse ? fse_entry : huf_entry;
    end
    if (last_row) begin
      pass_fse    <= kind_fse;
      pass_cycles <= cycles;
    end
  end

  // ROW FORWARDING
  assign huf_fill_we   = collecting && row_valid && !kind_fse;
  assign huf_fill_row  = row_count;
  assign huf_fill_data = row_data[95:0];
  assign fse_fill_we   = collecting && row_valid && kind_fse;
  assign fse_fill_row  = row_count;
  assign fse_fill_ll   = row_data[159:96];
  assign fse_fill_ml   = row_data[223:160];
  assign fse_fill_of   = row_data[255:224];

endmodule
