// ============================================================================
// top_buffer.sv  Output-register buffer with a ring of held entries
// ============================================================================

module top_buffer #(
  parameter int DEPTH          = 3,
  parameter int WIDTH          = 8,
  parameter int FLAGS          = 1,
  parameter bit POP_AHEAD      = 1'b1,
  parameter bit GATED          = 1'b1,
  parameter int CONTROL_COPIES = 1,
  parameter bit FLAG_COPY      = 1'b0,
  parameter int GROUP_BITS     = (WIDTH + CONTROL_COPIES - 1) / CONTROL_COPIES,
  parameter int LEVEL_BITS     = $clog2(DEPTH + 1)
) (
  input  logic                                clk,
  input  logic [CONTROL_COPIES+FLAG_COPY-1:0] reset,
  input  logic                                flag_reset,
  input  logic                                scan_en,
  input  logic [CONTROL_COPIES+FLAG_COPY-1:0] push,
  input  logic [FLAGS-1:0]                    push_flags,
  input  logic [WIDTH-1:0]                    push_data,
  input  logic [CONTROL_COPIES+FLAG_COPY-1:0] pop,
  output logic [FLAGS-1:0]                    head_flags,
  output logic [FLAGS-1:0]                    flags_ahead,
  output logic [WIDTH-1:0]                    head_data,
  output logic [LEVEL_BITS-1:0]               level_ahead
);

  localparam int COPIES     = CONTROL_COPIES + FLAG_COPY;
  localparam int HOLDER     = FLAG_COPY ? CONTROL_COPIES : 0;
  localparam int RING       = DEPTH - 1;
  localparam int INDEX_BITS = (RING > 1) ? $clog2(RING) : 1;

  // Control state of the copy that holds the flags and the level
  logic                  holder_valid;
  logic [INDEX_BITS-1:0] holder_read_index;
  logic [LEVEL_BITS-1:0] holder_stored;
  logic                  holder_from_ring;
  logic                  holder_bypass;
  logic                  holder_take;
  logic [RING-1:0]       holder_write;

  // ------------------------------------------------------------------
  // Control copies and their data groups
  // ------------------------------------------------------------------
  // Copy c drives the enables of bits [c*GROUP_BITS +: GROUP_BITS] only,
  // the last data copy taking the bits that are left. With FLAG_COPY set,
  // one more copy holds no data and keeps the flags and the level. Every
  // copy has its own push, pop and reset, which are equal, and a pop is
  // taken only where the copy holds a head.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic                  valid;
    logic [INDEX_BITS-1:0] read_at;
    logic [INDEX_BITS-1:0] write_at;
    logic [LEVEL_BITS-1:0] held;
    logic [INDEX_BITS-1:0] read_next;
    logic [INDEX_BITS-1:0] write_next;
    logic [LEVEL_BITS-1:0] held_next;
    logic                  take_push;
    logic                  head_free;
    logic                  from_ring;
    logic                  bypass;
    logic                  keep_entry;
    logic [RING-1:0]       write;

    assign head_free  = !valid || pop[c];
    assign from_ring  = head_free && !take_push;
    assign bypass     = push[c] && head_free && take_push;
    assign keep_entry = push[c] && !bypass;

    if (c == HOLDER) begin : g_holder
      assign holder_valid      = valid;
      assign holder_read_index = read_at;
      assign holder_stored     = held;
      assign holder_from_ring  = from_ring;
      assign holder_bypass     = bypass;
      assign holder_take       = pop[c] && valid;
      assign holder_write      = write;
    end

    // Every push is written at the write index, and the index moves on only
    // when the entry stays, so the write enable never waits for the pop.
    for (genvar i = 0; i < RING; i++) begin : g_write
      assign write[i] = push[c] && (write_at == INDEX_BITS'(i));
    end

    // Pointers and level
    assign read_next  = !from_ring ? read_at
                      : (read_at == INDEX_BITS'(RING - 1)) ? '0 : read_at + 1'b1;
    assign write_next = !keep_entry ? write_at
                      : (write_at == INDEX_BITS'(RING - 1)) ? '0 : write_at + 1'b1;
    assign held_next  = held + LEVEL_BITS'(keep_entry) - LEVEL_BITS'(from_ring);

    (* keep *) always_ff @(posedge clk) begin
      if (reset[c]) begin
        valid     <= 1'b0;
        read_at   <= '0;
        write_at  <= '0;
        held      <= '0;
        take_push <= 1'b1;
      end else begin
        valid     <= from_ring || bypass || (valid && !pop[c]);
        read_at   <= read_next;
        write_at  <= write_next;
        held      <= held_next;
        take_push <= (held_next == '0);
      end
    end

    if (c < CONTROL_COPIES) begin : g_group
      localparam int LOW  = c * GROUP_BITS;
      localparam int HIGH = (c == CONTROL_COPIES - 1) ? WIDTH - 1 : LOW + GROUP_BITS - 1;

      logic            head_load;
      logic [RING-1:0] take_entry;
      logic [HIGH:LOW] ring [RING];
      logic [HIGH:LOW] head_next;
      logic [HIGH:LOW] head_group_n;

      assign head_load = head_free && (!take_push || push[c]);

      for (genvar i = 0; i < RING; i++) begin : g_ring
        logic [HIGH:LOW] entry;

        assign ring[i] = entry;

        if (GATED) begin : g_gated
          logic gated_clk;

          cmp_clock_gate u_gate (
            .clk       (clk),
            .enable    (write[i] || reset[c]),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
          );

          always_ff @(posedge gated_clk) begin
            entry <= push_data[HIGH:LOW];
          end
        end else begin : g_enabled
          always_ff @(posedge clk) begin
            if (write[i]) begin
              entry <= push_data[HIGH:LOW];
            end
          end
        end
      end

      // The head's source is registered one-hot with the pointers, so each
      // data bit sees a flop on every select and no decode of the index.
      (* keep *) always_ff @(posedge clk) begin
        if (reset[c]) begin
          take_entry <= '0;
        end else begin
          for (int i = 0; i < RING; i++) begin
            take_entry[i] <= (held_next != '0) && (read_next == INDEX_BITS'(i));
          end
        end
      end

      // Head group, part of the output register
      // It is clock-gated rather than held by a mux, so the pop reaches only
      // the gate enable and never the data select.
      logic head_clk;

      cmp_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load || reset[c]),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
      );

      always_comb begin
        head_next = {(HIGH - LOW + 1){take_push}} & push_data[HIGH:LOW];
        for (int i = 0; i < RING; i++) begin
          head_next = head_next | ({(HIGH - LOW + 1){take_entry[i]}} & ring[i]);
        end
      end

      // Stored inverted, because the library's flops have only a QN output.
      // The head then drives its loads with no inverter per bit.
      always_ff @(posedge head_clk) begin
        head_group_n <= ~head_next;
      end

      assign head_data[HIGH:LOW] = ~head_group_n;
    end
  end

  // ------------------------------------------------------------------
  // Flags, held by the holder copy
  // ------------------------------------------------------------------
  logic [FLAGS-1:0] flag_ring [RING];

  for (genvar i = 0; i < RING; i++) begin : g_flag_ring
    always_ff @(posedge clk) begin
      if (holder_write[i]) begin
        flag_ring[i] <= push_flags;
      end
    end
  end

  // Flags of the head in the next cycle
  // A port buffer clears them from the port reset, a cycle ahead of its
  // copies, so its valid output is low in the first cycle of a reset.
  always_comb begin
    if (reset[HOLDER] || flag_reset) begin
      flags_ahead = '0;
    end else if (holder_from_ring) begin
      flags_ahead = flag_ring[holder_read_index];
    end else if (holder_bypass) begin
      flags_ahead = push_flags;
    end else if (holder_take) begin
      flags_ahead = '0;
    end else begin
      flags_ahead = head_flags;
    end
  end

  always_ff @(posedge clk) begin
    head_flags <= flags_ahead;
  end

  // ------------------------------------------------------------------
  // Fill level of the holder copy
  // ------------------------------------------------------------------
  // Level ahead of this cycle, without the pop where a stall must not
  // depend on the port's ready input
  assign level_ahead = holder_stored + LEVEL_BITS'(holder_valid) + LEVEL_BITS'(push[HOLDER])
                     - LEVEL_BITS'(POP_AHEAD && holder_take);

endmodule
