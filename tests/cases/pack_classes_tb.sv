// ============================================================================
// pack_classes_tb.sv  Pack outputs with one class bit forced
// ============================================================================

`timescale 1ns / 1ps

module pack_classes_tb;

  localparam int PATTERNS    = 65536;
  localparam int RANDOM_ROWS = 100000;

  int   forced_bit   = 3;
  logic forced_value = 1'b1;

  logic         clk         = 1'b0;
  logic         reset       = 1'b1;
  logic         delta_valid = 1'b0;
  logic         delta_last  = 1'b0;
  logic [255:0] delta_words = '0;
  logic [15:0]  classes     = '0;
  logic [15:0]  forced_classes;
  logic [39:0]  shifts      = '0;
  logic [5:0]   length      = '0;
  logic         egress_full = 1'b0;

  always #0.5 clk = ~clk;

  always_comb begin
    forced_classes             = classes;
    forced_classes[forced_bit] = forced_value;
  end

  // ==========================================================================
  // Two packers, one with the forced class bit
  // ==========================================================================

  logic [1:0]   push;
  logic [1:0]   push_last;
  logic [1:0]   push_raw;
  logic [1:0]   record_done;
  logic [511:0] push_data  [2];
  logic [6:0]   push_bytes [2];
  logic [1:0]   push_beat  [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lane_pack u_pack (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (1'b0),
      .delta_valid   (delta_valid),
      .delta_raw     (1'b0),
      .delta_last    (delta_last),
      .delta_line    (2'd0),
      .delta_words   (delta_words),
      .delta_classes (copy == 0 ? classes : forced_classes),
      .delta_shifts  (shifts),
      .delta_length  (length),
      .egress_full   (egress_full),
      .push          (push[copy]),
      .push_data     (push_data[copy]),
      .push_bytes    (push_bytes[copy]),
      .push_beat     (push_beat[copy]),
      .push_last     (push_last[copy]),
      .push_raw      (push_raw[copy]),
      .record_done   (record_done[copy])
    );
  end

  // ==========================================================================
  // Output compare in every cycle
  // ==========================================================================

  int mismatches = 0;
  int beats      = 0;
  int rows       = 0;
  int changed    = 0;

  always @(negedge clk) begin
    if (!reset) begin
      if (push[0] !== push[1] || push_data[0] !== push_data[1] || push_bytes[0] !== push_bytes[1]
          || push_beat[0] !== push_beat[1] || push_last[0] !== push_last[1]
          || push_raw[0] !== push_raw[1] || record_done[0] !== record_done[1]) begin
        if (mismatches < 5) begin
          $display("mismatch at %0t: classes %h, bytes %0d and %0d", $time, classes,
                   push_bytes[0], push_bytes[1]);
        end
        mismatches++;
      end
      beats += int'(push[0]);
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  // Offsets and length follow from the true classes, as lane_code registers
  // them. Every byte of a row is distinct, so a byte moved to another place
  // always shows.
  task automatic send_row(input logic [15:0] row_classes);
    int offset;
    offset = 0;
    for (int word = 0; word < 8; word++) begin
      shifts[word*5 +: 5] = 5'(4 * word - offset);
      case (row_classes[word*2 +: 2])
        2'd0:    offset += 0;
        2'd1:    offset += 1;
        2'd2:    offset += 2;
        default: offset += 4;
      endcase
    end
    for (int position = 0; position < 32; position++) begin
      delta_words[position*8 +: 8] = {3'($urandom), 5'(position)};
    end
    classes     = row_classes;
    length      = 6'(offset);
    delta_valid = 1'b1;
    delta_last  = ($urandom_range(0, 5) == 0);
    egress_full = ($urandom_range(0, 3) == 0);
    rows++;
    changed += int'(row_classes[forced_bit] != forced_value);
    @(negedge clk);
    if ($urandom_range(0, 3) == 0) begin
      delta_valid = 1'b0;
      egress_full = 1'b0;
      repeat ($urandom_range(1, 3)) @(negedge clk);
    end
  endtask

  initial begin
    int value;
    if ($value$plusargs("forced_bit=%d", value)) begin
      forced_bit = value;
    end
    if ($value$plusargs("forced_value=%d", value)) begin
      forced_value = value[0];
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      send_row(16'(pattern));
    end
    for (int row = 0; row < RANDOM_ROWS; row++) begin
      send_row(16'($urandom));
    end

    // Drain
    delta_valid = 1'b0;
    egress_full = 1'b0;
    repeat (8) @(negedge clk);

    $display("pack_classes: bit %0d forced to %0d, %0d rows, %0d with the bit changed, %0d beats",
             forced_bit, forced_value, rows, changed, beats);
    if (mismatches == 0 && changed > 0 && beats > 0) begin
      $display("pack_classes: passed");
    end else begin
      $display("pack_classes: FAILED, %0d cycles differ", mismatches);
    end
    $finish;
  end

endmodule
