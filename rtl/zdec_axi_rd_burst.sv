// Read burst generator for a run of 32-byte words.
module zdec_axi_rd_burst (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [34:0] start_word,
  input  logic [9:0]  start_beats,
  output logic        busy,

  output logic        req_valid,
  output logic [34:0] req_word,
  output logic [3:0]  req_len,                   // beats minus one
  input  logic        req_ready
);

  logic [34:0] word;
  logic [9:0]  remaining;
  logic [4:0]  room;
  logic        final_burst;
  logic [4:0]  beats;

  assign room        = 5'd16 - {1'b0, word[3:0]};
  assign final_burst = (remaining <= {5'd0, room});
  assign beats       = final_burst ? remaining[4:0] : room;
  assign busy        = (remaining != '0);
  assign req_valid   = busy;
  assign req_word    = word;
  assign req_len     = 4'(beats - 5'd1);

  // NEXT BURST
  // A burst that is not the last one runs to the 512-byte boundary, so the
  // next one starts on it. After the last one the word is unused. Both
  // updates therefore need no adder behind the length select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= start_beats;
    end else if (req_valid && req_ready) begin
      remaining <= final_burst ? 10'd0 : remaining - {5'd0, room};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word <= start_word;
    end else if (req_valid && req_ready) begin
      word <= {word[34:4] + 31'd1, 4'd0};
    end
  end

endmodule
