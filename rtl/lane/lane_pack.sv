// ============================================================================
// lane_pack.sv  Delta compaction and 128-byte beat accumulator
// ============================================================================

module lane_pack (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         delta_valid,
  input  logic         delta_raw,
  input  logic         delta_last,
  input  logic [1:0]   delta_line,
  input  logic [255:0] delta_words,
  input  logic [15:0]  delta_classes,
  input  logic [39:0]  delta_shifts,
  input  logic [5:0]   delta_length,

  input  logic         egress_full,
  output logic         push,
  output logic [511:0] push_data,
  output logic [6:0]   push_bytes,
  output logic [1:0]   push_beat,
  output logic         push_last,
  output logic         push_raw,
  output logic         record_done
);

  // ==========================================================================
  // Compaction network
  // ==========================================================================

  // Each byte moves down by the empty bytes ahead of its word, one bit of the
  // distance per stage from the lowest. A byte that has moved leaves a copy
  // with distance 0, which is either overwritten or lies beyond the length.
  logic [7:0] stage_data     [6][32];
  logic [4:0] stage_distance [6][32];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int part = 0; part < 4; part++) begin
        logic [1:0] word_class;
        logic       present;
        word_class = delta_classes[word*2 +: 2];
        case (word_class)
          2'd0:    present = 1'b0;
          2'd1:    present = (part == 0);
          2'd2:    present = (part < 2);
          default: present = 1'b1;
        endcase
        stage_data[0][word*4+part]     = delta_words[(word*4+part)*8 +: 8];
        stage_distance[0][word*4+part] = present ? delta_shifts[word*5 +: 5] : 5'd0;
      end
    end

    for (int stage = 0; stage < 5; stage++) begin
      for (int position = 0; position < 32; position++) begin
        logic take;
        take = (position + (1 << stage) < 32) && stage_distance[stage][(position + (1 << stage)) % 32][stage];
        if (take) begin
          stage_data[stage+1][position]     = stage_data[stage][(position + (1 << stage)) % 32];
          stage_distance[stage+1][position] = stage_distance[stage][(position + (1 << stage)) % 32];
        end else begin
          stage_data[stage+1][position]     = stage_data[stage][position];
          stage_distance[stage+1][position] = stage_distance[stage][position][stage] ? 5'd0
                                            : stage_distance[stage][position];
        end
      end
    end
  end

  // Compaction and rotation share one cycle, so the row is written in the
  // cycle after its offsets are known
  logic [255:0] field;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      field[position*8 +: 8] = stage_data[5][position];
    end
  end

  // ==========================================================================
  // Fill state
  // ==========================================================================

  logic        open_block;
  logic [6:0]  open_count;
  logic [1:0]  open_beat;
  logic [6:0]  write_address;
  logic [6:0]  filled;
  logic        spill;
  logic [6:0]  count_after;
  logic [1:0]  beat_now;
  logic [1:0]  beat_after;

  assign write_address = {open_block, 6'd0} + open_count;
  assign filled        = open_count + 7'(delta_length);
  assign spill         = (filled > 7'd64);
  assign count_after   = spill ? (filled - 7'd64) : filled;
  assign beat_now      = (open_count == 7'd0) ? (delta_raw ? delta_line : 2'd0) : open_beat;
  assign beat_after    = spill ? beat_now + 2'd1 : beat_now;

  // ==========================================================================
  // Accumulator write
  // ==========================================================================

  logic [255:0] rotated;
  logic [31:0]  from_start;
  logic [31:0]  before_end;
  logic [31:0]  wrapped;
  logic [6:0]   window_end;
  logic [127:0] byte_enable;
  logic [127:0] byte_clock;
  logic [7:0]   accumulator [128];

  // Rotate toward higher bytes by the write address within a quarter
  always_comb begin
    rotated = field;
    for (int stage = 0; stage < 5; stage++) begin
      if (write_address[stage]) begin
        rotated = (rotated << (8 * (1 << stage))) | (rotated >> (256 - 8 * (1 << stage)));
      end
    end
  end

  assign window_end = {2'b00, write_address[4:0]} + 7'(delta_length);

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      from_start[position] = (5'(position) >= write_address[4:0]);
      before_end[position] = (7'(position) < window_end);
      wrapped[position]    = (7'(position) + 7'd32 < window_end);
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int position = 0; position < 32; position++) begin
        byte_enable[quarter*32+position] = delta_valid & (
          ((write_address[6:5] == 2'(quarter)) & from_start[position] & before_end[position])
          | ((write_address[6:5] + 2'd1 == 2'(quarter)) & wrapped[position]));
      end
    end
  end

  for (genvar index = 0; index < 128; index++) begin : g_byte
    cmp_clock_gate u_byte_gate (
      .clk       (clk),
      .enable    (byte_enable[index] | reset),
      .scan_en   (scan_en),
      .gated_clk (byte_clock[index])
    );

    logic [7:0] stored;

    always_ff @(posedge byte_clock[index]) begin
      stored <= rotated[(index%32)*8 +: 8];
    end

    assign accumulator[index] = stored;
  end

  // ==========================================================================
  // Block completion
  // ==========================================================================

  // A compressed block is released only when a byte lands in the next block
  // or the record ends, so that a last row without deltas still marks the
  // right beat. A raw block is released as soon as its 64 bytes are written:
  // every raw row carries 32 bytes, so no empty row can follow it, and its
  // beat leaves without waiting for the next line.
  logic       raw_full;
  logic       close_block;

  assign raw_full    = delta_raw & (filled == 7'd64);
  assign close_block = delta_last | raw_full;

  logic [1:0] block_ready;
  logic [6:0] block_bytes [2];
  logic [1:0] block_beat  [2];
  logic       block_last  [2];
  logic       block_raw   [2];
  logic       emit_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_block  <= 1'b0;
      open_count  <= 7'd0;
      emit_block  <= 1'b0;
      block_ready <= 2'b00;
    end else begin
      if (push) begin
        block_ready[emit_block] <= 1'b0;
        emit_block              <= ~emit_block;
      end
      if (delta_valid) begin
        if (spill) begin
          block_ready[open_block] <= 1'b1;
        end
        if (close_block) begin
          block_ready[open_block ^ spill] <= 1'b1;
          open_block <= ~(open_block ^ spill);
          open_count <= 7'd0;
        end else begin
          open_block <= open_block ^ spill;
          open_count <= count_after;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      open_beat <= beat_after;
      if (spill) begin
        block_bytes[open_block] <= 7'd64;
        block_beat[open_block]  <= beat_now;
        block_last[open_block]  <= 1'b0;
        block_raw[open_block]   <= delta_raw;
      end
      if (close_block) begin
        block_bytes[open_block ^ spill] <= count_after;
        block_beat[open_block ^ spill]  <= beat_after;
        block_last[open_block ^ spill]  <= delta_last;
        block_raw[open_block ^ spill]   <= delta_raw;
      end
    end
  end

  // ==========================================================================
  // Beat output
  // ==========================================================================

  logic [63:0] byte_keep;

  assign push        = block_ready[emit_block] & ~egress_full;
  assign push_bytes  = block_bytes[emit_block];
  assign push_beat   = block_beat[emit_block];
  assign push_last   = block_last[emit_block];
  assign push_raw    = block_raw[emit_block];
  assign record_done = push & push_last;

  // Bytes past the record end are cleared here rather than in the accumulator
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      byte_keep[position] = (7'(position) < push_bytes);
      push_data[position*8 +: 8] = {8{byte_keep[position]}}
        & (emit_block ? accumulator[64+position] : accumulator[position]);
    end
  end

endmodule
