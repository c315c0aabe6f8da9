// Sequence values from codes and extra bits, and the repeat-offset history.
module zdec_seq_values (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] rep1,
  input  logic [13:0] rep2,
  input  logic [13:0] rep3,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [5:0]  in_ll_code,
  input  logic [5:0]  in_ml_code,
  input  logic [4:0]  in_of_code,
  input  logic [15:0] in_ll_extra,
  input  logic [15:0] in_ml_extra,
  input  logic [30:0] in_of_extra,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_kind,
  output logic [16:0] out_literals,
  output logic [16:0] out_match,
  output logic [31:0] out_offset
);

  logic        first_valid;
  logic [1:0]  first_kind;
  logic [16:0] first_literals;
  logic [16:0] first_length;
  logic [31:0] first_value;              // Offset_Value
  logic        first_new;                // Offset_Value above 3
  logic        first_zero;               // literals length 0
  logic        mid_valid;
  logic [1:0]  mid_kind;
  logic [16:0] mid_literals;
  logic [16:0] mid_length;
  logic [31:0] mid_new_offset;           // Offset_Value - 3
  logic [2:0]  mid_choice;
  logic [31:0] history1;
  logic [31:0] history2;
  logic [31:0] history3;
  logic [31:0] history1_less;
  logic        settled;                  // history1_less follows history1
  logic [2:0]  choice;
  logic [31:0] offset;
  logic        out_free;
  logic        mid_move;
  logic        mid_free;
  logic        first_move;

  // BASELINES
  function automatic logic [16:0] ll_baseline(input logic [5:0] code);
    case (code)
      6'd16:   ll_baseline = 17'd16;
      6'd17:   ll_baseline = 17'd18;
      6'd18:   ll_baseline = 17'd20;
      6'd19:   ll_baseline = 17'd22;
      6'd20:   ll_baseline = 17'd24;
      6'd21:   ll_baseline = 17'd28;
      6'd22:   ll_baseline = 17'd32;
      6'd23:   ll_baseline = 17'd40;
      6'd24:   ll_baseline = 17'd48;
      6'd25:   ll_baseline = 17'd64;
      6'd26:   ll_baseline = 17'd128;
      6'd27:   ll_baseline = 17'd256;
      6'd28:   ll_baseline = 17'd512;
      6'd29:   ll_baseline = 17'd1024;
      6'd30:   ll_baseline = 17'd2048;
      6'd31:   ll_baseline = 17'd4096;
      6'd32:   ll_baseline = 17'd8192;
      6'd33:   ll_baseline = 17'd16384;
      6'd34:   ll_baseline = 17'd32768;
      6'd35:   ll_baseline = 17'd65536;
      default: ll_baseline = {11'd0, code};
    endcase
  endfunction

  function automatic logic [16:0] ml_baseline(input logic [5:0] code);
    case (code)
      6'd32:   ml_baseline = 17'd35;
      6'd33:   ml_baseline = 17'd37;
      6'd34:   ml_baseline = 17'd39;
      6'd35:   ml_baseline = 17'd41;
      6'd36:   ml_baseline = 17'd43;
      6'd37:   ml_baseline = 17'd47;
      6'd38:   ml_baseline = 17'd51;
      6'd39:   ml_baseline = 17'd59;
      6'd40:   ml_baseline = 17'd67;
      6'd41:   ml_baseline = 17'd83;
      6'd42:   ml_baseline = 17'd99;
      6'd43:   ml_baseline = 17'd131;
      6'd44:   ml_baseline = 17'd259;
      6'd45:   ml_baseline = 17'd515;
      6'd46:   ml_baseline = 17'd1027;
      6'd47:   ml_baseline = 17'd2051;
      6'd48:   ml_baseline = 17'd4099;
      6'd49:   ml_baseline = 17'd8195;
      6'd50:   ml_baseline = 17'd16387;
      6'd51:   ml_baseline = 17'd32771;
      6'd52:   ml_baseline = 17'd65539;
      default: ml_baseline = {11'd0, code} + 17'd3;
    endcase
  endfunction

  // FLOW
  // The history takes at most one sequence every two cycles, which is the decoder's rate, so
  // that Repeated_Offset1 - 1 comes from a register.
  assign out_free   = !out_valid || out_ready;
  assign mid_move   = mid_valid && out_free && settled;
  assign mid_free   = !mid_valid || mid_move;
  assign first_move = first_valid && mid_free;
  assign in_ready   = !first_valid || first_move;

  // LENGTHS AND Offset_Value
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      first_valid <= 1'b0;
    end else if (in_ready) begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      first_kind     <= in_kind;
      first_literals <= ll_baseline(in_ll_code) + {1'b0, in_ll_extra};
      first_length   <= ml_baseline(in_ml_code) + {1'b0, in_ml_extra};
      first_value    <= (32'd1 << in_of_code) | {1'b0, in_of_extra};
      first_new      <= (in_of_code > 5'd1);
      first_zero     <= (in_ll_code == 6'd0);
    end
  end

  // REPEAT CHOICE
  // 0 new offset, 1..3 Repeated_Offset1..3, 4 Repeated_Offset1 - 1.
  always_comb begin
    if (first_new) begin
      choice = 3'd0;
    end else if (first_zero) begin
      choice = (first_value[1:0] == 2'd3) ? 3'd4 : 3'(first_value[1:0] + 2'd1);
    end else begin
      choice = {1'b0, first_value[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mid_valid <= 1'b0;
    end else if (mid_free) begin
      mid_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_move) begin
      mid_kind       <= first_kind;
      mid_literals   <= first_literals;
      mid_length     <= first_length;
      mid_new_offset <= first_value - 32'd3;
      mid_choice     <= choice;
    end
  end

  // OFFSET HISTORY
  always_comb begin
    case (mid_choice)
      3'd1:    offset = history1;
      3'd2:    offset = history2;
      3'd3:    offset = history3;
      3'd4:    offset = history1_less;
      default: offset = mid_new_offset;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1 <= '0;
      history2 <= '0;
      history3 <= '0;
      settled  <= 1'b0;
    end else if (start) begin
      history1 <= {18'd0, rep1};
      history2 <= {18'd0, rep2};
      history3 <= {18'd0, rep3};
      settled  <= 1'b0;
    end else begin
      settled <= !mid_move;
      if (mid_move && (mid_kind == 2'd0)) begin
        case (mid_choice)
          3'd1: begin
          end
          3'd2: begin
            history1 <= history2;
            history2 <= history1;
          end
          default: begin
            history1 <= offset;
            history2 <= history1;
            history3 <= history2;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    history1_less <= history1 - 32'd1;
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= mid_move;
    end
  end

  always_ff @(posedge clk) begin
    if (mid_move) begin
      out_kind     <= mid_kind;
      out_literals <= mid_literals;
      out_match    <= mid_length;
      out_offset   <= offset;
    end
  end

endmodule
