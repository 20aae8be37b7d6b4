// ============================================================================
// top_buffer.sv  Output-register buffer with a ring of held entries
// ============================================================================

module top_buffer #(
  parameter int DEPTH      = 3,
  parameter int WIDTH      = 8,
  parameter int FLAGS      = 1,
  parameter bit POP_AHEAD  = 1'b1,
  parameter bit GATED      = 1'b1,
  parameter int LEVEL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  push,
  input  logic [FLAGS-1:0]      push_flags,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [FLAGS-1:0]      head_flags,
  output logic [WIDTH-1:0]      head_data,
  output logic [LEVEL_BITS-1:0] level_ahead
);

  localparam int RING       = DEPTH - 1;
  localparam int INDEX_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int ENTRY_BITS = FLAGS + WIDTH;

  logic [ENTRY_BITS-1:0] ring [RING];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [LEVEL_BITS-1:0] stored;
  logic [LEVEL_BITS-1:0] level;
  logic                  head_free;
  logic                  from_ring;
  logic                  bypass;
  logic                  keep;

  // ------------------------------------------------------------------
  // Fill level
  // ------------------------------------------------------------------
  assign level = stored + LEVEL_BITS'(head_flags != '0);

  // Level ahead of this cycle, without the pop where a stall must not
  // depend on the port's ready input
  assign level_ahead = level + LEVEL_BITS'(push) - LEVEL_BITS'(POP_AHEAD && pop);

  // ------------------------------------------------------------------
  // Ring of held entries
  // ------------------------------------------------------------------
  assign head_free = (head_flags == '0) || pop;
  assign from_ring = head_free && (stored != '0);
  assign bypass    = push && head_free && (stored == '0);
  assign keep      = push && !bypass;

  // Every push is written at the write index, and the index moves on only
  // when the entry stays, so the write enable never waits for the pop.
  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic                  write;
    logic [ENTRY_BITS-1:0] entry;

    assign write   = push && (write_index == INDEX_BITS'(i));
    assign ring[i] = entry;

    if (GATED) begin : g_gated
      logic gated_clk;

      cmp_clock_gate u_gate (
        .clk       (clk),
        .enable    (write || reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry <= {push_flags, push_data};
      end
    end else begin : g_enabled
      always_ff @(posedge clk) begin
        if (write) begin
          entry <= {push_flags, push_data};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index  <= '0;
      write_index <= '0;
      stored      <= '0;
    end else begin
      if (from_ring) begin
        read_index <= (read_index == INDEX_BITS'(RING - 1)) ? '0 : read_index + 1'b1;
      end
      if (keep) begin
        write_index <= (write_index == INDEX_BITS'(RING - 1)) ? '0 : write_index + 1'b1;
      end
      stored <= stored + LEVEL_BITS'(keep) - LEVEL_BITS'(from_ring);
    end
  end

  // ------------------------------------------------------------------
  // Head, the output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      head_flags <= '0;
    end else if (from_ring) begin
      head_flags <= ring[read_index][ENTRY_BITS-1:WIDTH];
    end else if (bypass) begin
      head_flags <= push_flags;
    end else if (pop) begin
      head_flags <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (from_ring) begin
      head_data <= ring[read_index][WIDTH-1:0];
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

endmodule
