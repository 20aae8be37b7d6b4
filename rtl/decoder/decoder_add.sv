// ============================================================================
// decoder_add.sv  Base plus delta for the sixteen words
// ============================================================================

module decoder_add
  import cmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 expand_valid,
  input  logic [TAG_BITS-1:0]  expand_tag,
  input  logic [LINE_BITS-1:0] expand_bases,
  input  logic [LINE_BITS-1:0] expand_deltas,

  output logic                 add_valid,
  output logic [TAG_BITS-1:0]  add_tag,
  output logic [LINE_BITS-1:0] add_words
);

  logic                 stage_clk;
  logic                 stage_enable;
  logic [LINE_BITS-1:0] word_next;

  // Word sums
  always_comb begin
    for (int i = 0; i < WORDS_PER_LINE; i++) begin
      word_next[32*i +: 32] = expand_bases[32*i +: 32] + expand_deltas[32*i +: 32];
    end
  end

  // Stage register
  assign stage_enable = ~stall | reset;

  cmp_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= expand_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    add_tag   <= expand_tag;
    add_words <= word_next;
  end

endmodule
