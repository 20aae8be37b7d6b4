// ============================================================================
// top_ingress.sv  Write port register and line steering to lanes
// ============================================================================

module top_ingress (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              port_reset,
  input  logic              reset,
  input  logic              write_enable,

  // Write port
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [511:0]      wr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]       wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]        wr_tag,

  // Lanes
  output logic [3:0]        lane_valid,
  input  logic [3:0]        lane_ready,
  output logic [511:0]      lane_data,
  output logic [33:0]       lane_addr,
  output logic [7:0]        lane_tag
);

  localparam int LINE_BITS = 512 + 34 + 8;
  localparam int DEPTH     = 3;

  logic                 port_valid;
  logic                 port_taken;
  logic [511:0]         port_data;
  logic [33:0]          port_addr;
  logic [7:0]           port_tag;
  logic                 line_valid;
  logic [3:0]           line_lane;
  logic                 pop;
  logic [1:0]           level_ahead;
  logic [LINE_BITS-1:0] head_line;

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------
  // Captured every cycle with no enable, so the inputs see only a flop.
  always_ff @(posedge clk) begin
    port_valid <= wr_valid;
    port_data  <= wr_data;
    port_addr  <= wr_addr[39:6];
    port_tag   <= wr_tag;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= wr_ready;
    end
  end

  assign line_valid = port_valid && port_taken;

  // Lane select from wr_addr[9:8]
  always_comb begin
    line_lane = '0;
    line_lane[port_addr[3:2]] = line_valid;
  end

  // ------------------------------------------------------------------
  // Lane buffer
  // ------------------------------------------------------------------
  assign pop = |(lane_valid & lane_ready);

  top_buffer #(
    .DEPTH (DEPTH),
    .WIDTH (LINE_BITS),
    .FLAGS (4),
    .POP_AHEAD (1'b1),
    .GATED     (1'b1)
  ) u_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (port_reset),
    .push       (line_valid),
    .push_flags (line_lane),
    .push_data  ({port_tag, port_addr, port_data}),
    .pop        (pop),
    .head_flags (lane_valid),
    .head_data  (head_line),
    .level_ahead (level_ahead)
  );

  assign lane_data = head_line[511:0];
  assign lane_addr = head_line[545:512];
  assign lane_tag  = head_line[553:546];

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------
  // Space is reserved for the line in the port register and for one taken
  // in this cycle, because wr_valid is not looked at before the register.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= !reset && write_enable && (3'(level_ahead) + 3'(wr_ready) <= 3'(DEPTH - 1));
    end
  end

endmodule
