// ============================================================================
// top_read.sv  Read beat input buffer and decoded line output buffer
// ============================================================================

module top_read (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         port_reset,
  input  logic         reset,
  input  logic [11:0]  input_reset,
  input  logic [8:0]   output_reset,

  // Read beat port
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [703:0] rb_data,
  input  logic [7:0]   rb_tag,

  // Decoder
  output logic         decoder_in_valid,
  input  logic         decoder_in_ready,
  output logic [703:0] decoder_in_data,
  output logic [7:0]   decoder_in_tag,
  input  logic         decoder_out_valid,
  output logic         decoder_out_ready,
  input  logic [511:0] decoder_out_data,
  input  logic [7:0]   decoder_out_tag,

  // Decoded line port
  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [511:0] dl_data,
  output logic [7:0]   dl_tag
);

  localparam int INPUT_DEPTH  = 2;
  localparam int OUTPUT_DEPTH = 3;
  localparam int BEAT_SLICES  = (704 + 8 + 63) / 64;
  localparam int LINE_SLICES  = (512 + 8 + 63) / 64;

  logic       rb_push;
  logic [1:0] input_level_ahead;
  logic       decoder_push;
  logic [1:0] output_level_ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       input_valid_ahead;
  logic       output_valid_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------
  // Input buffer
  // ------------------------------------------------------------------
  assign rb_push = rb_valid && rb_ready;

  // The decoder's in_ready pops every copy of the buffer control in its own
  // cycle, and each copy gates the head of its own rb slice group.
  top_buffer #(
    .DEPTH          (INPUT_DEPTH),
    .WIDTH          (704 + 8),
    .FLAGS          (1),
    .POP_AHEAD      (1'b1),
    .GATED          (1'b0),
    .CONTROL_COPIES (BEAT_SLICES),
    .GROUP_BITS     (64)
  ) u_input (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (input_reset),
    .flag_reset  (port_reset),
    .push        ({BEAT_SLICES{rb_push}}),
    .push_flags  (1'b1),
    .push_data   ({rb_tag, rb_data}),
    .pop         ({BEAT_SLICES{decoder_in_ready}}),
    .head_flags  (decoder_in_valid),
    .flags_ahead (input_valid_ahead),
    .head_data   ({decoder_in_tag, decoder_in_data}),
    .level_ahead (input_level_ahead)
  );

  always_ff @(posedge clk) begin
    if (port_reset) begin
      rb_ready <= 1'b0;
    end else begin
      rb_ready <= !reset && (input_level_ahead < 2'(INPUT_DEPTH));
    end
  end

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  assign decoder_push = decoder_out_valid && decoder_out_ready;

  // dl_ready pops every copy of the buffer control in its own cycle.
  top_buffer #(
    .DEPTH          (OUTPUT_DEPTH),
    .WIDTH          (512 + 8),
    .FLAGS          (1),
    .POP_AHEAD      (1'b0),
    .GATED          (1'b1),
    .CONTROL_COPIES (LINE_SLICES),
    .GROUP_BITS     (64)
  ) u_output (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (output_reset),
    .flag_reset  (port_reset),
    .push        ({LINE_SLICES{decoder_push}}),
    .push_flags  (1'b1),
    .push_data   ({decoder_out_tag, decoder_out_data}),
    .pop         ({LINE_SLICES{dl_ready}}),
    .head_flags  (dl_valid),
    .flags_ahead (output_valid_ahead),
    .head_data   ({dl_tag, dl_data}),
    .level_ahead (output_level_ahead)
  );

  // Room for the line in flight and the next one, from the registered level
  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      decoder_out_ready <= 1'b0;
    end else begin
      decoder_out_ready <= (output_level_ahead <= 2'(OUTPUT_DEPTH - 1));
    end
  end

endmodule
