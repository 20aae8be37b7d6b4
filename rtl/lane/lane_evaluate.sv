// ============================================================================
// lane_evaluate.sv  Pass 1 word classes against the candidates
// ============================================================================

module lane_evaluate #(
  parameter int CANDIDATES = cmp_pkg::CANDIDATES,
  parameter int EXTRA      = (CANDIDATES > 8) ? 1 : 0
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         evaluate_row_valid,
  input  logic [2:0]                   evaluate_row,
  input  logic                         evaluate_row_last,
  input  logic [255:0]                 read_data,

  output logic                         matrix_complete,
  output logic [64*CANDIDATES*2-1:0]   class_matrix,
  output logic [CANDIDATES*32-1:0]     candidates
);

  // ==========================================================================
  // Word class
  // ==========================================================================

  function automatic logic [1:0] word_class(input logic [31:0] word, input logic [31:0] base);
    logic [24:0] upper;
    logic        byte_fit;
    logic        half_fit;
    upper    = 25'((word - base) >> 7);
    byte_fit = (upper == '0) | (upper == '1);
    half_fit = (upper[24:8] == '0) | (upper[24:8] == '1);
    if (word == base) begin
      return 2'd0;
    end
    if (byte_fit) begin
      return 2'd1;
    end
    if (half_fit) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // ==========================================================================
  // Row registers
  // ==========================================================================

  logic [255:0] row_data;
  logic         row_valid;
  logic [2:0]   row_index;
  logic         row_last;

  logic [255:0] class_data;
  logic         class_valid;
  logic [2:0]   class_row;
  logic         class_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= evaluate_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data  <= read_data;
    row_index <= evaluate_row;
    row_last  <= evaluate_row_last;
  end

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  logic        candidate_clock;
  logic        candidate_enable;

  if (EXTRA == 0) begin : g_direct

    assign candidate_enable = evaluate_row_valid & (evaluate_row == 3'd0);
    assign class_data       = row_data;
    assign class_valid      = row_valid;
    assign class_row        = row_index;
    assign class_last       = row_last;

    cmp_clock_gate u_candidate_gate (
      .clk       (clk),
      .enable    (candidate_enable | reset),
      .scan_en   (scan_en),
      .gated_clk (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidates <= read_data[CANDIDATES*32-1:0];
    end

  end else begin : g_delayed

    // Candidates 8 and up sit in row 1, so rows are classed one cycle later
    // and both candidate groups load at the same edge
    logic [255:0] delayed_data;
    logic         delayed_valid;
    logic [2:0]   delayed_row;
    logic         delayed_last;

    always_ff @(posedge clk) begin
      if (reset) begin
        delayed_valid <= 1'b0;
      end else begin
        delayed_valid <= row_valid;
      end
    end

    always_ff @(posedge clk) begin
      delayed_data <= row_data;
      delayed_row  <= row_index;
      delayed_last <= row_last;
    end

    assign candidate_enable = row_valid & (row_index == 3'd0);
    assign class_data       = delayed_data;
    assign class_valid      = delayed_valid;
    assign class_row        = delayed_row;
    assign class_last       = delayed_last;

    cmp_clock_gate u_candidate_gate (
      .clk       (clk),
      .enable    (candidate_enable | reset),
      .scan_en   (scan_en),
      .gated_clk (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidates <= {read_data[(CANDIDATES-8)*32-1:0], row_data};
    end

  end

  // ==========================================================================
  // Class units and matrix
  // ==========================================================================

  assign matrix_complete = class_valid & class_last;

  logic [7:0] matrix_clock;

  for (genvar row = 0; row < 8; row++) begin : g_row
    cmp_clock_gate u_row_gate (
      .clk       (clk),
      .enable    ((class_valid & (class_row == 3'(row))) | reset),
      .scan_en   (scan_en),
      .gated_clk (matrix_clock[row])
    );

    logic [8*CANDIDATES*2-1:0] stored;

    always_ff @(posedge matrix_clock[row]) begin
      for (int word = 0; word < 8; word++) begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
          stored[(word*CANDIDATES+candidate)*2 +: 2]
            <= word_class(class_data[word*32 +: 32], candidates[candidate*32 +: 32]);
        end
      end
    end

    assign class_matrix[row*8*CANDIDATES*2 +: 8*CANDIDATES*2] = stored;
  end

endmodule
