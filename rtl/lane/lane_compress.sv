// ============================================================================
// lane_compress.sv  Compression engine of the lane
// ============================================================================

// Steady state of one full SB, cycles counted from its first pass-1 read.
// Pass 1 of the next SB starts at 16 and pass 2 of the previous one at 8, so
// the read port is busy every cycle. Values in brackets apply when
// CANDIDATES > 8, which adds one register ahead of the class units.
//
//   cycle    unit         work
//   0-7      schedule     pass-1 reads of rows 0-7
//   2 [3]    evaluate     candidate register loads
//   3-10     evaluate     class matrix rows 0-7 written [4-11]
//   11-18    select       picks 1-4, popcount then argmax [12-19]
//   19-20    select       width totals, length and raw decision [20-21]
//   16-23    schedule     pass-1 reads of the next SB
//   18 [19]  evaluate     next candidates load, last cycle of the picks
//   23       schedule     pass-2 start, code and base buffers load
//   24-25    code         header rows
//   24-31    schedule     pass-2 reads of rows 0-7, slot_release at 31
//   26-33    code         subtract and byte offsets
//   27-34    pack         compaction, rotation and accumulator writes
//   28-35    pack         finished beats pushed into the egress buffer
//
// The picks window ends exactly where the next pass 1 reloads the candidates
// and overwrites matrix row 0, so a pass 1 starts only once the picks have run
// for 5 [4] cycles. The codes move to their own buffer at the pass-2 start.

module lane_compress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_request,
  input  logic         scan_en,
  input  logic         cfg_force_raw,

  input  logic         sb_pending,
  input  logic [3:0]   sb_slot,
  input  logic [31:0]  sb_addr,
  input  logic [31:0]  sb_tags,
  input  logic [3:0]   sb_mask,
  output logic         sb_pop,
  output logic         slot_release,
  output logic [3:0]   slot_release_index,

  output logic         read_enable,
  output logic [6:0]   read_row,
  input  logic [255:0] read_data,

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

  localparam int CANDIDATES = cmp_pkg::CANDIDATES;
  localparam int EXTRA      = (CANDIDATES > 8) ? 1 : 0;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic                        matrix_complete;
  logic                        select_start;
  logic                        select_done;
  logic                        select_raw;
  logic [2:0]                  select_beats;
  logic [3:0]                  select_step;
  logic [255:0]                select_codes;
  logic [127:0]                select_bases;

  logic                        evaluate_row_valid;
  logic [2:0]                  evaluate_row;
  logic                        evaluate_row_last;

  logic                        code_load;
  logic                        header_first;
  logic                        header_second;
  logic [2:0]                  early_row;
  logic                        early_row_raw;
  logic                        code_row_valid;
  logic [1:0]                  code_line;
  logic                        code_row_raw;
  logic                        code_row_last;

  logic [2:0]                  beats_popped;
  logic                        record_done;
  logic [31:0]                 record_addr;
  logic [31:0]                 record_tags;
  logic [3:0]                  record_mask;

  lane_schedule #(
    .EXTRA (EXTRA)
  ) u_schedule (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_force_raw      (cfg_force_raw),
    .sb_pending         (sb_pending),
    .sb_slot            (sb_slot),
    .sb_addr            (sb_addr),
    .sb_tags            (sb_tags),
    .sb_mask            (sb_mask),
    .sb_pop             (sb_pop),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .matrix_complete    (matrix_complete),
    .select_start       (select_start),
    .select_done        (select_done),
    .select_raw         (select_raw),
    .select_beats       (select_beats),
    .select_step        (select_step),
    .evaluate_row_valid     (evaluate_row_valid),
    .evaluate_row           (evaluate_row),
    .evaluate_row_last      (evaluate_row_last),
    .code_load          (code_load),
    .header_first       (header_first),
    .header_second      (header_second),
    .early_row          (early_row),
    .early_row_raw      (early_row_raw),
    .code_row_valid     (code_row_valid),
    .code_line          (code_line),
    .code_row_raw       (code_row_raw),
    .code_row_last      (code_row_last),
    .beats_popped       (beats_popped),
    .record_done        (record_done),
    .record_addr        (record_addr),
    .record_tags        (record_tags),
    .record_mask        (record_mask)
  );

  // ==========================================================================
  // Pass 1 and selection
  // ==========================================================================

  logic [64*CANDIDATES*2-1:0]  class_matrix;
  logic [CANDIDATES*32-1:0]    candidates;

  lane_evaluate #(
    .CANDIDATES (CANDIDATES),
    .EXTRA      (EXTRA)
  ) u_evaluate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .evaluate_row_valid  (evaluate_row_valid),
    .evaluate_row        (evaluate_row),
    .evaluate_row_last   (evaluate_row_last),
    .read_data       (read_data),
    .matrix_complete (matrix_complete),
    .class_matrix    (class_matrix),
    .candidates      (candidates)
  );

  lane_select #(
    .CANDIDATES (CANDIDATES)
  ) u_select (
    .clk          (clk),
    .reset        (reset),
    .start        (select_start),
    .class_matrix (class_matrix),
    .candidates   (candidates),
    .done         (select_done),
    .step         (select_step),
    .record_raw   (select_raw),
    .record_beats (select_beats),
    .codes        (select_codes),
    .bases        (select_bases)
  );

  // ==========================================================================
  // Pass 2 and packing
  // ==========================================================================

  logic                        delta_valid;
  logic                        delta_raw;
  logic                        delta_last;
  logic [1:0]                  delta_line;
  logic [255:0]                delta_words;
  logic [15:0]                 delta_classes;
  logic [39:0]                 delta_shifts;
  logic [5:0]                  delta_length;

  lane_code u_code (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .code_load       (code_load),
    .select_codes    (select_codes),
    .select_bases    (select_bases),
    .header_first    (header_first),
    .header_second   (header_second),
    .early_row       (early_row),
    .early_row_raw   (early_row_raw),
    .code_row_valid  (code_row_valid),
    .code_line       (code_line),
    .code_row_raw    (code_row_raw),
    .code_row_last   (code_row_last),
    .read_data       (read_data),
    .delta_valid     (delta_valid),
    .delta_raw       (delta_raw),
    .delta_last      (delta_last),
    .delta_line      (delta_line),
    .delta_words     (delta_words),
    .delta_classes   (delta_classes),
    .delta_shifts    (delta_shifts),
    .delta_length    (delta_length)
  );

  logic                        egress_full;
  logic                        push;
  logic [511:0]                push_data;
  logic [6:0]                  push_bytes;
  logic [1:0]                  push_beat;
  logic                        push_last;
  logic                        push_raw;

  lane_pack u_pack (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .delta_valid   (delta_valid),
    .delta_raw     (delta_raw),
    .delta_last    (delta_last),
    .delta_line    (delta_line),
    .delta_words   (delta_words),
    .delta_classes (delta_classes),
    .delta_shifts  (delta_shifts),
    .delta_length  (delta_length),
    .egress_full   (egress_full),
    .push          (push),
    .push_data     (push_data),
    .push_bytes    (push_bytes),
    .push_beat     (push_beat),
    .push_last     (push_last),
    .push_raw      (push_raw),
    .record_done   (record_done)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  lane_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .reset_request (reset_request),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .push_bytes    (push_bytes),
    .push_beat     (push_beat),
    .push_last     (push_last),
    .push_raw      (push_raw),
    .push_mask     (record_mask),
    .push_addr     (record_addr),
    .push_tags     (record_tags),
    .full          (egress_full),
    .beats_popped  (beats_popped),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_beat      (out_beat),
    .out_last      (out_last),
    .out_raw       (out_raw),
    .out_mask      (out_mask),
    .out_addr      (out_addr),
    .out_tags      (out_tags)
  );

endmodule
