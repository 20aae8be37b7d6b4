// ============================================================================
// top_config.sv  Core-side receiver of the CTRL handshake
// ============================================================================

module top_config (
  input  logic       clk,
  input  logic       reset,
  input  logic       apb_reset_core,

  // From the APB domain
  input  logic       ctrl_request,
  input  logic [10:0] ctrl_data,
  output logic       ctrl_acknowledge,

  // Core copy of CTRL
  output logic       cfg_force_raw,
  output logic [9:0] cfg_close_idle,
  output logic       ctrl_received
);

  localparam logic [9:0] CLOSE_IDLE_RESET = 10'd64;

  logic request_sync;
  logic capture;

  cmp_sync u_request_sync (
    .clk      (clk),
    .async_in (ctrl_request),
    .sync_out (request_sync)
  );

  assign capture = request_sync && !ctrl_acknowledge;

  // Four-phase acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_acknowledge <= 1'b0;
    end else begin
      ctrl_acknowledge <= request_sync;
    end
  end

  // Held data, stable while the request is high
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_force_raw  <= 1'b0;
      cfg_close_idle <= CLOSE_IDLE_RESET;
    end else if (capture) begin
      cfg_force_raw  <= ctrl_data[0];
      cfg_close_idle <= ctrl_data[10:1];
    end
  end

  // Writes wait for the first CTRL after either reset
  always_ff @(posedge clk) begin
    if (reset || apb_reset_core) begin
      ctrl_received <= 1'b0;
    end else if (capture) begin
      ctrl_received <= 1'b1;
    end
  end

endmodule
