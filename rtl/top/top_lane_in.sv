// ============================================================================
// top_lane_in.sv  Line input stage in the strip by a lane
// ============================================================================

module top_lane_in #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,

  // From the centre
  input  logic         partition_rst_n,
  input  logic         cfg_force_raw,
  input  logic [9:0]   cfg_close_idle,
  input  logic         line_push,
  input  logic [511:0] line_data,
  input  logic [33:0]  line_addr,
  input  logic [7:0]   line_tag,
  output logic         credit_return,

  // Lane
  output logic         lane_rst_n,
  output logic         lane_force_raw,
  output logic [9:0]   lane_close_idle,
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [511:0] lane_data,
  output logic [33:0]  lane_addr,
  output logic [7:0]   lane_tag
);

  localparam int LINE_BITS = 512 + 34 + 8;
  localparam int SLICES    = (LINE_BITS + 63) / 64;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                         valid_ahead;
  logic [$clog2(DEPTH + 1)-1:0] level_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------
  // Reset and configuration registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    lane_rst_n      <= partition_rst_n;
    lane_force_raw  <= cfg_force_raw;
    lane_close_idle <= cfg_close_idle;
  end

  // ------------------------------------------------------------------
  // Line buffer
  // ------------------------------------------------------------------
  // The centre sends a line only against a credit, so a push always finds
  // room and the level is not needed here.
  top_buffer #(
    .DEPTH          (DEPTH),
    .WIDTH          (LINE_BITS),
    .FLAGS          (1),
    .POP_AHEAD      (1'b1),
    .GATED          (1'b1),
    .CONTROL_COPIES (SLICES),
    .GROUP_BITS     (64)
  ) u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       ({SLICES{reset}}),
    .flag_reset  (reset),
    .push        ({SLICES{line_push}}),
    .push_flags  (1'b1),
    .push_data   ({line_tag, line_addr, line_data}),
    .pop         ({SLICES{lane_ready}}),
    .head_flags  (lane_valid),
    .flags_ahead (valid_ahead),
    .head_data   ({lane_tag, lane_addr, lane_data}),
    .level_ahead (level_ahead)
  );

  // ------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= lane_valid && lane_ready;
    end
  end

endmodule
