// ============================================================================
// flat_decoder.v  Small decoder for the flat-timing test
// ============================================================================

module cmp_decoder (clk, scan_en, in_data, out_data);
  input  clk, scan_en, in_data;
  output out_data;
  wire   se, first, middle, second;

  BUFx2_ASAP7_75t_L  u_se_buf (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_L u_first  (.CLK(clk), .D(in_data), .SI(in_data), .SE(se), .QN(first));
  INVx1_ASAP7_75t_L  u_middle (.A(first), .Y(middle));
  SDFHx1_ASAP7_75t_L u_second (.CLK(clk), .D(middle), .SI(middle), .SE(se), .QN(second));
  BUFx2_ASAP7_75t_L  u_out    (.A(second), .Y(out_data));
endmodule
