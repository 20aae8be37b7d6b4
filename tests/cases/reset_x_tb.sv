// ============================================================================
// reset_x_tb.sv  Handshake outputs after reset from an all-X start
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int LEVEL = 0
);

  localparam int LANE    = 0;
  localparam int DECODER = 1;
  localparam int TOP     = 2;

  // ==========================================================================
  // Clocks and reset length
  // ==========================================================================

  // Partitions count clk cycles, the top counts pclk cycles for both pins
  int   reset_cycles = (LEVEL == TOP) ? 8 : 4;
  int   idle_cycles  = (LEVEL == TOP) ? 16 : 20;
  int   misses       = 0;
  logic clk          = 1'b0;
  logic pclk         = 1'b0;

  always #0.444 clk  = ~clk;
  always #5.0   pclk = ~pclk;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         in_ready;
  logic         out_valid;
  logic         wr_ready;
  logic         cw_valid;
  logic         rb_ready;
  logic         dl_valid;
  logic         pready;
  logic         pslverr;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  if (LEVEL == LANE) begin : g_lane
    cmp_lane u_dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .scan_in        (scan_in[7:0]),
      .scan_out       (scan_out[7:0]),
      .cfg_force_raw  (1'b0),
      .cfg_close_idle (10'd64),
      .in_valid       (1'b0),
      .in_ready       (in_ready),
      .in_data        ('0),
      .in_addr        ('0),
      .in_tag         ('0),
      .out_valid      (out_valid),
      .out_ready      (1'b1),
      .out_data       (),
      .out_bytes      (),
      .out_beat       (),
      .out_last       (),
      .out_raw        (),
      .out_mask       (),
      .out_addr       (),
      .out_tags       ()
    );
    assign scan_out[8] = 1'b0;
  end else if (LEVEL == DECODER) begin : g_decoder
    cmp_decoder u_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_in   (scan_in[7:0]),
      .scan_out  (scan_out[7:0]),
      .in_valid  (1'b0),
      .in_ready  (in_ready),
      .in_data   ('0),
      .in_tag    ('0),
      .out_valid (out_valid),
      .out_ready (1'b1),
      .out_data  (),
      .out_tag   ()
    );
    assign scan_out[8] = 1'b0;
  end else begin : g_top
    vicosa_cmp u_dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .pclk     (pclk),
      .presetn  (presetn),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out),
      .wr_valid (1'b0),
      .wr_ready (wr_ready),
      .wr_data  ('0),
      .wr_addr  ('0),
      .wr_tag   ('0),
      .cw_valid (cw_valid),
      .cw_ready (1'b1),
      .cw_data  (),
      .cw_bytes (),
      .cw_beat  (),
      .cw_last  (),
      .cw_raw   (),
      .cw_mask  (),
      .cw_addr  (),
      .cw_tags  (),
      .rb_valid (1'b0),
      .rb_ready (rb_ready),
      .rb_data  ('0),
      .rb_tag   ('0),
      .dl_valid (dl_valid),
      .dl_ready (1'b1),
      .dl_data  (),
      .dl_tag   (),
      .paddr    ('0),
      .psel     (1'b0),
      .penable  (1'b0),
      .pwrite   (1'b0),
      .pwdata   ('0),
      .prdata   (),
      .pready   (pready),
      .pslverr  (pslverr)
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input string name, input logic [8:0] value, input int width,
                       input string phase);
    string text;
    logic  known;
    text  = "";
    known = 1'b1;
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
      if ($isunknown(value[i])) begin
        known = 1'b0;
      end
    end
    if (!known) begin
      misses++;
    end
    $display("%-11s %-9s %-5s %-4s %s", LEVEL == LANE ? "cmp_lane" : LEVEL == DECODER ?
             "cmp_decoder" : "vicosa_cmp", name, phase, known ? "ok" : "FAIL", text);
  endtask

  task automatic check_all(input string phase);
    if (LEVEL == TOP) begin
      check("wr_ready", {8'd0, wr_ready}, 1, phase);
      check("cw_valid", {8'd0, cw_valid}, 1, phase);
      check("rb_ready", {8'd0, rb_ready}, 1, phase);
      check("dl_valid", {8'd0, dl_valid}, 1, phase);
      check("pready",   {8'd0, pready},   1, phase);
      check("pslverr",  {8'd0, pslverr},  1, phase);
      check("scan_out", scan_out,         9, phase);
    end else begin
      check("in_ready",  {8'd0, in_ready},  1, phase);
      check("out_valid", {8'd0, out_valid}, 1, phase);
      check("scan_out",  scan_out,          8, phase);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Pins change on the falling edge of their own clock, away from the capture edge
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (LEVEL == TOP) begin
      repeat (reset_cycles) @(posedge pclk);
      @(negedge pclk);
      check_all("reset");
      rst_n   = 1'b1;
      presetn = 1'b1;
      repeat (idle_cycles) @(negedge pclk);
    end else begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
      check_all("reset");
      rst_n = 1'b1;
      repeat (idle_cycles) @(negedge clk);
    end
    check_all("idle");
    if (misses == 0) begin
      $display("reset_x: passed");
    end else begin
      $display("reset_x: %0d misses", misses);
    end
    $finish;
  end

endmodule
