// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a placed level
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int LEVEL = 0
);

  localparam int LANE          = 0;
  localparam int DECODER       = 1;
  localparam int TOP           = 2;
  localparam int CHAINS        = (LEVEL == TOP) ? 9 : 8;
  localparam int FIXED_BITS    = 16;
  localparam int RANDOM_BITS   = 64;
  localparam int PATTERN_BITS  = FIXED_BITS + RANDOM_BITS;
  localparam int MAX_LENGTH    = 8192;

  // Fixed part first, bit 0 shifted in first
  localparam logic [FIXED_BITS-1:0] FIXED = 16'b1111_0000_1010_1100;

  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  if (LEVEL == LANE) begin : g_lane
    cmp_lane u_dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .cfg_force_raw  (1'b0),
      .cfg_close_idle (10'd0),
      .in_valid       (1'b0),
      .in_ready       (),
      .in_data        ('0),
      .in_addr        ('0),
      .in_tag         ('0),
      .out_valid      (),
      .out_ready      (1'b0),
      .out_data       (),
      .out_bytes      (),
      .out_beat       (),
      .out_last       (),
      .out_raw        (),
      .out_mask       (),
      .out_addr       (),
      .out_tags       ()
    );
  end else if (LEVEL == DECODER) begin : g_decoder
    cmp_decoder u_dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .in_valid  (1'b0),
      .in_ready  (),
      .in_data   ('0),
      .in_tag    ('0),
      .out_valid (),
      .out_ready (1'b0),
      .out_data  (),
      .out_tag   ()
    );
  end else begin : g_top
    // Both clocks shift at 10 ns, so pclk is driven by the same clock
    vicosa_cmp u_dut (
      .clk      (clk),
      .rst_n    (1'b1),
      .pclk     (clk),
      .presetn  (1'b1),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out),
      .wr_valid (1'b0),
      .wr_ready (),
      .wr_data  ('0),
      .wr_addr  ('0),
      .wr_tag   ('0),
      .cw_valid (),
      .cw_ready (1'b0),
      .cw_data  (),
      .cw_bytes (),
      .cw_beat  (),
      .cw_last  (),
      .cw_raw   (),
      .cw_mask  (),
      .cw_addr  (),
      .cw_tags  (),
      .rb_valid (1'b0),
      .rb_ready (),
      .rb_data  ('0),
      .rb_tag   ('0),
      .dl_valid (),
      .dl_ready (1'b0),
      .dl_data  (),
      .dl_tag   (),
      .paddr    ('0),
      .psel     (1'b0),
      .penable  (1'b0),
      .pwrite   (1'b0),
      .pwdata   ('0),
      .prdata   (),
      .pready   (),
      .pslverr  ()
    );
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic [PATTERN_BITS-1:0] pattern  [CHAINS];
  int                      arrival  [CHAINS];
  int                      errors   [CHAINS];
  int                      expected [CHAINS];
  integer                  seed     = 1;
  int                      stitched;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][FIXED_BITS-1:0] = FIXED;
      for (int i = FIXED_BITS; i < PATTERN_BITS; i++) begin
        pattern[chain][i] = $random(seed) & 1;
      end
      arrival[chain]  = 0;
      errors[chain]   = 0;
      stitched        = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), stitched));
      expected[chain] = stitched;
    end
  end

  // ==========================================================================
  // scan_en
  // ==========================================================================

  // The shift constraints give scan_en's own paths a bound and no hold check,
  // which holds only while scan_en stays at 1 through every shift cycle. Any
  // change during the shift is an error. +scan_en_drop=N drops it for the
  // cycle of shift edge N, a bad input for this check.
  int   edges         = 0;
  int   drop_edge     = 0;
  int   enable_errors = 0;
  int   enable_edge   = 0;
  logic shifting      = 1'b0;

  initial void'($value$plusargs("scan_en_drop=%d", drop_edge));

  always @(scan_en or posedge clk) begin
    if (shifting && scan_en !== 1'b1) begin
      if (enable_errors == 0) begin
        enable_edge = edges + 1;
      end
      enable_errors++;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every SDFH stage inverts, so a chain of odd length returns the pattern
  // inverted. The length is measured as the first edge at which scan_out
  // leaves X, since every flop starts at X.
  int    misses = 0;
  int    done;
  logic  ok;
  string length_text;
  string stitched_text;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    shifting = 1'b1;
    forever begin
      @(posedge clk);
      edges++;
      @(negedge clk);

      scan_en = edges + 1 != drop_edge;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;

        if (arrival[chain] == 0 && !$isunknown(scan_out[chain])) begin
          arrival[chain] = edges;
        end
        if (arrival[chain] != 0 && edges - arrival[chain] < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][edges - arrival[chain]] ^ arrival[chain][0])) begin
            errors[chain]++;
          end
        end
      end

      if (edges >= MAX_LENGTH + PATTERN_BITS) begin
        break;
      end
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] == 0 || edges - arrival[chain] < PATTERN_BITS - 1) begin
          done = 0;
        end
      end
      if (done != 0) begin
        break;
      end
    end

    shifting = 1'b0;

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      ok = arrival[chain] != 0 && errors[chain] == 0 &&
           (expected[chain] == 0 || expected[chain] == arrival[chain]);
      if (!ok) begin
        misses++;
      end
      length_text   = "none";
      stitched_text = "-";
      if (arrival[chain] != 0) begin
        length_text = $sformatf("%0d", arrival[chain]);
      end
      if (expected[chain] != 0) begin
        stitched_text = $sformatf("%0d", expected[chain]);
      end
      $display("chain %0d  length %-5s  stitched %-5s  parity %-4s  bits %0d  errors %-3d  %s",
               chain, length_text, stitched_text, arrival[chain][0] ? "odd" : "even",
               PATTERN_BITS, errors[chain], ok ? "ok" : "FAIL");
    end
    if (enable_errors == 0) begin
      $display("scan_en held at 1 through %0d shift edges", edges);
    end else begin
      $display("scan_en FAIL not held at 1 before shift edge %0d", enable_edge);
    end
    if (misses == 0 && enable_errors == 0) begin
      $display("scan_shift: passed");
    end else if (misses == 0) begin
      $display("scan_shift: scan_en not held at 1 during the shift");
    end else begin
      $display("scan_shift: %0d chains failed", misses);
    end
    $finish;
  end

endmodule
