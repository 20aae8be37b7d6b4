// ============================================================================
// decoder_expand.sv  Delta byte selection and base lookup
// ============================================================================

module decoder_expand
  import cmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        stall,

  input  logic                        offsets_valid,
  input  logic [TAG_BITS-1:0]         offsets_tag,
  input  logic [BASES*32-1:0]         offsets_bases,
  input  logic [WORDS_PER_LINE*4-1:0] offsets_codes,
  input  logic [LINE_BITS-1:0]        offsets_deltas,
  input  logic [WORDS_PER_LINE*6-1:0] offsets_bytes,

  output logic                        expand_valid,
  output logic [TAG_BITS-1:0]         expand_tag,
  output logic [LINE_BITS-1:0]        expand_bases,
  output logic [LINE_BITS-1:0]        expand_deltas
);

  logic                 stage_clk;
  logic                 stage_enable;
  logic [LINE_BITS-1:0] base_next;
  logic [LINE_BITS-1:0] delta_next;

  for (genvar i = 0; i < WORDS_PER_LINE; i++) begin : g_word

    // Word i starts at most 4i bytes into the field
    localparam int MAX_OFFSET = 4 * i;

    logic [1:0]            word_class;
    logic [1:0]            base_index;
    logic [5:0]            offset;
    logic [LINE_BITS+31:0] window;

    assign word_class = offsets_codes[4*i +: 2];
    assign base_index = offsets_codes[4*i+2 +: 2];
    assign offset     = offsets_bytes[6*i +: 6];

    // Byte shifter, largest step first
    // Taking the large steps first narrows the window at each step, and
    // steps beyond the word's largest offset are left out.
    always_comb begin
      window = {32'd0, offsets_deltas};
      for (int step = 5; step >= 0; step--) begin
        if (((1 << step) <= MAX_OFFSET) && offset[step]) begin
          window = window >> (8 << step);
        end
      end
    end

    // Sign extension by class
    always_comb begin
      case (word_class)
        CLASS_ZERO: delta_next[32*i +: 32] = 32'd0;
        CLASS_BYTE: delta_next[32*i +: 32] = {{24{window[7]}}, window[7:0]};
        CLASS_HALF: delta_next[32*i +: 32] = {{16{window[15]}}, window[15:0]};
        default:    delta_next[32*i +: 32] = window[31:0];
      endcase
    end

    // A raw word ignores its base
    assign base_next[32*i +: 32] = (word_class == CLASS_RAW) ? 32'd0 : offsets_bases[32*base_index +: 32];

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
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= offsets_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    expand_tag    <= offsets_tag;
    expand_bases  <= base_next;
    expand_deltas <= delta_next;
  end

endmodule
