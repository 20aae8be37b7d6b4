// ============================================================================
// cmp_lane.sv  Compress lane partition top
// ============================================================================

module cmp_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         cfg_force_raw,
  input  logic [9:0]   cfg_close_idle,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [33:0]  in_addr,
  input  logic [7:0]   in_tag,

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

  // ==========================================================================
  // Reset and configuration registers
  // ==========================================================================

  logic       reset_ingress;
  logic       reset_slots;
  logic       reset_compress;
  logic       force_raw;
  logic [9:0] close_idle;

  // One reset flop per unit to split the fan-out. The keep attribute stops
  // synthesis from merging the copies back into one flop.
  (* keep *) always_ff @(posedge clk) reset_ingress  <= ~rst_n;
  (* keep *) always_ff @(posedge clk) reset_slots    <= ~rst_n;
  (* keep *) always_ff @(posedge clk) reset_compress <= ~rst_n;

  always_ff @(posedge clk) begin
    force_raw  <= cfg_force_raw;
    close_idle <= cfg_close_idle;
  end

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Ingress and slots
  // ==========================================================================

  logic         line_valid;
  logic [33:0]  line_addr;
  logic [7:0]   line_tag;
  logic [3:0]   line_slot;
  logic         slot_room;
  logic [15:0]  slot_busy;

  logic         write_enable;
  logic [6:0]   write_row;
  logic [255:0] write_data;

  logic         sb_pending;
  logic [3:0]   sb_slot;
  logic [31:0]  sb_addr;
  logic [31:0]  sb_tags;
  logic [3:0]   sb_mask;
  logic         sb_pop;
  logic         slot_release;
  logic [3:0]   slot_release_index;

  lane_ingress u_ingress (
    .clk           (clk),
    .reset         (reset_ingress),
    .reset_request (~rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_addr       (in_addr),
    .in_tag        (in_tag),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .line_tag      (line_tag),
    .line_slot     (line_slot),
    .slot_room     (slot_room),
    .slot_busy     (slot_busy),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  lane_slots u_slots (
    .clk                (clk),
    .reset              (reset_slots),
    .scan_en            (scan_en),
    .cfg_close_idle     (close_idle),
    .line_valid         (line_valid),
    .line_addr          (line_addr),
    .line_tag           (line_tag),
    .line_slot          (line_slot),
    .port_ready         (in_ready),
    .slot_room          (slot_room),
    .slot_busy          (slot_busy),
    .sb_pending         (sb_pending),
    .sb_slot            (sb_slot),
    .sb_addr            (sb_addr),
    .sb_tags            (sb_tags),
    .sb_mask            (sb_mask),
    .sb_pop             (sb_pop),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index)
  );

  // ==========================================================================
  // SRAM bank and engine
  // ==========================================================================

  logic         read_enable;
  logic [6:0]   read_row;
  logic [255:0] read_data;

  lane_sram_bank u_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  lane_compress u_compress (
    .clk                (clk),
    .reset              (reset_compress),
    .reset_request      (~rst_n),
    .scan_en            (scan_en),
    .cfg_force_raw      (force_raw),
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
    .read_data          (read_data),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_bytes          (out_bytes),
    .out_beat           (out_beat),
    .out_last           (out_last),
    .out_raw            (out_raw),
    .out_mask           (out_mask),
    .out_addr           (out_addr),
    .out_tags           (out_tags)
  );

endmodule
