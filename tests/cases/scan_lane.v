// ============================================================================
// scan_lane.v  Small lane netlist with gated scan chains
// ============================================================================

// Eight chains of two stages each. The second stage is clocked through a
// clock gate whose enable is tied low, so it shifts only while scan_en
// holds the gate open.

module cmp_lane (clk, rst_n, scan_en, scan_in, scan_out, cfg_force_raw, cfg_close_idle,
  in_valid, in_ready, in_data, in_addr, in_tag, out_valid, out_ready, out_data, out_bytes,
  out_beat, out_last, out_raw, out_mask, out_addr, out_tags);
  input        clk, rst_n, scan_en, cfg_force_raw, in_valid, out_ready;
  input  [7:0] scan_in;
  output [7:0] scan_out;
  input        cfg_close_idle, in_data, in_addr, in_tag;
  output       in_ready, out_valid, out_data, out_bytes, out_beat, out_last, out_raw,
               out_mask, out_addr, out_tags;
  wire         se, low, gated_clk;
  wire   [7:0] middle;

  BUFx2_ASAP7_75t_L  u_se_buf (.A(scan_en), .Y(se));
  TIELOx1_ASAP7_75t_L u_low   (.L(low));
  ICGx1_ASAP7_75t_L  u_gate   (.CLK(clk), .ENA(low), .SE(se), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L u_first0  (.CLK(clk), .D(low), .SI(scan_in[0]), .SE(se), .QN(middle[0]));
  SDFHx1_ASAP7_75t_L u_second0 (.CLK(gated_clk), .D(low), .SI(middle[0]), .SE(se), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_first1  (.CLK(clk), .D(low), .SI(scan_in[1]), .SE(se), .QN(middle[1]));
  SDFHx1_ASAP7_75t_L u_second1 (.CLK(gated_clk), .D(low), .SI(middle[1]), .SE(se), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L u_first2  (.CLK(clk), .D(low), .SI(scan_in[2]), .SE(se), .QN(middle[2]));
  SDFHx1_ASAP7_75t_L u_second2 (.CLK(gated_clk), .D(low), .SI(middle[2]), .SE(se), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L u_first3  (.CLK(clk), .D(low), .SI(scan_in[3]), .SE(se), .QN(middle[3]));
  SDFHx1_ASAP7_75t_L u_second3 (.CLK(gated_clk), .D(low), .SI(middle[3]), .SE(se), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L u_first4  (.CLK(clk), .D(low), .SI(scan_in[4]), .SE(se), .QN(middle[4]));
  SDFHx1_ASAP7_75t_L u_second4 (.CLK(gated_clk), .D(low), .SI(middle[4]), .SE(se), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L u_first5  (.CLK(clk), .D(low), .SI(scan_in[5]), .SE(se), .QN(middle[5]));
  SDFHx1_ASAP7_75t_L u_second5 (.CLK(gated_clk), .D(low), .SI(middle[5]), .SE(se), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L u_first6  (.CLK(clk), .D(low), .SI(scan_in[6]), .SE(se), .QN(middle[6]));
  SDFHx1_ASAP7_75t_L u_second6 (.CLK(gated_clk), .D(low), .SI(middle[6]), .SE(se), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L u_first7  (.CLK(clk), .D(low), .SI(scan_in[7]), .SE(se), .QN(middle[7]));
  SDFHx1_ASAP7_75t_L u_second7 (.CLK(gated_clk), .D(low), .SI(middle[7]), .SE(se), .QN(scan_out[7]));
endmodule
