// Decoding tables of the predefined literal-length, match-length and offset distributions.
module zdec_fse_predefined (
  input  logic [5:0]  ll_state,
  input  logic [5:0]  ml_state,
  input  logic [4:0]  of_state,
  output logic [30:0] ll_entry,
  output logic [30:0] ml_entry,
  output logic [30:0] of_entry
);

  // Entries are {extra plus state bits, invalid, extra bits, baseline, state bits, symbol}, from the tables of
  // Zstandard Compression Format (RFC 8878 text), Appendix A.

  // LITERAL LENGTH
  always_comb begin
    case (ll_state)
      6'd0: ll_entry = {6'd4, 1'b0, 5'd0, 9'd0, 4'd4, 6'd0};
      6'd1: ll_entry = {6'd4, 1'b0, 5'd0, 9'd16, 4'd4, 6'd0};
      6'd2: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd1};
      6'd3: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd3};
      6'd4: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd4};
      6'd5: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd6};
      6'd6: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd7};
      6'd7: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd9};
      6'd8: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd10};
      6'd9: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd12};
      6'd10: ll_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd14};
      6'd11: ll_entry = {6'd6, 1'b0, 5'd1, 9'd0, 4'd5, 6'd16};
      6'd12: ll_entry = {6'd6, 1'b0, 5'd1, 9'd0, 4'd5, 6'd18};
      6'd13: ll_entry = {6'd6, 1'b0, 5'd1, 9'd0, 4'd5, 6'd19};
      6'd14: ll_entry = {6'd7, 1'b0, 5'd2, 9'd0, 4'd5, 6'd21};
      6'd15: ll_entry = {6'd8, 1'b0, 5'd3, 9'd0, 4'd5, 6'd22};
      6'd16: ll_entry = {6'd9, 1'b0, 5'd4, 9'd0, 4'd5, 6'd24};
      6'd17: ll_entry = {6'd11, 1'b0, 5'd6, 9'd32, 4'd5, 6'd25};
      6'd18: ll_entry = {6'd12, 1'b0, 5'd7, 9'd0, 4'd5, 6'd26};
      6'd19: ll_entry = {6'd14, 1'b0, 5'd8, 9'd0, 4'd6, 6'd27};
      6'd20: ll_entry = {6'd16, 1'b0, 5'd10, 9'd0, 4'd6, 6'd29};
      6'd21: ll_entry = {6'd18, 1'b0, 5'd12, 9'd0, 4'd6, 6'd31};
      6'd22: ll_entry = {6'd4, 1'b0, 5'd0, 9'd32, 4'd4, 6'd0};
      6'd23: ll_entry = {6'd4, 1'b0, 5'd0, 9'd0, 4'd4, 6'd1};
      6'd24: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd2};
      6'd25: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd4};
      6'd26: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd5};
      6'd27: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd7};
      6'd28: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd8};
      6'd29: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd10};
      6'd30: ll_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd11};
      6'd31: ll_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd13};
      6'd32: ll_entry = {6'd6, 1'b0, 5'd1, 9'd32, 4'd5, 6'd16};
      6'd33: ll_entry = {6'd6, 1'b0, 5'd1, 9'd0, 4'd5, 6'd17};
      6'd34: ll_entry = {6'd6, 1'b0, 5'd1, 9'd32, 4'd5, 6'd19};
      6'd35: ll_entry = {6'd7, 1'b0, 5'd2, 9'd0, 4'd5, 6'd20};
      6'd36: ll_entry = {6'd8, 1'b0, 5'd3, 9'd32, 4'd5, 6'd22};
      6'd37: ll_entry = {6'd8, 1'b0, 5'd3, 9'd0, 4'd5, 6'd23};
      6'd38: ll_entry = {6'd10, 1'b0, 5'd6, 9'd0, 4'd4, 6'd25};
      6'd39: ll_entry = {6'd10, 1'b0, 5'd6, 9'd16, 4'd4, 6'd25};
      6'd40: ll_entry = {6'd12, 1'b0, 5'd7, 9'd32, 4'd5, 6'd26};
      6'd41: ll_entry = {6'd15, 1'b0, 5'd9, 9'd0, 4'd6, 6'd28};
      6'd42: ll_entry = {6'd17, 1'b0, 5'd11, 9'd0, 4'd6, 6'd30};
      6'd43: ll_entry = {6'd4, 1'b0, 5'd0, 9'd48, 4'd4, 6'd0};
      6'd44: ll_entry = {6'd4, 1'b0, 5'd0, 9'd16, 4'd4, 6'd1};
      6'd45: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd2};
      6'd46: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd3};
      6'd47: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd5};
      6'd48: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd6};
      6'd49: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd8};
      6'd50: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd9};
      6'd51: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd11};
      6'd52: ll_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd12};
      6'd53: ll_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd15};
      6'd54: ll_entry = {6'd6, 1'b0, 5'd1, 9'd32, 4'd5, 6'd17};
      6'd55: ll_entry = {6'd6, 1'b0, 5'd1, 9'd32, 4'd5, 6'd18};
      6'd56: ll_entry = {6'd7, 1'b0, 5'd2, 9'd32, 4'd5, 6'd20};
      6'd57: ll_entry = {6'd7, 1'b0, 5'd2, 9'd32, 4'd5, 6'd21};
      6'd58: ll_entry = {6'd8, 1'b0, 5'd3, 9'd32, 4'd5, 6'd23};
      6'd59: ll_entry = {6'd9, 1'b0, 5'd4, 9'd32, 4'd5, 6'd24};
      6'd60: ll_entry = {6'd22, 1'b0, 5'd16, 9'd0, 4'd6, 6'd35};
      6'd61: ll_entry = {6'd21, 1'b0, 5'd15, 9'd0, 4'd6, 6'd34};
      6'd62: ll_entry = {6'd20, 1'b0, 5'd14, 9'd0, 4'd6, 6'd33};
      6'd63: ll_entry = {6'd19, 1'b0, 5'd13, 9'd0, 4'd6, 6'd32};
    endcase
  end

  // MATCH LENGTH
  always_comb begin
    case (ml_state)
      6'd0: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd0};
      6'd1: ml_entry = {6'd4, 1'b0, 5'd0, 9'd0, 4'd4, 6'd1};
      6'd2: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd2};
      6'd3: ml_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd3};
      6'd4: ml_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd5};
      6'd5: ml_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd6};
      6'd6: ml_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd8};
      6'd7: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd10};
      6'd8: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd13};
      6'd9: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd16};
      6'd10: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd19};
      6'd11: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd22};
      6'd12: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd25};
      6'd13: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd28};
      6'd14: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd31};
      6'd15: ml_entry = {6'd7, 1'b0, 5'd1, 9'd0, 4'd6, 6'd33};
      6'd16: ml_entry = {6'd7, 1'b0, 5'd1, 9'd0, 4'd6, 6'd35};
      6'd17: ml_entry = {6'd8, 1'b0, 5'd2, 9'd0, 4'd6, 6'd37};
      6'd18: ml_entry = {6'd9, 1'b0, 5'd3, 9'd0, 4'd6, 6'd39};
      6'd19: ml_entry = {6'd10, 1'b0, 5'd4, 9'd0, 4'd6, 6'd41};
      6'd20: ml_entry = {6'd13, 1'b0, 5'd7, 9'd0, 4'd6, 6'd43};
      6'd21: ml_entry = {6'd15, 1'b0, 5'd9, 9'd0, 4'd6, 6'd45};
      6'd22: ml_entry = {6'd4, 1'b0, 5'd0, 9'd16, 4'd4, 6'd1};
      6'd23: ml_entry = {6'd4, 1'b0, 5'd0, 9'd0, 4'd4, 6'd2};
      6'd24: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd3};
      6'd25: ml_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd4};
      6'd26: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd6};
      6'd27: ml_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd7};
      6'd28: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd9};
      6'd29: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd12};
      6'd30: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd15};
      6'd31: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd18};
      6'd32: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd21};
      6'd33: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd24};
      6'd34: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd27};
      6'd35: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd30};
      6'd36: ml_entry = {6'd7, 1'b0, 5'd1, 9'd0, 4'd6, 6'd32};
      6'd37: ml_entry = {6'd7, 1'b0, 5'd1, 9'd0, 4'd6, 6'd34};
      6'd38: ml_entry = {6'd8, 1'b0, 5'd2, 9'd0, 4'd6, 6'd36};
      6'd39: ml_entry = {6'd9, 1'b0, 5'd3, 9'd0, 4'd6, 6'd38};
      6'd40: ml_entry = {6'd10, 1'b0, 5'd4, 9'd0, 4'd6, 6'd40};
      6'd41: ml_entry = {6'd11, 1'b0, 5'd5, 9'd0, 4'd6, 6'd42};
      6'd42: ml_entry = {6'd14, 1'b0, 5'd8, 9'd0, 4'd6, 6'd44};
      6'd43: ml_entry = {6'd4, 1'b0, 5'd0, 9'd32, 4'd4, 6'd1};
      6'd44: ml_entry = {6'd4, 1'b0, 5'd0, 9'd48, 4'd4, 6'd1};
      6'd45: ml_entry = {6'd4, 1'b0, 5'd0, 9'd16, 4'd4, 6'd2};
      6'd46: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd4};
      6'd47: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd5};
      6'd48: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd7};
      6'd49: ml_entry = {6'd5, 1'b0, 5'd0, 9'd32, 4'd5, 6'd8};
      6'd50: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd11};
      6'd51: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd14};
      6'd52: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd17};
      6'd53: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd20};
      6'd54: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd23};
      6'd55: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd26};
      6'd56: ml_entry = {6'd6, 1'b0, 5'd0, 9'd0, 4'd6, 6'd29};
      6'd57: ml_entry = {6'd22, 1'b0, 5'd16, 9'd0, 4'd6, 6'd52};
      6'd58: ml_entry = {6'd21, 1'b0, 5'd15, 9'd0, 4'd6, 6'd51};
      6'd59: ml_entry = {6'd20, 1'b0, 5'd14, 9'd0, 4'd6, 6'd50};
      6'd60: ml_entry = {6'd19, 1'b0, 5'd13, 9'd0, 4'd6, 6'd49};
      6'd61: ml_entry = {6'd18, 1'b0, 5'd12, 9'd0, 4'd6, 6'd48};
      6'd62: ml_entry = {6'd17, 1'b0, 5'd11, 9'd0, 4'd6, 6'd47};
      6'd63: ml_entry = {6'd16, 1'b0, 5'd10, 9'd0, 4'd6, 6'd46};
    endcase
  end

  // OFFSET
  always_comb begin
    case (of_state)
      5'd0: of_entry = {6'd5, 1'b0, 5'd0, 9'd0, 4'd5, 6'd0};
      5'd1: of_entry = {6'd10, 1'b0, 5'd6, 9'd0, 4'd4, 6'd6};
      5'd2: of_entry = {6'd14, 1'b0, 5'd9, 9'd0, 4'd5, 6'd9};
      5'd3: of_entry = {6'd20, 1'b0, 5'd15, 9'd0, 4'd5, 6'd15};
      5'd4: of_entry = {6'd26, 1'b0, 5'd21, 9'd0, 4'd5, 6'd21};
      5'd5: of_entry = {6'd8, 1'b0, 5'd3, 9'd0, 4'd5, 6'd3};
      5'd6: of_entry = {6'd11, 1'b0, 5'd7, 9'd0, 4'd4, 6'd7};
      5'd7: of_entry = {6'd17, 1'b0, 5'd12, 9'd0, 4'd5, 6'd12};
      5'd8: of_entry = {6'd23, 1'b0, 5'd18, 9'd0, 4'd5, 6'd18};
      5'd9: of_entry = {6'd28, 1'b0, 5'd23, 9'd0, 4'd5, 6'd23};
      5'd10: of_entry = {6'd10, 1'b0, 5'd5, 9'd0, 4'd5, 6'd5};
      5'd11: of_entry = {6'd12, 1'b0, 5'd8, 9'd0, 4'd4, 6'd8};
      5'd12: of_entry = {6'd19, 1'b0, 5'd14, 9'd0, 4'd5, 6'd14};
      5'd13: of_entry = {6'd25, 1'b0, 5'd20, 9'd0, 4'd5, 6'd20};
      5'd14: of_entry = {6'd7, 1'b0, 5'd2, 9'd0, 4'd5, 6'd2};
      5'd15: of_entry = {6'd11, 1'b0, 5'd7, 9'd16, 4'd4, 6'd7};
      5'd16: of_entry = {6'd16, 1'b0, 5'd11, 9'd0, 4'd5, 6'd11};
      5'd17: of_entry = {6'd22, 1'b0, 5'd17, 9'd0, 4'd5, 6'd17};
      5'd18: of_entry = {6'd27, 1'b0, 5'd22, 9'd0, 4'd5, 6'd22};
      5'd19: of_entry = {6'd9, 1'b0, 5'd4, 9'd0, 4'd5, 6'd4};
      5'd20: of_entry = {6'd12, 1'b0, 5'd8, 9'd16, 4'd4, 6'd8};
      5'd21: of_entry = {6'd18, 1'b0, 5'd13, 9'd0, 4'd5, 6'd13};
      5'd22: of_entry = {6'd24, 1'b0, 5'd19, 9'd0, 4'd5, 6'd19};
      5'd23: of_entry = {6'd6, 1'b0, 5'd1, 9'd0, 4'd5, 6'd1};
      5'd24: of_entry = {6'd10, 1'b0, 5'd6, 9'd16, 4'd4, 6'd6};
      5'd25: of_entry = {6'd15, 1'b0, 5'd10, 9'd0, 4'd5, 6'd10};
      5'd26: of_entry = {6'd21, 1'b0, 5'd16, 9'd0, 4'd5, 6'd16};
      5'd27: of_entry = {6'd33, 1'b0, 5'd28, 9'd0, 4'd5, 6'd28};
      5'd28: of_entry = {6'd32, 1'b0, 5'd27, 9'd0, 4'd5, 6'd27};
      5'd29: of_entry = {6'd31, 1'b0, 5'd26, 9'd0, 4'd5, 6'd26};
      5'd30: of_entry = {6'd30, 1'b0, 5'd25, 9'd0, 4'd5, 6'd25};
      5'd31: of_entry = {6'd29, 1'b0, 5'd24, 9'd0, 4'd5, 6'd24};
    endcase
  end

endmodule
