// ============================================================================
// lane_egress.sv  Two-beat output buffer of the lane
// ============================================================================

module lane_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_request,
  input  logic         scan_en,

  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [6:0]   push_bytes,
  input  logic [1:0]   push_beat,
  input  logic         push_last,
  input  logic         push_raw,
  input  logic [3:0]   push_mask,
  input  logic [31:0]  push_addr,
  input  logic [31:0]  push_tags,
  output logic         full,
  output logic [2:0]   beats_popped,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic [1:0]   out_beat,
  output logic         out_last,
  output logic         out_raw,
  output logic [3:0]   out_mask,
  output logic [31:0]  out_addr,
  output logic [31:0]  out_tags
);

  localparam int ENTRY_BITS = 512 + 7 + 2 + 1 + 1 + 4 + 32 + 32;
  localparam int SLICES     = (ENTRY_BITS + 63) / 64;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRY_BITS-1:0] entry [2];
  logic [1:0]            entry_clock;
  logic                  write_pointer;
  logic [SLICES-1:0]     read_pointer;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    cmp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == 1'(index))) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= {push_tags, push_addr, push_mask, push_raw, push_last, push_beat, push_bytes, push_data};
    end

    assign entry[index] = stored;
  end

  // ==========================================================================
  // Pointers and level
  // ==========================================================================

  // out_ready reaches only flops, the level seen upstream is registered.
  // out_valid drops with the reset request itself, one cycle before the
  // registered reset, so no beat leaves in the first cycle of reset.
  logic       pop;
  logic [1:0] level;

  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      level         <= 2'd0;
      out_valid     <= 1'b0;
      full          <= 1'b0;
      beats_popped  <= 3'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      level         <= level + 2'(push) - 2'(pop);
      out_valid     <= ~reset_request & ((level + 2'(push) - 2'(pop)) != 2'd0);
      full          <= (level + 2'(push) - 2'(pop)) == 2'd2;
      beats_popped  <= beats_popped + 3'(pop);
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // One read pointer per 64-bit slice group, each selecting only its own
  // slice, so that no single flop fans out over the whole egress. The copies
  // are equal registers, and the keep attribute stops synthesis from merging
  // them into one flop.
  logic [ENTRY_BITS-1:0] head;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_head
    localparam int LOW  = slice * 64;
    localparam int HIGH = (slice == SLICES - 1) ? ENTRY_BITS - 1 : LOW + 63;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[slice] <= 1'b0;
      end else begin
        read_pointer[slice] <= read_pointer[slice] ^ pop;
      end
    end

    assign head[HIGH:LOW] = read_pointer[slice] ? entry[1][HIGH:LOW] : entry[0][HIGH:LOW];
  end

  assign {out_tags, out_addr, out_mask, out_raw, out_last, out_beat, out_bytes, out_data} = head;

endmodule
