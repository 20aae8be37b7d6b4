// ============================================================================
// decoder_input.sv  Read beat input register with spare entry
// ============================================================================

module decoder_input
  import cmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        stall,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [READ_BEAT_BITS-1:0]   in_data,
  input  logic [TAG_BITS-1:0]         in_tag,

  output logic [WORDS_PER_LINE*4-1:0] landing_codes,
  output logic                        spare_valid,
  output logic                        spare_enable,

  output logic                        head_valid,
  output logic [READ_BEAT_BITS-1:0]   head_data,
  output logic [TAG_BITS-1:0]         head_tag
);

  localparam int CODES_LSB = BASES * 32;

  logic                      landing_clk;
  logic                      landing_enable;
  logic                      landing_valid;
  logic [READ_BEAT_BITS-1:0] landing_data;
  logic [TAG_BITS-1:0]       landing_tag;

  logic                      spare_clk;
  logic                      spare_valid_next;
  logic [READ_BEAT_BITS-1:0] spare_data;
  logic [TAG_BITS-1:0]       spare_tag;

  logic                      ready_q;
  logic                      move_to_spare;

  // Landing register
  // It loads on every cycle with in_ready high, so in_valid and in_data
  // reach their flops without logic and the port stays registered.
  assign landing_enable = ready_q | reset;

  cmp_clock_gate u_landing_gate (
    .clk       (clk),
    .enable    (landing_enable),
    .scan_en   (scan_en),
    .gated_clk (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    if (reset) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= in_valid;
    end
  end

  always_ff @(posedge landing_clk) begin
    landing_data <= in_data;
    landing_tag  <= in_tag;
  end

  // Spare entry
  assign move_to_spare    = ready_q & landing_valid & stall;
  assign spare_valid_next = move_to_spare | (spare_valid & stall);
  assign spare_enable     = ~spare_valid | reset;

  cmp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= landing_data;
    spare_tag  <= landing_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // Ready while the spare is free
  // A held landing line can then always move aside, so in_valid needs no
  // look-ahead and stays free of logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next;
    end
  end

  assign in_ready = ready_q;

  assign landing_codes = landing_data[CODES_LSB +: WORDS_PER_LINE*4];

  // Oldest line first
  assign head_valid = spare_valid | landing_valid;
  assign head_data  = spare_valid ? spare_data : landing_data;
  assign head_tag   = spare_valid ? spare_tag  : landing_tag;

endmodule
