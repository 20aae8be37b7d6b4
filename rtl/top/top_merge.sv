// ============================================================================
// top_merge.sv  Round-robin merge of lane beats into cw
// ============================================================================

module top_merge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             port_reset,
  input  logic             reset,

  // Lanes
  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][511:0] lane_data,
  input  logic [3:0][6:0]  lane_bytes,
  input  logic [3:0][1:0]  lane_beat,
  input  logic [3:0]       lane_last,
  input  logic [3:0]       lane_raw,
  input  logic [3:0][3:0]  lane_mask,
  input  logic [3:0][31:0] lane_addr,
  input  logic [3:0][31:0] lane_tags,

  // Compressed write port
  output logic             cw_valid,
  input  logic             cw_ready,
  output logic [511:0]     cw_data,
  output logic [6:0]       cw_bytes,
  output logic [1:0]       cw_beat,
  output logic             cw_last,
  output logic             cw_raw,
  output logic [3:0]       cw_mask,
  output logic [31:0]      cw_addr,
  output logic [31:0]      cw_tags,

  // Size classes of records leaving cw
  output logic [5:0]       count_event
);

  localparam int BEAT_BITS = 512 + 7 + 2 + 1 + 1 + 4 + 32 + 32;
  localparam int DEPTH     = 3;
  localparam int SLICES    = (BEAT_BITS + 63) / 64;

  logic [3:0][BEAT_BITS-1:0] lane_beat_bits;
  logic [BEAT_BITS-1:0]      merged_beat;
  logic [BEAT_BITS-1:0]      head_beat;
  logic                      transfer;
  logic                      pop;
  logic [1:0]                level_ahead;
  logic [1:0]                last_lane;
  logic [1:0]                pointer;
  logic [3:0]                pick;
  logic [5:0]                head_class;
  logic [SLICES-1:0][3:0]    slice_select;

  // ------------------------------------------------------------------
  // Beat mux
  // ------------------------------------------------------------------
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_beat_bits[l] = {lane_tags[l], lane_addr[l], lane_mask[l], lane_raw[l],
                                lane_last[l], lane_beat[l], lane_bytes[l], lane_data[l]};
  end

  // The grant is one-hot, so an AND-OR keeps the mux two gates deep. Each
  // 64-bit slice has its own copy of the grant, because the buffer flops stand
  // by their pins along the whole strip.
  for (genvar bit_index = 0; bit_index < BEAT_BITS; bit_index++) begin : g_bit
    assign merged_beat[bit_index] = |({lane_beat_bits[3][bit_index], lane_beat_bits[2][bit_index],
                                       lane_beat_bits[1][bit_index], lane_beat_bits[0][bit_index]}
                                      & slice_select[bit_index / 64]);
  end

  assign transfer = |(lane_valid & lane_ready);

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  assign pop = cw_valid && cw_ready;

  top_buffer #(
    .DEPTH (DEPTH),
    .WIDTH (BEAT_BITS),
    .FLAGS (1),
    .POP_AHEAD (1'b0),
    .GATED     (1'b1)
  ) u_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (port_reset),
    .push       (transfer),
    .push_flags (1'b1),
    .push_data  (merged_beat),
    .pop        (pop),
    .head_flags (cw_valid),
    .head_data  (head_beat),
    .level_ahead (level_ahead)
  );

  assign cw_data  = head_beat[511:0];
  assign cw_bytes = head_beat[518:512];
  assign cw_beat  = head_beat[520:519];
  assign cw_last  = head_beat[521];
  assign cw_raw   = head_beat[522];
  assign cw_mask  = head_beat[526:523];
  assign cw_addr  = head_beat[558:527];
  assign cw_tags  = head_beat[590:559];

  // ------------------------------------------------------------------
  // Round-robin grant
  // ------------------------------------------------------------------
  always_comb begin
    pointer = last_lane;
    for (int l = 0; l < 4; l++) begin
      if (lane_ready[l]) begin
        pointer = 2'(l);
      end
    end
  end

  // The lane after the pointer comes first, the pointer's own lane last
  always_comb begin
    pick = '0;
    for (int step = 3; step >= 0; step--) begin
      if (lane_valid[pointer + 2'(step) + 2'd1]) begin
        pick = '0;
        pick[pointer + 2'(step) + 2'd1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lane <= '0;
    end else begin
      last_lane <= pointer;
    end
  end

  // A grant needs room for the beat in flight and the granted one, and
  // is taken from the registered level without cw_ready.
  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      lane_ready <= '0;
    end else if (level_ahead <= 2'(DEPTH - 1)) begin
      lane_ready <= pick;
    end else begin
      lane_ready <= '0;
    end
  end

  // Grant copies for the beat mux, kept apart from lane_ready by synthesis
  (* keep *) always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      slice_select <= '0;
    end else if (level_ahead <= 2'(DEPTH - 1)) begin
      slice_select <= {SLICES{pick}};
    end else begin
      slice_select <= '0;
    end
  end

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
      count_event <= head_class & {6{pop && cw_last}};
    end
  end

endmodule
