// ============================================================================
// flat_top.v  Small chip top for the flat-timing test
// ============================================================================

// The ports are those that the top's SDC files name. Inputs reach their
// registers through hold buffers, as in the routed top.

module vicosa_cmp (clk, pclk, rst_n, presetn, scan_en, scan_in, scan_out,
  wr_valid, wr_data, wr_addr, wr_tag, wr_ready,
  cw_valid, cw_data, cw_bytes, cw_beat, cw_last, cw_raw, cw_mask, cw_addr, cw_tags, cw_ready,
  rb_valid, rb_data, rb_tag, rb_ready, dl_valid, dl_data, dl_tag, dl_ready,
  paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr);
  input        clk, pclk, rst_n, presetn, scan_en;
  input  [8:0] scan_in;
  output [8:0] scan_out;
  input        wr_valid, wr_data, wr_addr, wr_tag;
  output       wr_ready;
  output       cw_valid, cw_data, cw_bytes, cw_beat, cw_last, cw_raw, cw_mask, cw_addr, cw_tags;
  input        cw_ready;
  input        rb_valid, rb_data, rb_tag;
  output       rb_ready;
  output       dl_valid, dl_data, dl_tag;
  input        dl_ready;
  input        paddr, psel, penable, pwrite, pwdata;
  output       prdata, pready, pslverr;
  wire         se, write_held, scan_held, apb_held, source, lane_in, apb_q;
  wire         out0, out1, out2, out3, out4;

  BUFx2_ASAP7_75t_L   u_se_buf     (.A(scan_en), .Y(se));
  HB4xp67_ASAP7_75t_L u_write_hold (.A(wr_valid), .Y(write_held));
  HB4xp67_ASAP7_75t_L u_scan_hold  (.A(scan_in[0]), .Y(scan_held));
  HB4xp67_ASAP7_75t_L u_apb_hold   (.A(psel), .Y(apb_held));

  SDFHx1_ASAP7_75t_L  u_source     (.CLK(clk), .D(write_held), .SI(scan_held), .SE(se), .QN(source));
  BUFx2_ASAP7_75t_L   u_fanout     (.A(source), .Y(lane_in));

  cmp_lane            u_lane0      (.clk(clk), .scan_en(se), .in_data(lane_in), .out_data(out0));
  cmp_lane            u_lane1      (.clk(clk), .scan_en(se), .in_data(lane_in), .out_data(out1));
  cmp_lane            u_lane2      (.clk(clk), .scan_en(se), .in_data(lane_in), .out_data(out2));
  cmp_lane            u_lane3      (.clk(clk), .scan_en(se), .in_data(lane_in), .out_data(out3));
  cmp_decoder         u_decoder    (.clk(clk), .scan_en(se), .in_data(lane_in), .out_data(out4));

  SDFHx1_ASAP7_75t_L  u_sink0      (.CLK(clk), .D(out0), .SI(out0), .SE(se), .QN());
  SDFHx1_ASAP7_75t_L  u_sink1      (.CLK(clk), .D(out1), .SI(out1), .SE(se), .QN());
  SDFHx1_ASAP7_75t_L  u_sink2      (.CLK(clk), .D(out2), .SI(out2), .SE(se), .QN());
  SDFHx1_ASAP7_75t_L  u_sink3      (.CLK(clk), .D(out3), .SI(out3), .SE(se), .QN());
  SDFHx1_ASAP7_75t_L  u_sink4      (.CLK(clk), .D(out4), .SI(out4), .SE(se), .QN());

  SDFHx1_ASAP7_75t_L  u_apb        (.CLK(pclk), .D(apb_held), .SI(apb_held), .SE(se), .QN(apb_q));
  BUFx2_ASAP7_75t_L   u_pready     (.A(apb_q), .Y(pready));
endmodule
