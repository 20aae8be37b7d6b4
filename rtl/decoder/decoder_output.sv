// ============================================================================
// decoder_output.sv  Two-entry output buffer and pipeline stall
// ============================================================================

module decoder_output
  import cmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 add_valid,
  input  logic [TAG_BITS-1:0]  add_tag,
  input  logic [LINE_BITS-1:0] add_words,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [LINE_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0]  out_tag,

  output logic                 stall
);

  logic                 head_load;
  logic                 spare_clk;
  logic                 spare_enable;
  logic                 spare_valid;
  logic [LINE_BITS-1:0] spare_data;
  logic [TAG_BITS-1:0]  spare_tag;

  // Pop of the head
  // out_ready reaches only this select and the two valid flops.
  assign head_load = ~out_valid | out_ready;

  // Head register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= spare_valid | add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : add_words;
      out_tag  <= spare_valid ? spare_tag  : add_tag;
    end
  end

  // Spare entry
  // The stages hold while the spare is full, so the spare takes the last
  // stage's line on every cycle that it is empty.
  assign spare_enable = ~spare_valid | reset;

  cmp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= add_words;
    spare_tag  <= add_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= ~head_load & (spare_valid | add_valid);
    end
  end

  assign stall = spare_valid;

endmodule
