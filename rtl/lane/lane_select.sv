// ============================================================================
// lane_select.sv  Greedy base selection and word codes
// ============================================================================

module lane_select #(
  parameter int CANDIDATES = cmp_pkg::CANDIDATES
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         start,
  input  logic [64*CANDIDATES*2-1:0]   class_matrix,
  input  logic [CANDIDATES*32-1:0]     candidates,

  output logic                         done,
  output logic [3:0]                   step,
  output logic                         record_raw,
  output logic [2:0]                   record_beats,
  output logic [255:0]                 codes,
  output logic [127:0]                 bases
);

  localparam int LAST_PICK_STEP = 7;
  localparam int WIDTH_STEP     = 8;
  localparam int LENGTH_STEP    = 9;

  function automatic logic [6:0] popcount(input logic [63:0] bits);
    logic [6:0] total;
    total = '0;
    for (int index = 0; index < 64; index++) begin
      total = total + 7'(bits[index]);
    end
    return total;
  endfunction

  // ==========================================================================
  // Step counter
  // ==========================================================================

  logic busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= 4'd0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'(LENGTH_STEP)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Matrix views
  // ==========================================================================

  logic [1:0]  word_class [64][CANDIDATES];
  logic [63:0] usable     [CANDIDATES];

  always_comb begin
    for (int word = 0; word < 64; word++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        word_class[word][candidate] = class_matrix[(word*CANDIDATES+candidate)*2 +: 2];
        usable[candidate][word]     = (word_class[word][candidate] != 2'd3);
      end
    end
  end

  // ==========================================================================
  // Coverage counts
  // ==========================================================================

  logic [63:0] covered;
  logic [1:0]  best_class [64];
  logic [1:0]  best_base  [64];
  logic [63:0] width_one;
  logic [63:0] width_two;
  logic [63:0] width_four;
  logic [6:0]  coverage [CANDIDATES];

  always_comb begin
    for (int word = 0; word < 64; word++) begin
      width_one[word]  = (best_class[word] == 2'd1);
      width_two[word]  = (best_class[word] == 2'd2);
      width_four[word] = (best_class[word] == 2'd3);
    end
  end

  // The first three counters also total the code widths once the picks end
  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (step == 4'(WIDTH_STEP) && candidate == 0) begin
        coverage[candidate] <= popcount(width_one);
      end else if (step == 4'(WIDTH_STEP) && candidate == 1) begin
        coverage[candidate] <= popcount(width_two);
      end else if (step == 4'(WIDTH_STEP) && candidate == 2) begin
        coverage[candidate] <= popcount(width_four);
      end else begin
        coverage[candidate] <= popcount(usable[candidate] & ~covered);
      end
    end
  end

  // ==========================================================================
  // Winner
  // ==========================================================================

  logic [CANDIDATES-1:0] winner;
  logic                  any_coverage;

  always_comb begin
    any_coverage = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      any_coverage = any_coverage | (coverage[candidate] != 7'd0);
    end
  end

  // All pairs are compared at once, lowest index wins a tie
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      winner[candidate] = 1'b1;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate) begin
          winner[candidate] = winner[candidate] & (coverage[candidate] > coverage[other]);
        end else if (other > candidate) begin
          winner[candidate] = winner[candidate] & (coverage[candidate] >= coverage[other]);
        end
      end
    end
  end

  // ==========================================================================
  // Pick update
  // ==========================================================================

  logic        pick_step;
  logic        take;
  logic [1:0]  pick_index;
  logic [1:0]  picked_class [64];
  logic [31:0] picked_value;

  assign pick_step  = busy & step[0] & (step <= 4'(LAST_PICK_STEP));
  assign take       = pick_step & any_coverage;
  assign pick_index = step[2:1];

  always_comb begin
    picked_value = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      picked_value = picked_value | ({32{winner[candidate]}} & candidates[candidate*32 +: 32]);
    end
    for (int word = 0; word < 64; word++) begin
      picked_class[word] = '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        picked_class[word] = picked_class[word] | ({2{winner[candidate]}} & word_class[word][candidate]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      covered <= '0;
      for (int word = 0; word < 64; word++) begin
        best_class[word] <= 2'd3;
        best_base[word]  <= 2'd0;
      end
    end else if (take) begin
      for (int word = 0; word < 64; word++) begin
        if (picked_class[word] != 2'd3) begin
          covered[word] <= 1'b1;
        end
        if (picked_class[word] < best_class[word]) begin
          best_class[word] <= picked_class[word];
          best_base[word]  <= pick_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bases <= '0;
    end else if (take) begin
      for (int base = 0; base < 4; base++) begin
        if (pick_index == 2'(base)) begin
          bases[base*32 +: 32] <= picked_value;
        end
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 64; word++) begin
      codes[word*4 +: 4] = {best_base[word], best_class[word]};
    end
  end

  // ==========================================================================
  // Record length
  // ==========================================================================

  // Delta bytes are compared against 256 - 48 = 208
  logic [8:0] delta_bytes;

  assign delta_bytes = 9'(coverage[0]) + {1'b0, coverage[1], 1'b0} + {coverage[2], 2'b00};

  always_ff @(posedge clk) begin
    if (busy && step == 4'(LENGTH_STEP)) begin
      record_raw <= (delta_bytes > 9'd208);
      if (delta_bytes <= 9'd16) begin
        record_beats <= 3'd1;
      end else if (delta_bytes <= 9'd80) begin
        record_beats <= 3'd2;
      end else if (delta_bytes <= 9'd144) begin
        record_beats <= 3'd3;
      end else begin
        record_beats <= 3'd4;
      end
    end
  end

endmodule
