// ============================================================================
// top_lane_out.sv  Beat output stage in the strip by a lane
// ============================================================================

module top_lane_out #(
  parameter int DEPTH     = 3,
  parameter int BEAT_BITS = 512 + 7 + 2 + 1 + 1 + 4 + 32 + 32
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,

  // Lane
  input  logic                 lane_valid,
  output logic                 lane_ready,
  input  logic [511:0]         lane_data,
  input  logic [6:0]           lane_bytes,
  input  logic [1:0]           lane_beat,
  input  logic                 lane_last,
  input  logic                 lane_raw,
  input  logic [3:0]           lane_mask,
  input  logic [31:0]          lane_addr,
  input  logic [31:0]          lane_tags,

  // To the merge
  output logic                 pushed,
  input  logic                 pop,
  output logic [BEAT_BITS-1:0] head_beat
);

  localparam int SLICES     = (BEAT_BITS + 63) / 64;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic                  push;
  logic [LEVEL_BITS-1:0] level_ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  head_valid;
  logic                  valid_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  assign push = lane_valid && lane_ready;

  // ------------------------------------------------------------------
  // Beat buffer
  // ------------------------------------------------------------------
  // Popped by the merge's grant, which is only given for a beat that
  // pushed has announced, so the head is always valid at a pop.
  top_buffer #(
    .DEPTH          (DEPTH),
    .WIDTH          (BEAT_BITS),
    .FLAGS          (1),
    .POP_AHEAD      (1'b0),
    .GATED          (1'b1),
    .CONTROL_COPIES (SLICES),
    .GROUP_BITS     (64)
  ) u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       ({SLICES{reset}}),
    .flag_reset  (reset),
    .push        ({SLICES{push}}),
    .push_flags  (1'b1),
    .push_data   ({lane_tags, lane_addr, lane_mask, lane_raw, lane_last, lane_beat, lane_bytes, lane_data}),
    .pop         ({SLICES{pop}}),
    .head_flags  (head_valid),
    .flags_ahead (valid_ahead),
    .head_data   (head_beat),
    .level_ahead (level_ahead)
  );

  // ------------------------------------------------------------------
  // Ready and push notice
  // ------------------------------------------------------------------
  // Room for the beat in flight and the next one, from the stage's own
  // level. The pop comes from the centre and is left out of it.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_ready <= 1'b0;
      pushed     <= 1'b0;
    end else begin
      lane_ready <= (level_ahead <= LEVEL_BITS'(DEPTH - 1));
      pushed     <= push;
    end
  end

endmodule
