// ============================================================================
// top_reset.sv  Reset synchronizers for the core and APB domains
// ============================================================================

module top_reset #(
  parameter int PARTITIONS = 5,
  parameter int LANES      = 4,
  parameter int GROUPS     = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,
  output logic                  core_port_reset,
  output logic                  core_reset,
  output logic [LANES-1:0]      stage_reset,
  output logic [GROUPS-1:0]     group_reset,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  lanes_reset,
  output logic                  core_reset_apb,
  output logic                  apb_port_reset,
  output logic                  apb_reset,
  output logic                  apb_reset_core
);

  logic core_sync_n;
  logic lanes_stage_reset;
  logic apb_sync_n;
  logic core_state_apb_n;
  logic apb_state_core_n;

  // ------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------
  cmp_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_sync_n)
  );

  // Port clear from the middle stage, a cycle ahead of the last stage. It
  // reaches only the port valid and ready flops, which lie by the sideband
  // pins at the centre, so it needs no copies.
  assign core_port_reset = ~core_sync_n;

  // Last stage, one copy for each strip region: the centre, the stages of
  // each lane and each slice group of the port buffers. Each copy is fed
  // from the middle stage by a wire of its own and reaches only its own
  // region. Every copy is a flop of its own with the keep attribute,
  // because synthesis merges equal bits of one register.
  (* keep *) always_ff @(posedge clk) begin
    core_reset <= ~core_sync_n;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_stage_reset
    (* keep *) always_ff @(posedge clk) begin
      stage_reset[k] <= ~core_sync_n;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_reset
    (* keep *) always_ff @(posedge clk) begin
      group_reset[g] <= ~core_sync_n;
    end
  end

  // One third stage per partition, to keep the fan-out local
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition_reset
    (* keep *) always_ff @(posedge clk) begin
      partition_rst_n[p] <= core_sync_n;
    end
  end

  // Core reset as the lanes see it
  // A lane's rst_n passes partition_rst_n, the register of its input stage
  // and the lane's own reset register. The copy passes as many flops, so the
  // write port's ready, registered from it, rises in the cycle after the
  // lanes leave reset. At the start of a reset the port reset has already
  // closed the port.
  always_ff @(posedge clk) begin
    lanes_stage_reset <= core_reset;
    lanes_reset       <= lanes_stage_reset;
  end

  // ------------------------------------------------------------------
  // APB domain
  // ------------------------------------------------------------------
  cmp_sync u_apb_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_sync_n)
  );

  assign apb_port_reset = ~apb_sync_n;

  always_ff @(posedge pclk) begin
    apb_reset <= ~apb_sync_n;
  end

  // ------------------------------------------------------------------
  // Reset state seen by the other domain
  // ------------------------------------------------------------------
  cmp_sync u_core_state_sync (
    .clk      (pclk),
    .async_in (core_sync_n),
    .sync_out (core_state_apb_n)
  );

  assign core_reset_apb = ~core_state_apb_n;

  cmp_sync u_apb_state_sync (
    .clk      (clk),
    .async_in (apb_sync_n),
    .sync_out (apb_state_core_n)
  );

  assign apb_reset_core = ~apb_state_core_n;

endmodule
