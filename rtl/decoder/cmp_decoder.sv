// ============================================================================
// cmp_decoder.sv  Read decoder partition
// ============================================================================

module cmp_decoder
  import cmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                scan_out,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [READ_BEAT_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]       in_tag,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [LINE_BITS-1:0]      out_data,
  output logic [TAG_BITS-1:0]       out_tag
);

  logic                        reset;
  logic                        stall;

  logic [WORDS_PER_LINE*4-1:0] landing_codes;
  logic                        spare_valid;
  logic                        spare_enable;

  logic                        head_valid;
  logic [READ_BEAT_BITS-1:0]   head_data;
  logic [TAG_BITS-1:0]         head_tag;

  logic                        offsets_valid;
  logic [TAG_BITS-1:0]         offsets_tag;
  logic [BASES*32-1:0]         offsets_bases;
  logic [WORDS_PER_LINE*4-1:0] offsets_codes;
  logic [LINE_BITS-1:0]        offsets_deltas;
  logic [WORDS_PER_LINE*6-1:0] offsets_bytes;

  logic                        expand_valid;
  logic [TAG_BITS-1:0]         expand_tag;
  logic [LINE_BITS-1:0]        expand_bases;
  logic [LINE_BITS-1:0]        expand_deltas;

  logic                        add_valid;
  logic [TAG_BITS-1:0]         add_tag;
  logic [LINE_BITS-1:0]        add_words;

  // Reset register
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

  // Pipeline
  decoder_input u_input (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .stall         (stall),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .landing_codes (landing_codes),
    .spare_valid   (spare_valid),
    .spare_enable  (spare_enable),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag)
  );

  decoder_offsets u_offsets (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .stall          (stall),
    .landing_codes  (landing_codes),
    .spare_valid    (spare_valid),
    .spare_enable   (spare_enable),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .offsets_valid  (offsets_valid),
    .offsets_tag    (offsets_tag),
    .offsets_bases  (offsets_bases),
    .offsets_codes  (offsets_codes),
    .offsets_deltas (offsets_deltas),
    .offsets_bytes  (offsets_bytes)
  );

  decoder_expand u_expand (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .stall          (stall),
    .offsets_valid  (offsets_valid),
    .offsets_tag    (offsets_tag),
    .offsets_bases  (offsets_bases),
    .offsets_codes  (offsets_codes),
    .offsets_deltas (offsets_deltas),
    .offsets_bytes  (offsets_bytes),
    .expand_valid   (expand_valid),
    .expand_tag     (expand_tag),
    .expand_bases   (expand_bases),
    .expand_deltas  (expand_deltas)
  );

  decoder_add u_add (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .stall         (stall),
    .expand_valid  (expand_valid),
    .expand_tag    (expand_tag),
    .expand_bases  (expand_bases),
    .expand_deltas (expand_deltas),
    .add_valid     (add_valid),
    .add_tag       (add_tag),
    .add_words     (add_words)
  );

  decoder_output u_output (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .add_valid (add_valid),
    .add_tag   (add_tag),
    .add_words (add_words),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .stall     (stall)
  );

endmodule
