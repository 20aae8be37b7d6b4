// ============================================================================
// top_counters.sv  Size-class counters and their snapshot
// ============================================================================

module top_counters (
  input  logic             clk,
  input  logic             reset,
  input  logic [5:0]       count_event,

  // From the APB domain
  input  logic             snap_request,
  output logic             snap_acknowledge,
  output logic [5:0][31:0] snapshot
);

  logic [5:0][31:0] counter;
  logic             request_sync;
  logic             capture;

  // Record counters, wrapping
  for (genvar k = 0; k < 6; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[k] <= '0;
      end else if (count_event[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // Snapshot handshake
  cmp_sync u_request_sync (
    .clk      (clk),
    .async_in (snap_request),
    .sync_out (request_sync)
  );

  assign capture = request_sync && !snap_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_acknowledge <= 1'b0;
    end else begin
      snap_acknowledge <= request_sync;
    end
  end

  // The snapshot has no reset, so a core reset leaves it stable for the APB side.
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= counter;
    end
  end

endmodule
