// ============================================================================
// flat_lane.v  Small lane for the flat-timing test
// ============================================================================

// The second register sits behind a clock gate whose SE is scan_en, so a
// shift mode that holds scan_en at 1 leaves it without a clock edge.

module cmp_lane (clk, scan_en, in_data, out_data);
  input  clk, scan_en, in_data;
  output out_data;
  wire   se, gated_clk, first, middle, second;

  BUFx2_ASAP7_75t_L  u_se_buf (.A(scan_en), .Y(se));
  ICGx1_ASAP7_75t_L  u_gate   (.CLK(clk), .ENA(first), .SE(se), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_first  (.CLK(clk), .D(in_data), .SI(in_data), .SE(se), .QN(first));
  INVx1_ASAP7_75t_L  u_middle (.A(first), .Y(middle));
  SDFHx1_ASAP7_75t_L u_second (.CLK(gated_clk), .D(middle), .SI(middle), .SE(se), .QN(second));
  BUFx2_ASAP7_75t_L  u_out    (.A(second), .Y(out_data));
endmodule
