// Shared sizes, status codes and unit-to-unit command formats.
package zdec_pkg;

  // SIZING
  localparam int ENGINE_WIDTH = 8;                 // decoded bytes a beat
  localparam int HUF_DECODERS = (ENGINE_WIDTH / 2 > 4) ? 4 : ENGINE_WIDTH / 2;
  localparam int ENGINES      = 4;
  localparam int DICTS        = 8;
  localparam int SLOTS        = 3;                 // records held by one engine
  localparam int OUT_CREDITS  = 16;
  localparam int MRD_CREDITS  = 8;
  localparam int MAX_RECORD   = 8192;

  // STATUS CODES
  localparam logic [3:0] ST_OK           = 4'd0;
  localparam logic [3:0] ST_SOFTWARE     = 4'd1;
  localparam logic [3:0] ST_CORRUPT      = 4'd2;
  localparam logic [3:0] ST_OVERFLOW     = 4'd3;
  localparam logic [3:0] ST_DICT_INVALID = 4'd4;
  localparam logic [3:0] ST_READ_ERROR   = 4'd5;
  localparam logic [3:0] ST_WRITE_ERROR  = 4'd6;
  localparam logic [3:0] ST_WINDOW       = 4'd7;   // reserved for the match-window check

  // LITERALS MODES
  typedef enum logic [2:0] {
    LIT_NONE      = 3'd0,                          // zero literals
    LIT_RAW       = 3'd1,                          // copy from the ring
    LIT_RLE       = 3'd2,                          // one byte repeated
    LIT_TREELESS1 = 3'd3,                          // one Huffman stream, dictionary table
    LIT_TREELESS4 = 3'd4                           // four Huffman streams, dictionary table
  } lit_mode_t;

  // SEQUENCE TABLE SOURCES (symbol compression modes as coded in the header)
  localparam logic [1:0] SEQ_PREDEFINED = 2'd0;
  localparam logic [1:0] SEQ_RLE        = 2'd1;
  localparam logic [1:0] SEQ_REPEAT     = 2'd3;    // dictionary table

  // Ring and literal-buffer positions are byte positions modulo 16384; the
  // low 13 bits address the 8 KB buffer, the top bit tells full from empty.
  typedef logic [13:0] pos_t;

  // Stage L command: literal section of one record.
  typedef struct packed {
    lit_mode_t   mode;
    logic [7:0]  rle_byte;
    logic [13:0] count;                            // Regenerated_Size, at most 8192
    pos_t [3:0]  src_start;                        // ring position of each stream's first byte
    logic [3:0][13:0] src_size;                    // stream sizes in bytes (raw: src_size[0] = count)
    pos_t [3:0]  dst_start;                        // literal-buffer position of each stream's first literal
    logic [3:0][13:0] dst_count;                   // literals of each stream
    logic [3:0]  len_a;                            // most frequent code lengths (one-stream mode)
    logic [3:0]  len_b;
    logic [3:0]  len_c;
  } lit_cmd_t;

  // Stage S command: sequence section and window of one record.
  typedef struct packed {
    logic [3:0]  status;                           // nonzero: complete at once with this code
    logic [16:0] nb_seq;                           // 0 for Raw and RLE blocks
    pos_t        seq_start;                        // ring position of the bitstream's first byte
    logic [13:0] seq_size;                         // bitstream bytes
    logic [1:0]  ll_mode;
    logic [1:0]  of_mode;
    logic [1:0]  ml_mode;
    logic [7:0]  ll_rle;
    logic [7:0]  of_rle;
    logic [7:0]  ml_rle;
    logic [3:0]  ll_log;                           // dictionary table logs (repeat mode)
    logic [3:0]  ml_log;
    logic [3:0]  of_log;
    logic [13:0] lit_count;                        // literals of the record
    pos_t [3:0]  lit_start;                        // literal-buffer segments, consumed in order
    logic [3:0][13:0] lit_seg;
    logic [2:0]  dict;
    logic [13:0] content_size;
    logic [13:0] rep1;
    logic [13:0] rep2;
    logic [13:0] rep3;
    logic [13:0] capacity;
  } seq_cmd_t;

endpackage
