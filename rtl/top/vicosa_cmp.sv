// ============================================================================
// vicosa_cmp.sv  Vicosa-CMP top level
// ============================================================================

module vicosa_cmp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  // Write lines
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic [39:0]  wr_addr,
  input  logic [7:0]   wr_tag,

  // Compressed write beats
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [511:0] cw_data,
  output logic [6:0]   cw_bytes,
  output logic [1:0]   cw_beat,
  output logic         cw_last,
  output logic         cw_raw,
  output logic [3:0]   cw_mask,
  output logic [31:0]  cw_addr,
  output logic [31:0]  cw_tags,

  // Compressed read beats
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [703:0] rb_data,
  input  logic [7:0]   rb_tag,

  // Decoded lines
  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [511:0] dl_data,
  output logic [7:0]   dl_tag,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  localparam int DECODER = 4;

  // Credit round trip of a lane input stage, from a send decided in cycle t:
  //   t    send registered for the next head line, credit taken
  //   t+1  line at the ingress head, pushed into the stage at the end
  //   t+2  line at the stage head, taken by the lane at the end
  //   t+3  credit_return registered, counter updated at the end
  //   t+4  credit used again
  // Four cycles, so four entries let a lane take a line every cycle.
  localparam int IN_DEPTH  = 4;

  // Output stage depth. A beat pushed at the end of cycle t is announced in
  // t+1, granted in t+1 at the earliest and popped at the end of t+2, and
  // the stage level frees its entry for the out_ready of t+4. Because
  // out_ready also holds room for the next beat, a lane alone sends three
  // beats in four cycles, above its own limit of a beat every two cycles.
  // Two lanes offering at once keep cw at a beat a cycle.
  localparam int OUT_DEPTH = 3;

  // Slice groups of 64 bits in the ingress, cw, rb and dl buffers
  localparam int LINE_GROUPS    = (512 + 34 + 8 + 63) / 64;
  localparam int BEAT_GROUPS    = (591 + 63) / 64;
  localparam int READ_GROUPS    = (704 + 8 + 63) / 64;
  localparam int DECODED_GROUPS = (512 + 8 + 63) / 64;
  localparam int GROUPS         = LINE_GROUPS + BEAT_GROUPS + READ_GROUPS + DECODED_GROUPS;

  // Resets
  logic                      core_port_reset;
  logic                      core_reset;
  logic [3:0]                stage_reset;
  logic [GROUPS-1:0]         group_reset;
  logic [LINE_GROUPS-1:0]    ingress_reset;
  logic [BEAT_GROUPS-1:0]    cw_reset;
  logic [READ_GROUPS-1:0]    rb_reset;
  logic [DECODED_GROUPS-1:0] dl_reset;
  logic [4:0]                partition_rst_n;
  logic                      lanes_reset;
  logic                      core_reset_apb;
  logic                      apb_port_reset;
  logic                      apb_reset;
  logic                      apb_reset_core;

  // Control crossings
  logic             ctrl_request;
  logic [10:0]      ctrl_data;
  logic             ctrl_acknowledge;
  logic             ctrl_received;
  logic             cfg_force_raw;
  logic [9:0]       cfg_close_idle;
  logic             snap_request;
  logic             snap_acknowledge;
  logic [5:0][31:0] snapshot;
  logic [5:0]       count_event;

  // Ingress head to the lane input stages
  logic [3:0]       line_send;
  logic [511:0]     line_data;
  logic [33:0]      line_addr;
  logic [7:0]       line_tag;
  logic [3:0]       credit_return;

  // Lane inputs
  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_force_raw;
  logic [3:0][9:0]   lane_close_idle;
  logic [3:0]        lane_in_valid;
  logic [3:0]        lane_in_ready;
  logic [3:0][511:0] lane_in_data;
  logic [3:0][33:0]  lane_in_addr;
  logic [3:0][7:0]   lane_in_tag;

  // Lane outputs
  logic [3:0]        lane_out_valid;
  logic [3:0]        lane_out_ready;
  logic [3:0][511:0] lane_out_data;
  logic [3:0][6:0]   lane_out_bytes;
  logic [3:0][1:0]   lane_out_beat;
  logic [3:0]        lane_out_last;
  logic [3:0]        lane_out_raw;
  logic [3:0][3:0]   lane_out_mask;
  logic [3:0][31:0]  lane_out_addr;
  logic [3:0][31:0]  lane_out_tags;

  // Lane output stages
  logic [3:0]        stage_pushed;
  logic [3:0]        stage_pop;
  logic [3:0][590:0] stage_beat;

  // Decoder
  logic             decoder_in_valid;
  logic             decoder_in_ready;
  logic [703:0]     decoder_in_data;
  logic [7:0]       decoder_in_tag;
  logic             decoder_out_valid;
  logic             decoder_out_ready;
  logic [511:0]     decoder_out_data;
  logic [7:0]       decoder_out_tag;

  // Scan chains, west to east
  logic [7:0]       scan_lane0;
  logic [7:0]       scan_lane1;
  logic [7:0]       scan_decoder;
  logic [7:0]       scan_lane2;
  logic [7:0]       scan_lane3;

  // ==================================================================
  // Resets
  // ==================================================================
  top_reset #(
    .PARTITIONS (5),
    .LANES      (4),
    .GROUPS     (GROUPS)
  ) u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .stage_reset     (stage_reset),
    .group_reset     (group_reset),
    .partition_rst_n (partition_rst_n),
    .lanes_reset     (lanes_reset),
    .core_reset_apb  (core_reset_apb),
    .apb_port_reset  (apb_port_reset),
    .apb_reset       (apb_reset),
    .apb_reset_core  (apb_reset_core)
  );

  assign {dl_reset, rb_reset, cw_reset, ingress_reset} = group_reset;

  // ==================================================================
  // APB registers and core-side receivers
  // ==================================================================
  top_regs u_regs (
    .pclk             (pclk),
    .port_reset       (apb_port_reset),
    .reset            (apb_reset),
    .core_reset_apb   (core_reset_apb),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .ctrl_request     (ctrl_request),
    .ctrl_data        (ctrl_data),
    .ctrl_acknowledge (ctrl_acknowledge),
    .snap_request     (snap_request),
    .snap_acknowledge (snap_acknowledge),
    .snapshot         (snapshot)
  );

  top_config u_config (
    .clk              (clk),
    .reset            (core_reset),
    .apb_reset_core   (apb_reset_core),
    .ctrl_request     (ctrl_request),
    .ctrl_data        (ctrl_data),
    .ctrl_acknowledge (ctrl_acknowledge),
    .cfg_force_raw    (cfg_force_raw),
    .cfg_close_idle   (cfg_close_idle),
    .ctrl_received    (ctrl_received)
  );

  top_counters u_counters (
    .clk              (clk),
    .reset            (core_reset),
    .count_event      (count_event),
    .snap_request     (snap_request),
    .snap_acknowledge (snap_acknowledge),
    .snapshot         (snapshot)
  );

  // ==================================================================
  // Write path
  // ==================================================================
  top_ingress #(
    .IN_DEPTH (IN_DEPTH)
  ) u_ingress (
    .clk           (clk),
    .scan_en       (scan_en),
    .port_reset    (core_port_reset),
    .reset         (core_reset),
    .group_reset   (ingress_reset),
    .lanes_reset   (lanes_reset),
    .write_enable  (ctrl_received),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_addr       (wr_addr),
    .wr_tag        (wr_tag),
    .line_send     (line_send),
    .line_data     (line_data),
    .line_addr     (line_addr),
    .line_tag      (line_tag),
    .credit_return (credit_return)
  );

  top_lane_in #(
    .DEPTH (IN_DEPTH)
  ) u_lane_in0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (stage_reset[0]),
    .partition_rst_n (partition_rst_n[0]),
    .cfg_force_raw   (cfg_force_raw),
    .cfg_close_idle  (cfg_close_idle),
    .line_push       (line_send[0]),
    .line_data       (line_data),
    .line_addr       (line_addr),
    .line_tag        (line_tag),
    .credit_return   (credit_return[0]),
    .lane_rst_n      (lane_rst_n[0]),
    .lane_force_raw  (lane_force_raw[0]),
    .lane_close_idle (lane_close_idle[0]),
    .lane_valid      (lane_in_valid[0]),
    .lane_ready      (lane_in_ready[0]),
    .lane_data       (lane_in_data[0]),
    .lane_addr       (lane_in_addr[0]),
    .lane_tag        (lane_in_tag[0])
  );

  top_lane_in #(
    .DEPTH (IN_DEPTH)
  ) u_lane_in1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (stage_reset[1]),
    .partition_rst_n (partition_rst_n[1]),
    .cfg_force_raw   (cfg_force_raw),
    .cfg_close_idle  (cfg_close_idle),
    .line_push       (line_send[1]),
    .line_data       (line_data),
    .line_addr       (line_addr),
    .line_tag        (line_tag),
    .credit_return   (credit_return[1]),
    .lane_rst_n      (lane_rst_n[1]),
    .lane_force_raw  (lane_force_raw[1]),
    .lane_close_idle (lane_close_idle[1]),
    .lane_valid      (lane_in_valid[1]),
    .lane_ready      (lane_in_ready[1]),
    .lane_data       (lane_in_data[1]),
    .lane_addr       (lane_in_addr[1]),
    .lane_tag        (lane_in_tag[1])
  );

  top_lane_in #(
    .DEPTH (IN_DEPTH)
  ) u_lane_in2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (stage_reset[2]),
    .partition_rst_n (partition_rst_n[2]),
    .cfg_force_raw   (cfg_force_raw),
    .cfg_close_idle  (cfg_close_idle),
    .line_push       (line_send[2]),
    .line_data       (line_data),
    .line_addr       (line_addr),
    .line_tag        (line_tag),
    .credit_return   (credit_return[2]),
    .lane_rst_n      (lane_rst_n[2]),
    .lane_force_raw  (lane_force_raw[2]),
    .lane_close_idle (lane_close_idle[2]),
    .lane_valid      (lane_in_valid[2]),
    .lane_ready      (lane_in_ready[2]),
    .lane_data       (lane_in_data[2]),
    .lane_addr       (lane_in_addr[2]),
    .lane_tag        (lane_in_tag[2])
  );

  top_lane_in #(
    .DEPTH (IN_DEPTH)
  ) u_lane_in3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (stage_reset[3]),
    .partition_rst_n (partition_rst_n[3]),
    .cfg_force_raw   (cfg_force_raw),
    .cfg_close_idle  (cfg_close_idle),
    .line_push       (line_send[3]),
    .line_data       (line_data),
    .line_addr       (line_addr),
    .line_tag        (line_tag),
    .credit_return   (credit_return[3]),
    .lane_rst_n      (lane_rst_n[3]),
    .lane_force_raw  (lane_force_raw[3]),
    .lane_close_idle (lane_close_idle[3]),
    .lane_valid      (lane_in_valid[3]),
    .lane_ready      (lane_in_ready[3]),
    .lane_data       (lane_in_data[3]),
    .lane_addr       (lane_in_addr[3]),
    .lane_tag        (lane_in_tag[3])
  );

  cmp_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_lane0),
    .cfg_force_raw  (lane_force_raw[0]),
    .cfg_close_idle (lane_close_idle[0]),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_data        (lane_in_data[0]),
    .in_addr        (lane_in_addr[0]),
    .in_tag         (lane_in_tag[0]),
    .out_valid      (lane_out_valid[0]),
    .out_ready      (lane_out_ready[0]),
    .out_data       (lane_out_data[0]),
    .out_bytes      (lane_out_bytes[0]),
    .out_beat       (lane_out_beat[0]),
    .out_last       (lane_out_last[0]),
    .out_raw        (lane_out_raw[0]),
    .out_mask       (lane_out_mask[0]),
    .out_addr       (lane_out_addr[0]),
    .out_tags       (lane_out_tags[0])
  );

  cmp_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_lane0),
    .scan_out       (scan_lane1),
    .cfg_force_raw  (lane_force_raw[1]),
    .cfg_close_idle (lane_close_idle[1]),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_data        (lane_in_data[1]),
    .in_addr        (lane_in_addr[1]),
    .in_tag         (lane_in_tag[1]),
    .out_valid      (lane_out_valid[1]),
    .out_ready      (lane_out_ready[1]),
    .out_data       (lane_out_data[1]),
    .out_bytes      (lane_out_bytes[1]),
    .out_beat       (lane_out_beat[1]),
    .out_last       (lane_out_last[1]),
    .out_raw        (lane_out_raw[1]),
    .out_mask       (lane_out_mask[1]),
    .out_addr       (lane_out_addr[1]),
    .out_tags       (lane_out_tags[1])
  );

  cmp_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_decoder),
    .scan_out       (scan_lane2),
    .cfg_force_raw  (lane_force_raw[2]),
    .cfg_close_idle (lane_close_idle[2]),
    .in_valid       (lane_in_valid[2]),
    .in_ready       (lane_in_ready[2]),
    .in_data        (lane_in_data[2]),
    .in_addr        (lane_in_addr[2]),
    .in_tag         (lane_in_tag[2]),
    .out_valid      (lane_out_valid[2]),
    .out_ready      (lane_out_ready[2]),
    .out_data       (lane_out_data[2]),
    .out_bytes      (lane_out_bytes[2]),
    .out_beat       (lane_out_beat[2]),
    .out_last       (lane_out_last[2]),
    .out_raw        (lane_out_raw[2]),
    .out_mask       (lane_out_mask[2]),
    .out_addr       (lane_out_addr[2]),
    .out_tags       (lane_out_tags[2])
  );

  cmp_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_lane2),
    .scan_out       (scan_lane3),
    .cfg_force_raw  (lane_force_raw[3]),
    .cfg_close_idle (lane_close_idle[3]),
    .in_valid       (lane_in_valid[3]),
    .in_ready       (lane_in_ready[3]),
    .in_data        (lane_in_data[3]),
    .in_addr        (lane_in_addr[3]),
    .in_tag         (lane_in_tag[3]),
    .out_valid      (lane_out_valid[3]),
    .out_ready      (lane_out_ready[3]),
    .out_data       (lane_out_data[3]),
    .out_bytes      (lane_out_bytes[3]),
    .out_beat       (lane_out_beat[3]),
    .out_last       (lane_out_last[3]),
    .out_raw        (lane_out_raw[3]),
    .out_mask       (lane_out_mask[3]),
    .out_addr       (lane_out_addr[3]),
    .out_tags       (lane_out_tags[3])
  );

  top_lane_out #(
    .DEPTH (OUT_DEPTH)
  ) u_lane_out0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (stage_reset[0]),
    .lane_valid (lane_out_valid[0]),
    .lane_ready (lane_out_ready[0]),
    .lane_data  (lane_out_data[0]),
    .lane_bytes (lane_out_bytes[0]),
    .lane_beat  (lane_out_beat[0]),
    .lane_last  (lane_out_last[0]),
    .lane_raw   (lane_out_raw[0]),
    .lane_mask  (lane_out_mask[0]),
    .lane_addr  (lane_out_addr[0]),
    .lane_tags  (lane_out_tags[0]),
    .pushed     (stage_pushed[0]),
    .pop        (stage_pop[0]),
    .head_beat  (stage_beat[0])
  );

  top_lane_out #(
    .DEPTH (OUT_DEPTH)
  ) u_lane_out1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (stage_reset[1]),
    .lane_valid (lane_out_valid[1]),
    .lane_ready (lane_out_ready[1]),
    .lane_data  (lane_out_data[1]),
    .lane_bytes (lane_out_bytes[1]),
    .lane_beat  (lane_out_beat[1]),
    .lane_last  (lane_out_last[1]),
    .lane_raw   (lane_out_raw[1]),
    .lane_mask  (lane_out_mask[1]),
    .lane_addr  (lane_out_addr[1]),
    .lane_tags  (lane_out_tags[1]),
    .pushed     (stage_pushed[1]),
    .pop        (stage_pop[1]),
    .head_beat  (stage_beat[1])
  );

  top_lane_out #(
    .DEPTH (OUT_DEPTH)
  ) u_lane_out2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (stage_reset[2]),
    .lane_valid (lane_out_valid[2]),
    .lane_ready (lane_out_ready[2]),
    .lane_data  (lane_out_data[2]),
    .lane_bytes (lane_out_bytes[2]),
    .lane_beat  (lane_out_beat[2]),
    .lane_last  (lane_out_last[2]),
    .lane_raw   (lane_out_raw[2]),
    .lane_mask  (lane_out_mask[2]),
    .lane_addr  (lane_out_addr[2]),
    .lane_tags  (lane_out_tags[2]),
    .pushed     (stage_pushed[2]),
    .pop        (stage_pop[2]),
    .head_beat  (stage_beat[2])
  );

  top_lane_out #(
    .DEPTH (OUT_DEPTH)
  ) u_lane_out3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (stage_reset[3]),
    .lane_valid (lane_out_valid[3]),
    .lane_ready (lane_out_ready[3]),
    .lane_data  (lane_out_data[3]),
    .lane_bytes (lane_out_bytes[3]),
    .lane_beat  (lane_out_beat[3]),
    .lane_last  (lane_out_last[3]),
    .lane_raw   (lane_out_raw[3]),
    .lane_mask  (lane_out_mask[3]),
    .lane_addr  (lane_out_addr[3]),
    .lane_tags  (lane_out_tags[3]),
    .pushed     (stage_pushed[3]),
    .pop        (stage_pop[3]),
    .head_beat  (stage_beat[3])
  );

  top_merge #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_merge (
    .clk          (clk),
    .scan_en      (scan_en),
    .port_reset   (core_port_reset),
    .reset        (core_reset),
    .group_reset  (cw_reset),
    .stage_pushed (stage_pushed),
    .stage_pop    (stage_pop),
    .stage_beat   (stage_beat),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_data      (cw_data),
    .cw_bytes     (cw_bytes),
    .cw_beat      (cw_beat),
    .cw_last      (cw_last),
    .cw_raw       (cw_raw),
    .cw_mask      (cw_mask),
    .cw_addr      (cw_addr),
    .cw_tags      (cw_tags),
    .count_event  (count_event)
  );

  // ==================================================================
  // Read path
  // ==================================================================
  top_read u_read (
    .clk               (clk),
    .scan_en           (scan_en),
    .port_reset        (core_port_reset),
    .reset             (core_reset),
    .input_reset       (rb_reset),
    .output_reset      (dl_reset),
    .rb_valid          (rb_valid),
    .rb_ready          (rb_ready),
    .rb_data           (rb_data),
    .rb_tag            (rb_tag),
    .decoder_in_valid  (decoder_in_valid),
    .decoder_in_ready  (decoder_in_ready),
    .decoder_in_data   (decoder_in_data),
    .decoder_in_tag    (decoder_in_tag),
    .decoder_out_valid (decoder_out_valid),
    .decoder_out_ready (decoder_out_ready),
    .decoder_out_data  (decoder_out_data),
    .decoder_out_tag   (decoder_out_tag),
    .dl_valid          (dl_valid),
    .dl_ready          (dl_ready),
    .dl_data           (dl_data),
    .dl_tag            (dl_tag)
  );

  cmp_decoder u_decoder (
    .clk       (clk),
    .rst_n     (partition_rst_n[DECODER]),
    .scan_en   (scan_en),
    .scan_in   (scan_lane1),
    .scan_out  (scan_decoder),
    .in_valid  (decoder_in_valid),
    .in_ready  (decoder_in_ready),
    .in_data   (decoder_in_data),
    .in_tag    (decoder_in_tag),
    .out_valid (decoder_out_valid),
    .out_ready (decoder_out_ready),
    .out_data  (decoder_out_data),
    .out_tag   (decoder_out_tag)
  );

  // The APB chain is stitched in by the flow
  assign scan_out = {1'b0, scan_lane3};

endmodule
