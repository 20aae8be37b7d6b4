// ============================================================================
// lane_code.sv  Pass 2 deltas, header rows and byte offsets
// ============================================================================

module lane_code (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         code_load,
  input  logic [255:0] select_codes,
  input  logic [127:0] select_bases,

  input  logic         header_first,
  input  logic         header_second,
  input  logic [2:0]   early_row,
  input  logic         early_row_raw,
  input  logic         code_row_valid,
  input  logic [1:0]   code_line,
  input  logic         code_row_raw,
  input  logic         code_row_last,
  input  logic [255:0] read_data,

  output logic         delta_valid,
  output logic         delta_raw,
  output logic         delta_last,
  output logic [1:0]   delta_line,
  output logic [255:0] delta_words,
  output logic [15:0]  delta_classes,
  output logic [39:0]  delta_shifts,
  output logic [5:0]   delta_length
);

  // ==========================================================================
  // Code and base buffer
  // ==========================================================================

  logic [255:0] codes;
  logic [127:0] bases;
  logic         buffer_clock;

  cmp_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (code_load | reset),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    codes <= select_codes;
    bases <= select_bases;
  end

  // ==========================================================================
  // Row codes one cycle ahead
  // ==========================================================================

  logic [31:0] row_codes;

  always_ff @(posedge clk) begin
    if (early_row_raw) begin
      row_codes <= {8{cmp_pkg::CODE_RAW}};
    end else begin
      row_codes <= codes[early_row*32 +: 32];
    end
  end

  // ==========================================================================
  // Word select and subtract
  // ==========================================================================

  logic [255:0] words;
  logic [1:0]   word_classes [8];
  logic [255:0] values;

  // Header rows pass as raw words: bases and the first 32 codes, then the
  // last 32 codes with four empty words
  always_comb begin
    if (header_first) begin
      words = {codes[127:0], bases};
    end else if (header_second) begin
      words = {128'd0, codes[255:128]};
    end else begin
      words = read_data;
    end
    for (int word = 0; word < 8; word++) begin
      if (header_first) begin
        word_classes[word] = 2'd3;
      end else if (header_second) begin
        word_classes[word] = (word < 4) ? 2'd3 : 2'd0;
      end else begin
        word_classes[word] = row_codes[word*4 +: 2];
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      logic [1:0]  base_index;
      logic [15:0] base_low;
      base_index = row_codes[word*4+2 +: 2];
      base_low   = bases[base_index*32 +: 16];
      values[word*32 +: 32] = words[word*32 +: 32];
      if (word_classes[word] != 2'd3) begin
        values[word*32 +: 16] = words[word*32 +: 16] - base_low;
      end
    end
  end

  // ==========================================================================
  // Byte offsets
  // ==========================================================================

  logic [5:0] offsets [9];
  logic [4:0] shifts  [8];

  always_comb begin
    offsets[0] = 6'd0;
    for (int word = 0; word < 8; word++) begin
      case (word_classes[word])
        2'd0:    offsets[word+1] = offsets[word];
        2'd1:    offsets[word+1] = offsets[word] + 6'd1;
        2'd2:    offsets[word+1] = offsets[word] + 6'd2;
        default: offsets[word+1] = offsets[word] + 6'd4;
      endcase
      shifts[word] = 5'(6'(4 * word) - offsets[word]);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= code_row_valid | header_first | header_second;
    end
  end

  always_ff @(posedge clk) begin
    delta_raw    <= code_row_raw & code_row_valid;
    delta_last   <= code_row_last & code_row_valid;
    delta_line   <= code_line;
    delta_words  <= values;
    delta_length <= offsets[8];
    for (int word = 0; word < 8; word++) begin
      delta_classes[word*2 +: 2] <= word_classes[word];
      delta_shifts[word*5 +: 5]  <= shifts[word];
    end
  end

endmodule
