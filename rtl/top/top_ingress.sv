// ============================================================================
// top_ingress.sv  Write port register and line buffer sent to lanes
// ============================================================================

module top_ingress #(
  parameter int IN_DEPTH = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              port_reset,
  input  logic              reset,
  input  logic [8:0]        group_reset,
  input  logic              lanes_reset,
  input  logic              write_enable,

  // Write port
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [511:0]      wr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]       wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]        wr_tag,

  // Lines to the lane input stages
  output logic [3:0]        line_send,
  output logic [511:0]      line_data,
  output logic [33:0]       line_addr,
  output logic [7:0]        line_tag,
  input  logic [3:0]        credit_return
);

  localparam int LINE_BITS    = 512 + 34 + 8;
  localparam int DEPTH        = 3;
  localparam int SLICES       = (LINE_BITS + 63) / 64;
  localparam int COPIES       = SLICES + 1;
  localparam int CREDIT_BITS  = $clog2(IN_DEPTH + 1);

  logic                       port_valid;
  logic                       port_taken;
  logic [511:0]               port_data;
  logic [33:0]                port_addr;
  logic [7:0]                 port_tag;
  logic                       line_valid;
  logic [3:0]                 line_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                 head_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                 lane_ahead;
  logic [3:0]                 credit_ready;
  logic [3:0]                 send_lane;
  logic [3:0]                 send_west;
  logic [3:0]                 send_east;
  logic [COPIES-1:0]          buffer_pop;
  logic [1:0]                 level_ahead;
  logic [LINE_BITS-1:0]       head_line;
  logic [3:0][CREDIT_BITS-1:0] credit;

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
  // Line buffer
  // ------------------------------------------------------------------
  // The slice groups of wr_data[255:0] and the address and tag group lie
  // west of the centre and take their pop from the west send register,
  // those of wr_data[511:256] from the east one. The last copy holds no
  // data and lies at the centre with the credit counters, where it gives
  // the lane flags to the send decision and the level to wr_ready.
  for (genvar c = 0; c < SLICES; c++) begin : g_pop
    if (c >= 4 && c < 8) begin : g_east
      assign buffer_pop[c] = |send_east;
    end else begin : g_west
      assign buffer_pop[c] = |send_west;
    end
  end

  assign buffer_pop[SLICES] = |send_west;

  top_buffer #(
    .DEPTH          (DEPTH),
    .WIDTH          (LINE_BITS),
    .FLAGS          (4),
    .POP_AHEAD      (1'b1),
    .GATED          (1'b1),
    .CONTROL_COPIES (SLICES),
    .FLAG_COPY      (1'b1),
    .GROUP_BITS     (64)
  ) u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       ({reset, group_reset}),
    .flag_reset  (reset),
    .push        ({COPIES{line_valid}}),
    .push_flags  (line_lane),
    .push_data   ({port_tag, port_addr, port_data}),
    .pop         (buffer_pop),
    .head_flags  (head_lane),
    .flags_ahead (lane_ahead),
    .head_data   (head_line),
    .level_ahead (level_ahead)
  );

  // ------------------------------------------------------------------
  // Send and lane credits
  // ------------------------------------------------------------------
  // The send is decided a cycle ahead, for the line that the head will hold,
  // and registered. The head drives the stages with nothing but that flop as
  // their enable, and the same flop pops the head. The register has one copy
  // for each half of the strip, kept apart by synthesis: the west copy
  // pushes lanes 0 and 1, the east copy lanes 2 and 3.
  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign credit_ready[k] = (credit[k] != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[k] <= CREDIT_BITS'(IN_DEPTH);
      end else begin
        credit[k] <= credit[k] - CREDIT_BITS'(send_lane[k]) + CREDIT_BITS'(credit_return[k]);
      end
    end
  end

  assign send_lane = lane_ahead & credit_ready;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      send_west <= '0;
      send_east <= '0;
    end else begin
      send_west <= send_lane;
      send_east <= send_lane;
    end
  end

  assign line_send = {send_east[3:2], send_west[1:0]};

  assign line_data = head_line[511:0];
  assign line_addr = head_line[545:512];
  assign line_tag  = head_line[553:546];

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------
  // Space is reserved for the line in the port register and for one taken
  // in this cycle, because wr_valid is not looked at before the register.
  // The lanes leave reset after the core, so the ready waits for their copy.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= !lanes_reset && write_enable && (3'(level_ahead) + 3'(wr_ready) <= 3'(DEPTH - 1));
    end
  end

endmodule
