// ============================================================================
// decoder_offsets.sv  Delta byte offsets of the sixteen words
// ============================================================================

module decoder_offsets
  import cmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        stall,

  input  logic [WORDS_PER_LINE*4-1:0] landing_codes,
  input  logic                        spare_valid,
  input  logic                        spare_enable,

  input  logic                        head_valid,
  input  logic [READ_BEAT_BITS-1:0]   head_data,
  input  logic [TAG_BITS-1:0]         head_tag,

  output logic                        offsets_valid,
  output logic [TAG_BITS-1:0]         offsets_tag,
  output logic [BASES*32-1:0]         offsets_bases,
  output logic [WORDS_PER_LINE*4-1:0] offsets_codes,
  output logic [LINE_BITS-1:0]        offsets_deltas,
  output logic [WORDS_PER_LINE*6-1:0] offsets_bytes
);

  localparam int CODES_LSB  = BASES * 32;
  localparam int DELTAS_LSB = CODES_LSB + WORDS_PER_LINE * 4;

  logic [2:0]                  width [WORDS_PER_LINE];
  logic [6:0]                  prefix [5][WORDS_PER_LINE];
  logic [WORDS_PER_LINE*6-1:0] landing_offsets;
  logic [WORDS_PER_LINE*6-1:0] spare_offsets;
  logic                        spare_clk;
  logic                        stage_clk;
  logic                        stage_enable;

  // Delta width in bytes
  always_comb begin
    for (int i = 0; i < WORDS_PER_LINE; i++) begin
      case (landing_codes[4*i +: 2])
        CLASS_ZERO: width[i] = 3'd0;
        CLASS_BYTE: width[i] = 3'd1;
        CLASS_HALF: width[i] = 3'd2;
        default:    width[i] = 3'd4;
      endcase
    end
  end

  // Inclusive prefix sums
  // A Sklansky tree keeps the sum to four adder levels instead of a
  // fifteen-deep chain.
  always_comb begin
    for (int i = 0; i < WORDS_PER_LINE; i++) begin
      prefix[0][i] = {4'd0, width[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < WORDS_PER_LINE; i++) begin
        if (((i >> level) & 1) != 0) begin
          prefix[level+1][i] = prefix[level][i] + prefix[level][((i >> level) << level) - 1];
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  // Word offset is the sum over earlier words
  always_comb begin
    landing_offsets[5:0] = 6'd0;
    for (int i = 1; i < WORDS_PER_LINE; i++) begin
      landing_offsets[6*i +: 6] = prefix[4][i-1][5:0];
    end
  end

  // Offsets of the spare line
  // Offsets are summed only for the landing register and kept beside the
  // spare line, so the wide head select stays out of the prefix path.
  cmp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_offsets <= landing_offsets;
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
      offsets_valid <= 1'b0;
    end else begin
      offsets_valid <= head_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    offsets_tag    <= head_tag;
    offsets_bases  <= head_data[BASES*32-1:0];
    offsets_codes  <= head_data[CODES_LSB +: WORDS_PER_LINE*4];
    offsets_deltas <= head_data[DELTAS_LSB +: LINE_BITS];
    offsets_bytes  <= spare_valid ? spare_offsets : landing_offsets;
  end

endmodule
