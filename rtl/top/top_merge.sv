// ============================================================================
// top_merge.sv  Round-robin merge of lane beats into cw
// ============================================================================

module top_merge #(
  parameter int OUT_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 port_reset,
  input  logic                 reset,
  input  logic [9:0]           group_reset,

  // Lane output stages
  input  logic [3:0]           stage_pushed,
  output logic [3:0]           stage_pop,
  input  logic [3:0][590:0]    stage_beat,

  // Compressed write port
  output logic                 cw_valid,
  input  logic                 cw_ready,
  output logic [511:0]         cw_data,
  output logic [6:0]           cw_bytes,
  output logic [1:0]           cw_beat,
  output logic                 cw_last,
  output logic                 cw_raw,
  output logic [3:0]           cw_mask,
  output logic [31:0]          cw_addr,
  output logic [31:0]          cw_tags,

  // Size classes of records leaving cw
  output logic [5:0]           count_event
);

  localparam int BEAT_BITS      = 512 + 7 + 2 + 1 + 1 + 4 + 32 + 32;
  localparam int SLICES         = (BEAT_BITS + 63) / 64;
  localparam int AVAILABLE_BITS = $clog2(OUT_DEPTH + 1);

  // Credit round trip of the cw buffer, from a grant decided in cycle t:
  //   t    grant registered, credit taken
  //   t+1  stage pops its head into the pair register
  //   t+2  pair register muxed into the cw buffer
  //   t+3  beat at the cw head, popped at the end with cw_ready high
  //   t+4  credit given back at the end of t+3 is used again
  // Four cycles, so four entries let a beat leave every cycle.
  localparam int CW_DEPTH       = 4;
  localparam int CREDIT_BITS    = $clog2(CW_DEPTH + 1);

  logic [3:0][AVAILABLE_BITS-1:0] available;
  logic [3:0]                     eligible;
  logic [3:0]                     grant;
  logic [1:0]                     last_lane;
  logic [CREDIT_BITS-1:0]         cw_credit;
  logic                           cw_pop;
  logic [1:0][BEAT_BITS-1:0]      pair_beat;
  logic [SLICES-1:0][3:0]         pair_select;
  logic [SLICES-1:0]              merge_push;
  logic [SLICES-1:0]              merge_select;
  logic [BEAT_BITS-1:0]           merged_beat;
  logic [BEAT_BITS-1:0]           head_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           valid_ahead;
  logic [2:0]                     level_ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]                     head_class;

  // ------------------------------------------------------------------
  // Round-robin grant
  // ------------------------------------------------------------------
  // A lane is eligible with a beat announced and not yet granted. The
  // lane after the last granted comes first, the last granted lane last.
  for (genvar k = 0; k < 4; k++) begin : g_eligible
    assign eligible[k] = (available[k] != '0) || stage_pushed[k];
  end

  always_comb begin
    grant = '0;
    if (cw_credit != '0) begin
      for (int step = 3; step >= 0; step--) begin
        if (eligible[last_lane + 2'(step) + 2'd1]) begin
          grant = '0;
          grant[last_lane + 2'(step) + 2'd1] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lane <= '0;
      stage_pop <= '0;
      available <= '0;
      cw_credit <= CREDIT_BITS'(CW_DEPTH);
    end else begin
      if (grant != '0) begin
        last_lane <= {grant[3] || grant[2], grant[3] || grant[1]};
      end
      stage_pop <= grant;
      for (int k = 0; k < 4; k++) begin
        available[k] <= available[k] + AVAILABLE_BITS'(stage_pushed[k]) - AVAILABLE_BITS'(grant[k]);
      end
      cw_credit <= cw_credit - CREDIT_BITS'(grant != '0) + CREDIT_BITS'(cw_pop);
    end
  end

  // ------------------------------------------------------------------
  // First merge level, one register for each lane pair
  // ------------------------------------------------------------------
  // Grant copies for each 64-bit slice group, kept apart by synthesis
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      pair_select <= '0;
    end else begin
      pair_select <= {SLICES{grant}};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_pair
    localparam int LOW  = 64 * s;
    localparam int HIGH = (s == SLICES - 1) ? BEAT_BITS - 1 : LOW + 63;

    always_ff @(posedge clk) begin
      pair_beat[0][HIGH:LOW] <= pair_select[s][1] ? stage_beat[1][HIGH:LOW] : stage_beat[0][HIGH:LOW];
      pair_beat[1][HIGH:LOW] <= pair_select[s][3] ? stage_beat[3][HIGH:LOW] : stage_beat[2][HIGH:LOW];
    end
  end

  // ------------------------------------------------------------------
  // Second merge level at the cw slices
  // ------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_merge_control
    (* keep *) always_ff @(posedge clk) begin
      if (group_reset[s]) begin
        merge_push[s]   <= 1'b0;
        merge_select[s] <= 1'b0;
      end else begin
        merge_push[s]   <= |pair_select[s];
        merge_select[s] <= pair_select[s][3] | pair_select[s][2];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_merge
    localparam int LOW  = 64 * s;
    localparam int HIGH = (s == SLICES - 1) ? BEAT_BITS - 1 : LOW + 63;

    assign merged_beat[HIGH:LOW] = merge_select[s] ? pair_beat[1][HIGH:LOW] : pair_beat[0][HIGH:LOW];
  end

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  // cw_ready pops every copy of the buffer control in its own cycle.
  top_buffer #(
    .DEPTH          (CW_DEPTH),
    .WIDTH          (BEAT_BITS),
    .FLAGS          (1),
    .POP_AHEAD      (1'b0),
    .GATED          (1'b1),
    .CONTROL_COPIES (SLICES),
    .GROUP_BITS     (64)
  ) u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (group_reset),
    .flag_reset  (port_reset),
    .push        (merge_push),
    .push_flags  (1'b1),
    .push_data   (merged_beat),
    .pop         ({SLICES{cw_ready}}),
    .head_flags  (cw_valid),
    .flags_ahead (valid_ahead),
    .head_data   (head_beat),
    .level_ahead (level_ahead)
  );

  assign cw_pop   = cw_valid && cw_ready;
  assign cw_data  = head_beat[511:0];
  assign cw_bytes = head_beat[518:512];
  assign cw_beat  = head_beat[520:519];
  assign cw_last  = head_beat[521];
  assign cw_raw   = head_beat[522];
  assign cw_mask  = head_beat[526:523];
  assign cw_addr  = head_beat[558:527];
  assign cw_tags  = head_beat[590:559];

  // ------------------------------------------------------------------
  // Size class of a record on its last beat
  // ------------------------------------------------------------------
  always_comb begin
    head_class = '0;
    if (cw_raw) begin
      head_class[4] = (cw_mask == 4'hF);
      head_class[5] = (cw_mask != 4'hF);
    end else begin
      head_class[{1'b0, cw_beat}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_event <= '0;
    end else begin
      count_event <= head_class & {6{cw_pop && cw_last}};
    end
  end

endmodule
