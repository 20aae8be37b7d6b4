// ============================================================================
// code_load_check.sv  Rows in the code stage at a code buffer load
// ============================================================================

module code_load_check (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 cfg_force_raw,
  input  logic                 sb_pending,
  input  logic [3:0]           sb_slot,
  input  logic [3:0]           sb_mask,
  input  logic                 matrix_complete,
  input  logic                 select_raw,
  input  logic [2:0]           select_beats,
  input  logic [2:0]           beats_popped,
  input  logic                 record_done,
  input  logic [64*8*2-1:0]    class_matrix,
  input  logic [8*32-1:0]      candidates
);

  logic        sb_pop;
  logic        slot_release;
  logic [3:0]  slot_release_index;
  logic        read_enable;
  logic [6:0]  read_row;
  logic        select_start;
  logic        select_done;
  logic [3:0]  select_step;
  logic        evaluate_row_valid;
  logic [2:0]  evaluate_row;
  logic        evaluate_row_last;
  logic        code_load;
  logic        header_first;
  logic        header_second;
  logic [2:0]  early_row;
  logic        early_row_raw;
  logic        code_row_valid;
  logic [1:0]  code_line;
  logic        code_row_raw;
  logic        code_row_last;
  logic [31:0] record_addr;
  logic [31:0] record_tags;
  logic [3:0]  record_mask;
  logic        picked_raw;
  logic [2:0]  picked_beats;
  logic [255:0] picked_codes;
  logic [127:0] picked_bases;

  // The raw decision, the beat count, the matrix and the egress are free
  // inputs here, so the proof covers every value that they can take.
  lane_schedule #(
    .EXTRA (0)
  ) u_schedule (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .cfg_force_raw      (cfg_force_raw),
    .sb_pending         (sb_pending),
    .sb_slot            (sb_slot),
    .sb_addr            (32'd0),
    .sb_tags            (32'd0),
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
    .evaluate_row_valid (evaluate_row_valid),
    .evaluate_row       (evaluate_row),
    .evaluate_row_last  (evaluate_row_last),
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

  lane_select #(
    .CANDIDATES (8)
  ) u_select (
    .clk          (clk),
    .reset        (reset),
    .start        (select_start),
    .class_matrix (class_matrix),
    .candidates   (candidates),
    .done         (select_done),
    .step         (select_step),
    .record_raw   (picked_raw),
    .record_beats (picked_beats),
    .codes        (picked_codes),
    .bases        (picked_bases)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Load cycle free of coded rows and header rows
  always_ff @(posedge clk) begin
    if (started && !reset) begin
`ifdef ANY_ROW
      assert (!(code_load && code_row_valid));
`else
      assert (!(code_load && code_row_valid && !code_row_raw));
`endif
      assert (!(code_load && (header_first || header_second)));
    end
  end

endmodule
