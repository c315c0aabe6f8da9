// Active and shadow FSE decoding tables with the predefined and RLE sources.
module zdec_fse_tables
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_we,
  input  logic [7:0]  fill_row,
  input  logic [63:0] fill_ll,
  input  logic [63:0] fill_ml,
  input  logic [31:0] fill_of,
  input  logic        swap,
  input  logic [1:0]  ll_mode,
  input  logic [1:0]  ml_mode,
  input  logic [1:0]  of_mode,
  input  logic [7:0]  ll_rle,
  input  logic [7:0]  ml_rle,
  input  logic [7:0]  of_rle,
  input  logic        read,
  input  logic [8:0]  ll_state,
  input  logic [8:0]  ml_state,
  input  logic [7:0]  of_state,
  output logic [30:0] ll_entry,
  output logic [30:0] ml_entry,
  output logic [30:0] of_entry
);

  // Stored entries are {extra plus state bits, invalid, extra bits, baseline[8:0], state bits,
  // symbol[5:0]}. The extra-bit count of each symbol and its sum with the state bits are added as
  // the row is written, so that the decoder's state loop needs no table lookup after the read.

  logic        active;                   // bank holding the tables in use
  logic        write;
  logic        write_bank;               // shadow bank when the row arrived
  logic [7:0]  write_row;
  logic [63:0] write_ll;
  logic [63:0] write_ml;
  logic [33:0] write_of;
  logic [5:0]  ll_state_q;               // predefined tables have 64 and 32 states
  logic [5:0]  ml_state_q;
  logic [4:0]  of_state_q;
  logic        unused_bits;
  logic [63:0] ll_rdata [2];
  logic [63:0] ml_rdata [2];
  logic [33:0] of_rdata [2];
  logic [63:0] ll_row;
  logic [63:0] ml_row;
  logic [33:0] of_row;
  logic [30:0] ll_rom;
  logic [30:0] ml_rom;
  logic [30:0] of_rom;
  logic [30:0] ll_single;
  logic [30:0] ml_single;
  logic [30:0] of_single;

  // EXTRA BITS PER CODE
  function automatic logic [4:0] ll_extra(input logic [5:0] code);
    case (code)
      6'd16, 6'd17, 6'd18, 6'd19: ll_extra = 5'd1;
      6'd20, 6'd21:               ll_extra = 5'd2;
      6'd22, 6'd23:               ll_extra = 5'd3;
      6'd24:                      ll_extra = 5'd4;
      6'd25:                      ll_extra = 5'd6;
      6'd26:                      ll_extra = 5'd7;
      6'd27:                      ll_extra = 5'd8;
      6'd28:                      ll_extra = 5'd9;
      6'd29:                      ll_extra = 5'd10;
      6'd30:                      ll_extra = 5'd11;
      6'd31:                      ll_extra = 5'd12;
      6'd32:                      ll_extra = 5'd13;
      6'd33:                      ll_extra = 5'd14;
      6'd34:                      ll_extra = 5'd15;
      6'd35:                      ll_extra = 5'd16;
      default:                    ll_extra = 5'd0;
    endcase
  endfunction

  function automatic logic [4:0] ml_extra(input logic [5:0] code);
    case (code)
      6'd32, 6'd33, 6'd34, 6'd35: ml_extra = 5'd1;
      6'd36, 6'd37:               ml_extra = 5'd2;
      6'd38, 6'd39:               ml_extra = 5'd3;
      6'd40, 6'd41:               ml_extra = 5'd4;
      6'd42:                      ml_extra = 5'd5;
      6'd43:                      ml_extra = 5'd7;
      6'd44:                      ml_extra = 5'd8;
      6'd45:                      ml_extra = 5'd9;
      6'd46:                      ml_extra = 5'd10;
      6'd47:                      ml_extra = 5'd11;
      6'd48:                      ml_extra = 5'd12;
      6'd49:                      ml_extra = 5'd13;
      6'd50:                      ml_extra = 5'd14;
      6'd51:                      ml_extra = 5'd15;
      6'd52:                      ml_extra = 5'd16;
      default:                    ml_extra = 5'd0;
    endcase
  endfunction

  // ENTRY CONVERSION
  // Image entry: [7:0] symbol, [11:8] state bits, [27:12] baseline.
  function automatic logic [30:0] ll_convert(input logic [27:0] image);
    logic       bad;
    logic [4:0] extra;
    bad   = (image[7:0] > 8'd35) || (image[27:21] != 7'd0);
    extra = ll_extra(image[5:0]);
    ll_convert = {{1'b0, extra} + {2'd0, image[11:8]}, bad, extra, image[20:12], image[11:8], image[5:0]};
  endfunction

  function automatic logic [30:0] ml_convert(input logic [27:0] image);
    logic       bad;
    logic [4:0] extra;
    bad   = (image[7:0] > 8'd52) || (image[27:21] != 7'd0);
    extra = ml_extra(image[5:0]);
    ml_convert = {{1'b0, extra} + {2'd0, image[11:8]}, bad, extra, image[20:12], image[11:8], image[5:0]};
  endfunction

  function automatic logic [30:0] of_convert(input logic [27:0] image);
    logic bad;
    bad = (image[7:0] > 8'd31) || (image[27:20] != 8'd0);
    of_convert = {{1'b0, image[4:0]} + {2'd0, image[11:8]}, bad, image[4:0], image[20:12], image[11:8],
                  image[5:0]};
  endfunction

  // SHADOW WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write  <= 1'b0;
      active <= 1'b0;
    end else begin
      write <= fill_we;
      if (swap) begin
        active <= !active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_we) begin
      write_bank <= !active;
      write_row  <= fill_row;
      write_ll   <= {1'b0, ll_convert(fill_ll[59:32]), 1'b0, ll_convert(fill_ll[27:0])};
      write_ml   <= {1'b0, ml_convert(fill_ml[59:32]), 1'b0, ml_convert(fill_ml[27:0])};
      write_of   <= {3'd0, of_convert(fill_of[27:0])};
    end
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic here_read;
    logic here_write;
    assign here_read  = read && (active == 1'(b));
    assign here_write = write && (write_bank == 1'(b));

    zdec_sram_256x64 u_ll (
      .clk   (clk),
      .ce    ((here_read && (ll_mode == SEQ_REPEAT)) || here_write),
      .we    (here_write),
      .addr  (here_write ? write_row : ll_state[8:1]),
      .wdata (write_ll),
      .rdata (ll_rdata[b])
    );

    zdec_sram_256x64 u_ml (
      .clk   (clk),
      .ce    ((here_read && (ml_mode == SEQ_REPEAT)) || here_write),
      .we    (here_write),
      .addr  (here_write ? write_row : ml_state[8:1]),
      .wdata (write_ml),
      .rdata (ml_rdata[b])
    );

    zdec_sram_256x34 u_of (
      .clk   (clk),
      .ce    ((here_read && (of_mode == SEQ_REPEAT)) || here_write),
      .we    (here_write),
      .addr  (here_write ? write_row : of_state),
      .wdata (write_of),
      .rdata (of_rdata[b])
    );
  end

  // READ SELECTION
  always_ff @(posedge clk) begin
    if (read) begin
      ll_state_q <= ll_state[5:0];
      ml_state_q <= ml_state[5:0];
      of_state_q <= of_state[4:0];
    end
  end

  zdec_fse_predefined u_predefined (
    .ll_state (ll_state_q),
    .ml_state (ml_state_q),
    .of_state (of_state_q),
    .ll_entry (ll_rom),
    .ml_entry (ml_rom),
    .of_entry (of_rom)
  );

  // RLE
  assign ll_single = {1'b0, ll_extra(ll_rle[5:0]), (ll_rle > 8'd35), ll_extra(ll_rle[5:0]), 13'd0,
                      ll_rle[5:0]};
  assign ml_single = {1'b0, ml_extra(ml_rle[5:0]), (ml_rle > 8'd52), ml_extra(ml_rle[5:0]), 13'd0,
                      ml_rle[5:0]};
  assign of_single = {1'b0, of_rle[4:0], (of_rle > 8'd31), of_rle[4:0], 13'd0, of_rle[5:0]};

  // Image bits [31:28] are zero, and the top bits of each stored half are spare.
  assign unused_bits = ^{fill_ll[63:60], fill_ll[31:28], fill_ml[63:60], fill_ml[31:28], fill_of[31:28],
                         ll_row[63], ll_row[31], ml_row[63], ml_row[31], of_row[33:31]};

  assign ll_row = active ? ll_rdata[1] : ll_rdata[0];
  assign ml_row = active ? ml_rdata[1] : ml_rdata[0];
  assign of_row = active ? of_rdata[1] : of_rdata[0];

  always_comb begin
    case (ll_mode)
      SEQ_REPEAT: ll_entry = ll_state_q[0] ? ll_row[62:32] : ll_row[30:0];
      SEQ_RLE:    ll_entry = ll_single;
      default:    ll_entry = ll_rom;
    endcase
    case (ml_mode)
      SEQ_REPEAT: ml_entry = ml_state_q[0] ? ml_row[62:32] : ml_row[30:0];
      SEQ_RLE:    ml_entry = ml_single;
      default:    ml_entry = ml_rom;
    endcase
    case (of_mode)
      SEQ_REPEAT: of_entry = of_row[30:0];
      SEQ_RLE:    of_entry = of_single;
      default:    of_entry = of_rom;
    endcase
  end

endmodule
