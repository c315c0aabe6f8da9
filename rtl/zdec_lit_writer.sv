// Round-robin writer of literal rows into the literal buffer, held behind the free position.
module zdec_lit_writer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         in_valid,
  output logic [3:0]         in_ready,
  input  logic [3:0][137:0]  in_data,      // {position [13:4], row}

  input  logic [13:0]        lit_free_pos,

  output logic               lbw_req,
  output logic [8:0]         lbw_row,
  output logic [127:0]       lbw_data,
  input  logic               lbw_gnt
);

  logic [1:0]  turn;
  logic [3:0]  allowed;
  logic [3:0]  eligible;
  logic [3:0]  pick;
  logic [1:0]  pick_index;
  logic        load;

  // FREE SPACE
  // A row at position P may be written while P + 16 <= lit_free_pos + 8192, so the distance
  // from P up to the limit must lie between 16 and 8192.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [13:0] distance;
      distance   = {~lit_free_pos[13], lit_free_pos[12:0]} - {in_data[k][137:128], 4'b0000};
      allowed[k] = (distance[13:4] != '0) && (!distance[13] || (distance[12:0] == '0));
      eligible[k] = in_valid[k] && allowed[k];
    end
  end

  // ARBITER
  always_comb begin
    pick       = '0;
    pick_index = '0;
    for (int n = 3; n >= 0; n--) begin
      logic [1:0] k;
      k = turn + 2'(n);
      if (eligible[k]) begin
        pick       = 4'b0001 << k;
        pick_index = k;
      end
    end
  end

  assign load     = (!lbw_req || lbw_gnt) && (eligible != '0);
  assign in_ready = load ? pick : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbw_req <= 1'b0;
      turn    <= '0;
    end else begin
      if (load) begin
        lbw_req <= 1'b1;
        turn    <= pick_index + 2'd1;
      end else if (lbw_gnt) begin
        lbw_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lbw_row  <= in_data[pick_index][136:128];
      lbw_data <= in_data[pick_index][127:0];
    end
  end

endmodule
