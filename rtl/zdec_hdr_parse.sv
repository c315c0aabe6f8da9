// Parses the literals and sequences section headers of one record from the input ring.
module zdec_hdr_parse
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RECORD
  input  logic         start,
  input  logic [3:0]   in_status,
  input  logic [1:0]   in_type,
  input  logic [13:0]  in_size,
  input  logic [9:0]   in_ring_row,
  input  pos_t         in_lit_base,
  input  logic [11:0]  in_code_lengths, // three most frequent Huffman code lengths

  // RING READ PORT
  output logic         ring_req,
  output logic [8:0]   ring_row,
  input  logic         ring_gnt,
  input  logic         ring_rvalid,
  input  logic [127:0] ring_rdata,

  // RESULT, held until the next start
  output logic         done,
  output logic [3:0]   status,
  output logic         needs_huf,
  output logic         needs_fse,
  output logic [13:0]  lit_span,
  output lit_cmd_t     lit_cmd,
  output logic [16:0]  nb_seq,
  output pos_t         seq_start,
  output logic [13:0]  seq_size,
  output logic [1:0]   ll_mode,
  output logic [1:0]   of_mode,
  output logic [1:0]   ml_mode,
  output logic [7:0]   ll_rle,
  output logic [7:0]   of_rle,
  output logic [7:0]   ml_rle
);

  typedef enum logic [4:0] {
    IDLE,
    BLOCK_RAW,
    ROW0_REQ,
    ROW0_WAIT,
    BLOCK_RLE,
    LIT_FIELDS,
    LIT_JUMPS,
    LIT_SUMS,
    LIT_CHECK,
    LIT_OFFSETS,
    LIT_LAYOUT,
    LIT_SPAN,
    SEQ_REQ_A,
    SEQ_REQ_B,
    SEQ_WAIT,
    SEQ_FIELDS,
    SEQ_SYMBOLS,
    SEQ_CHECK,
    FINISH
  } state_t;

  // Block type codes of the block header
  localparam logic [1:0] BLOCK_TYPE_RAW = 2'd0;
  localparam logic [1:0] BLOCK_TYPE_RLE = 2'd1;

  // Literals_Block_Type codes
  localparam logic [1:0] LITERALS_RAW        = 2'd0;
  localparam logic [1:0] LITERALS_RLE        = 2'd1;
  localparam logic [1:0] LITERALS_COMPRESSED = 2'd2;

  state_t state;

  // RECORD CONTEXT
  logic [13:0]  block_size;
  logic [1:0]   block_type;
  logic [8:0]   base_row;
  pos_t         ring_pos;
  pos_t         lit_base;

  // LITERALS SECTION FIELDS
  logic [87:0]  row0;
  logic [1:0]   lit_type;
  logic [2:0]   lit_hdr_size;
  logic         four_streams;
  logic [19:0]  regen_size;
  logic [17:0]  comp_size;
  logic [15:0]  jump1;
  logic [15:0]  jump2;
  logic [15:0]  jump3;
  logic [7:0]   rle_literal;
  logic [20:0]  section_size;
  logic [17:0]  jump_sum;
  logic [13:0]  seg_size;
  logic [13:0]  seg_round;
  logic [13:0]  last_count;
  logic [13:0]  one_count;
  logic [3:0][13:0] src_offset;

  // SEQUENCES SECTION FIELDS
  logic [13:0]  seq_offset;
  pos_t         seq_base;                  // ring position of the sequences section
  logic [8:0]   seq_row_a;                 // ring rows holding the sequences section header
  logic [8:0]   seq_row_b;
  logic [13:0]  seq_remaining;
  logic [127:0] row_a;
  logic         row_a_seen;
  logic [63:0]  seq_bytes;
  logic [16:0]  seq_count;
  logic [1:0]   seq_hdr_size;
  logic         seq_zero;
  logic [7:0]   modes;

  // FIELD DECODE
  logic [39:0]  lit_word;
  logic [1:0]   size_format;
  logic [47:0]  jump_word;
  logic [255:0] seq_pair;
  logic [255:0] seq_pair_shifted;
  logic [7:0]   seq_byte0;
  logic [7:0]   seq_byte1;
  logic [7:0]   seq_byte2;
  logic [1:0]   mode_ll;
  logic [1:0]   mode_of;
  logic [1:0]   mode_ml;
  logic [2:0]   rle_index_ll;
  logic [2:0]   rle_index_of;
  logic [2:0]   rle_index_ml;
  logic [2:0]   seq_hdr_total;
  logic [13:0]  seq_need;

  always_comb begin
    lit_word    = row0[39:0];
    size_format = row0[3:2];
    case (lit_hdr_size)
      3'd3:    jump_word = row0[71:24];
      3'd4:    jump_word = row0[79:32];
      default: jump_word = row0[87:40];
    endcase

    seq_pair         = {ring_rdata, row_a};
    seq_pair_shifted = seq_pair >> {seq_offset[3:0], 3'b000};
    seq_byte0        = seq_bytes[7:0];
    seq_byte1        = seq_bytes[15:8];
    seq_byte2        = seq_bytes[23:16];

    mode_ll       = modes[7:6];
    mode_of       = modes[5:4];
    mode_ml       = modes[3:2];
    rle_index_ll  = {1'b0, seq_hdr_size} + 3'd1;
    rle_index_of  = rle_index_ll + {2'd0, mode_ll == SEQ_RLE};
    rle_index_ml  = rle_index_of + {2'd0, mode_of == SEQ_RLE};
    seq_hdr_total = rle_index_ml + {2'd0, mode_ml == SEQ_RLE};
    seq_need      = {11'd0, seq_hdr_total};
  end

  // RING READS
  always_comb begin
    ring_req = (state == ROW0_REQ) || (state == SEQ_REQ_A) || (state == SEQ_REQ_B);
    if (state == ROW0_REQ) begin
      ring_row = base_row;
    end else if (state == SEQ_REQ_A) begin
      ring_row = seq_row_a;
    end else begin
      ring_row = seq_row_b;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      done       <= 1'b0;
      row_a_seen <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (in_status != ST_OK) begin
              state <= FINISH;
            end else if (in_type == BLOCK_TYPE_RAW) begin
              state <= BLOCK_RAW;
            end else begin
              state <= ROW0_REQ;
            end
          end
        end
        BLOCK_RAW: begin
          state <= FINISH;
        end
        ROW0_REQ: begin
          if (ring_gnt) begin
            state <= ROW0_WAIT;
          end
        end
        ROW0_WAIT: begin
          if (ring_rvalid) begin
            state <= (block_type == BLOCK_TYPE_RLE) ? BLOCK_RLE : LIT_FIELDS;
          end
        end
        BLOCK_RLE: begin
          state <= FINISH;
        end
        LIT_FIELDS: begin
          state <= LIT_JUMPS;
        end
        LIT_JUMPS: begin
          state <= LIT_SUMS;
        end
        LIT_SUMS: begin
          state <= LIT_CHECK;
        end
        LIT_CHECK: begin
          state <= LIT_OFFSETS;
        end
        LIT_OFFSETS: begin
          state <= LIT_LAYOUT;
        end
        LIT_LAYOUT: begin
          state <= LIT_SPAN;
        end
        LIT_SPAN: begin
          state <= (status != ST_OK) ? FINISH : SEQ_REQ_A;
        end
        SEQ_REQ_A: begin
          if (ring_gnt) begin
            state <= SEQ_REQ_B;
          end
        end
        SEQ_REQ_B: begin
          if (ring_gnt) begin
            state <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: begin
          if (ring_rvalid && row_a_seen) begin
            state <= SEQ_FIELDS;
          end
        end
        SEQ_FIELDS: begin
          state <= SEQ_SYMBOLS;
        end
        SEQ_SYMBOLS: begin
          state <= SEQ_CHECK;
        end
        SEQ_CHECK: begin
          state <= FINISH;
        end
        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (state == SEQ_REQ_A) begin
        row_a_seen <= 1'b0;
      end else if (ring_rvalid) begin
        row_a_seen <= 1'b1;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          block_size <= in_size;
          block_type <= in_type;
          base_row   <= in_ring_row[8:0];
          ring_pos   <= {in_ring_row, 4'd0};
          lit_base   <= in_lit_base;
          status     <= in_status;
          needs_huf  <= 1'b0;
          needs_fse  <= 1'b0;
          lit_span   <= '0;
          lit_cmd    <= '0;
          nb_seq     <= '0;
          seq_start  <= '0;
          seq_size   <= '0;
          ll_mode    <= '0;
          of_mode    <= '0;
          ml_mode    <= '0;
          ll_rle     <= '0;
          of_rle     <= '0;
          ml_rle     <= '0;
          lit_cmd.len_a <= in_code_lengths[3:0];
          lit_cmd.len_b <= in_code_lengths[7:4];
          lit_cmd.len_c <= in_code_lengths[11:8];
        end
      end

      // Raw block: the content is the literals
      BLOCK_RAW: begin
        lit_cmd.mode         <= (block_size == '0) ? LIT_NONE : LIT_RAW;
        lit_cmd.count        <= block_size;
        lit_cmd.src_start[0] <= ring_pos;
        lit_cmd.src_size[0]  <= block_size;
        lit_cmd.dst_start[0] <= lit_base;
        lit_cmd.dst_count[0] <= block_size;
        lit_span             <= (block_size + 14'd15) & 14'h3ff0;
      end

      ROW0_WAIT: begin
        if (ring_rvalid) begin
          row0 <= ring_rdata[87:0];
        end
      end

      // RLE block: Block_Size copies of the only content byte
      BLOCK_RLE: begin
        lit_cmd.mode         <= (block_size == '0) ? LIT_NONE : LIT_RLE;
        lit_cmd.rle_byte     <= row0[7:0];
        lit_cmd.count        <= block_size;
        lit_cmd.dst_start[0] <= lit_base;
        lit_cmd.dst_count[0] <= block_size;
        lit_span             <= (block_size + 14'd15) & 14'h3ff0;
      end

      LIT_FIELDS: begin
        lit_type <= row0[1:0];
        if (!row0[1]) begin
          four_streams <= 1'b0;
          comp_size    <= '0;
          case (size_format)
            2'b01: begin
              lit_hdr_size <= 3'd2;
              regen_size   <= {8'd0, lit_word[15:4]};
            end
            2'b11: begin
              lit_hdr_size <= 3'd3;
              regen_size   <= lit_word[23:4];
            end
            default: begin
              lit_hdr_size <= 3'd1;
              regen_size   <= {15'd0, lit_word[7:3]};
            end
          endcase
        end else begin
          four_streams <= (size_format != 2'b00);
          case (size_format)
            2'b10: begin
              lit_hdr_size <= 3'd4;
              regen_size   <= {6'd0, lit_word[17:4]};
              comp_size    <= {4'd0, lit_word[31:18]};
            end
            2'b11: begin
              lit_hdr_size <= 3'd5;
              regen_size   <= {2'd0, lit_word[21:4]};
              comp_size    <= lit_word[39:22];
            end
            default: begin
              lit_hdr_size <= 3'd3;
              regen_size   <= {10'd0, lit_word[13:4]};
              comp_size    <= {8'd0, lit_word[23:14]};
            end
          endcase
        end
      end

      LIT_JUMPS: begin
        jump1 <= jump_word[15:0];
        jump2 <= jump_word[31:16];
        jump3 <= jump_word[47:32];
        case (lit_hdr_size)
          3'd1:    rle_literal <= row0[15:8];
          3'd2:    rle_literal <= row0[23:16];
          default: rle_literal <= row0[31:24];
        endcase
      end

      LIT_SUMS: begin
        if (lit_type == LITERALS_RAW) begin
          section_size <= {18'd0, lit_hdr_size} + {1'b0, regen_size};
        end else if (lit_type == LITERALS_RLE) begin
          section_size <= {18'd0, lit_hdr_size} + 21'd1;
        end else begin
          section_size <= {18'd0, lit_hdr_size} + {3'd0, comp_size};
        end
        jump_sum <= {2'd0, jump1} + {2'd0, jump2} + {2'd0, jump3} + 18'd7;
        seg_size <= regen_size[13:0] + 14'd3;
      end

      // Literals section checks, in the order of the record rules
      LIT_CHECK: begin
        if (block_size == '0) begin
          status <= ST_CORRUPT;
        end else if (lit_type == LITERALS_COMPRESSED) begin
          status <= ST_SOFTWARE;
        end else if (regen_size > 20'd8192) begin
          status <= ST_CORRUPT;
        end else if (section_size > {7'd0, block_size}) begin
          status <= ST_CORRUPT;
        end else if (lit_type[1] && four_streams && ((regen_size < 20'd6) || (jump_sum > comp_size))) begin
          status <= ST_CORRUPT;
        end else if (lit_type[1] && !four_streams && (comp_size == '0)) begin
          status <= ST_CORRUPT;
        end
        seg_size   <= {2'd0, seg_size[13:2]};
        seq_offset <= section_size[13:0];
      end

      LIT_OFFSETS: begin
        if (four_streams) begin
          src_offset[0] <= {11'd0, lit_hdr_size} + 14'd6;
          src_offset[1] <= {11'd0, lit_hdr_size} + 14'd6 + jump1[13:0];
          src_offset[2] <= {11'd0, lit_hdr_size} + 14'd6 + jump1[13:0] + jump2[13:0];
          src_offset[3] <= {11'd0, lit_hdr_size} + jump_sum[13:0] - 14'd1;
        end else begin
          src_offset    <= '0;
          src_offset[0] <= {11'd0, lit_hdr_size};
        end
        seg_round     <= (seg_size + 14'd15) & 14'h3ff0;
        last_count    <= regen_size[13:0] - seg_size - {seg_size[12:0], 1'b0};
        one_count     <= regen_size[13:0];
        seq_remaining <= block_size - seq_offset;
        seq_row_a     <= base_row + seq_offset[12:4];
        seq_row_b     <= base_row + seq_offset[12:4] + 9'd1;
      end

      LIT_LAYOUT: begin
        lit_cmd.count <= regen_size[13:0];
        if (lit_type == LITERALS_RAW) begin
          lit_cmd.mode <= (regen_size == '0) ? LIT_NONE : LIT_RAW;
        end else if (lit_type == LITERALS_RLE) begin
          lit_cmd.mode <= (regen_size == '0) ? LIT_NONE : LIT_RLE;
        end else begin
          lit_cmd.mode <= four_streams ? LIT_TREELESS4 : LIT_TREELESS1;
        end
        lit_cmd.rle_byte <= rle_literal;
        for (int k = 0; k < 4; k++) begin
          lit_cmd.src_start[k] <= ring_pos + src_offset[k];
        end
        if (four_streams) begin
          lit_cmd.src_size[0]  <= jump1[13:0];
          lit_cmd.src_size[1]  <= jump2[13:0];
          lit_cmd.src_size[2]  <= jump3[13:0];
          lit_cmd.src_size[3]  <= comp_size[13:0] - jump_sum[13:0] + 14'd1;
          lit_cmd.dst_start[0] <= lit_base;
          lit_cmd.dst_start[1] <= lit_base + seg_round;
          lit_cmd.dst_start[2] <= lit_base + {seg_round[12:0], 1'b0};
          lit_cmd.dst_start[3] <= lit_base + seg_round + {seg_round[12:0], 1'b0};
          lit_cmd.dst_count[0] <= seg_size;
          lit_cmd.dst_count[1] <= seg_size;
          lit_cmd.dst_count[2] <= seg_size;
          lit_cmd.dst_count[3] <= last_count;
        end else begin
          lit_cmd.src_size[0]  <= (lit_type == LITERALS_RAW) ? one_count : comp_size[13:0];
          lit_cmd.dst_start[0] <= lit_base;
          lit_cmd.dst_count[0] <= one_count;
        end
      end

      LIT_SPAN: begin
        if (four_streams) begin
          lit_span <= seg_round + {seg_round[12:0], 1'b0} + ((last_count + 14'd15) & 14'h3ff0);
        end else begin
          lit_span <= (one_count + 14'd15) & 14'h3ff0;
        end
      end

      SEQ_WAIT: begin
        if (ring_rvalid && !row_a_seen) begin
          row_a <= ring_rdata;
        end
        if (ring_rvalid && row_a_seen) begin
          seq_bytes <= seq_pair_shifted[63:0];
        end
      end

      SEQ_REQ_B: begin
        if (ring_rvalid && !row_a_seen) begin
          row_a <= ring_rdata;
        end
      end

      // Number_of_Sequences and the modes byte
      SEQ_FIELDS: begin
        seq_base <= ring_pos + seq_offset;
        seq_zero <= (seq_byte0 == 8'd0) || ((seq_byte0 == 8'h80) && (seq_byte1 == 8'd0));
        if (!seq_byte0[7]) begin
          seq_count    <= {9'd0, seq_byte0};
          seq_hdr_size <= 2'd1;
          modes        <= seq_byte1;
        end else if (seq_byte0 != 8'hff) begin
          seq_count    <= {2'd0, seq_byte0[6:0], seq_byte1};
          seq_hdr_size <= 2'd2;
          modes        <= seq_byte2;
        end else begin
          seq_count    <= {1'b0, seq_byte2, seq_byte1} + 17'h7f00;
          seq_hdr_size <= 2'd3;
          modes        <= seq_bytes[31:24];
        end
      end

      // RLE symbols and the bitstream
      SEQ_SYMBOLS: begin
        ll_rle    <= (mode_ll == SEQ_RLE) ? seq_bytes[{rle_index_ll, 3'b000} +: 8] : 8'd0;
        of_rle    <= (mode_of == SEQ_RLE) ? seq_bytes[{rle_index_of, 3'b000} +: 8] : 8'd0;
        ml_rle    <= (mode_ml == SEQ_RLE) ? seq_bytes[{rle_index_ml, 3'b000} +: 8] : 8'd0;
        seq_start <= seq_base + {11'd0, seq_hdr_total};
        seq_size  <= seq_remaining - {11'd0, seq_hdr_total};
      end

      // Sequences section checks, in the order of the record rules
      SEQ_CHECK: begin
        if (seq_remaining < {12'd0, seq_hdr_size}) begin
          status <= ST_CORRUPT;
        end else if (seq_zero) begin
          // No modes byte follows, and nothing may follow the header.
          if (seq_remaining != {12'd0, seq_hdr_size}) begin
            status <= ST_CORRUPT;
          end
        end else if (seq_remaining < {11'd0, seq_hdr_size} + 14'd1) begin
          status <= ST_CORRUPT;
        end else if ((mode_ll == 2'd2) || (mode_of == 2'd2) || (mode_ml == 2'd2)) begin
          status <= ST_SOFTWARE;
        end else if (modes[1:0] != 2'd0) begin
          status <= ST_CORRUPT;
        end else if (seq_remaining <= seq_need) begin
          // RLE symbols missing or an empty bitstream
          status <= ST_CORRUPT;
        end else if ((ll_rle > 8'd35) || (of_rle > 8'd31) || (ml_rle > 8'd52)) begin
          status <= ST_CORRUPT;
        end
        if (!seq_zero) begin
          nb_seq  <= seq_count;
          ll_mode <= mode_ll;
          of_mode <= mode_of;
          ml_mode <= mode_ml;
        end else begin
          seq_start <= '0;
          seq_size  <= '0;
          ll_rle    <= '0;
          of_rle    <= '0;
          ml_rle    <= '0;
        end
      end

      FINISH: begin
        needs_huf <= (status == ST_OK) && ((lit_cmd.mode == LIT_TREELESS1) || (lit_cmd.mode == LIT_TREELESS4));
        needs_fse <= (status == ST_OK) && (nb_seq != '0) &&
                     ((ll_mode == SEQ_REPEAT) || (of_mode == SEQ_REPEAT) || (ml_mode == SEQ_REPEAT));
        // A record that is already decided carries no literals and no sequences.
        if (status != ST_OK) begin
          lit_cmd.mode      <= LIT_NONE;
          lit_cmd.count     <= '0;
          lit_cmd.dst_count <= '0;
          lit_span          <= '0;
          nb_seq            <= '0;
          seq_size          <= '0;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
