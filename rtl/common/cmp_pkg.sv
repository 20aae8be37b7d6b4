// ============================================================================
// cmp_pkg.sv  Shared constants and record format
// ============================================================================

package cmp_pkg;

  // Lane sizing
  localparam int CANDIDATES = 6;
  localparam int BASES      = 4;
  localparam int SLOTS      = 16;

  // Super-block geometry
  localparam int WORDS_PER_SB   = 64;
  localparam int WORDS_PER_LINE = 16;
  localparam int WORDS_PER_ROW  = 8;
  localparam int ROWS_PER_SB    = 8;
  localparam int SB_SLOT_CYCLES = 16;

  // Port widths
  localparam int LINE_BITS     = 512;
  localparam int READ_BEAT_BITS = 704;
  localparam int LINE_ADDR_BITS = 34;
  localparam int SB_ADDR_BITS   = 32;
  localparam int TAG_BITS       = 8;
  localparam int BYTES_BITS     = 7;

  // Record format
  localparam int HEADER_BYTES     = 48;
  localparam int MAX_RECORD_BYTES = 256;

  // Word classes
  localparam logic [1:0] CLASS_ZERO  = 2'd0;
  localparam logic [1:0] CLASS_BYTE  = 2'd1;
  localparam logic [1:0] CLASS_HALF  = 2'd2;
  localparam logic [1:0] CLASS_RAW   = 2'd3;
  localparam logic [3:0] CODE_RAW    = 4'b0011;

endpackage
