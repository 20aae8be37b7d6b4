// ============================================================================
// vicosa_cmp_tb.sv  Self-checking top-level testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Stimulus generators
// ----------------------------------------------------------------------------

// The generators are kept in a package and carry no_inline_task to keep the C++ of the run
// process small. Inside the module the pragma makes them class members, which the sign-off
// build cannot compile once it moves the long run process into a file of its own.
package vicosa_cmp_tb_pkg;

  import cmp_model_pkg::*;

  // Data kinds of a generated SB
  localparam int KIND_EQUAL  = 0;
  localparam int KIND_BYTE   = 1;
  localparam int KIND_HALF   = 2;
  localparam int KIND_WIDE   = 3;
  localparam int KIND_RANDOM = 4;
  localparam int KIND_MIXED  = 5;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_TOGGLE = 3;

  typedef struct packed {
    logic [511:0] data;
    logic [39:0]  addr;
    logic [7:0]   tag;
    logic [15:0]  gap;
  } write_item_t;

  typedef struct packed {
    logic [703:0] data;
    logic [511:0] expected;
    logic [7:0]   tag;
    logic [15:0]  gap;
  } read_item_t;

  function automatic logic [31:0] small_delta(input int limit);
    /*verilator no_inline_task*/
    int value;
    value = $urandom_range(0, 2 * limit - 1) - limit;
    return 32'(value);
  endfunction

  function automatic logic [2047:0] make_sb(input int kind);
    /*verilator no_inline_task*/
    logic [2047:0] words;
    logic [31:0]   base;
    logic [31:0]   centres [4];
    base = $urandom;
    for (int j = 0; j < 4; j++) begin
      centres[j] = $urandom;
    end
    for (int i = 0; i < 64; i++) begin
      case (kind)
        KIND_EQUAL:  words[32*i +: 32] = base;
        KIND_BYTE:   words[32*i +: 32] = base + small_delta(64);
        KIND_HALF:   words[32*i +: 32] = base + small_delta(16384);
        KIND_WIDE:   words[32*i +: 32] = (i < 32) ? base + small_delta(64)
                                                  : base + 32'h0100_0000 * (i - 31) + small_delta(4096);
        KIND_RANDOM: words[32*i +: 32] = $urandom;
        default: begin
          case ($urandom_range(0, 7))
            0, 1:    words[32*i +: 32] = centres[$urandom_range(0, 3)];
            2, 3:    words[32*i +: 32] = centres[$urandom_range(0, 3)] + small_delta(128);
            4, 5:    words[32*i +: 32] = centres[$urandom_range(0, 3)] + small_delta(32768);
            default: words[32*i +: 32] = $urandom;
          endcase
        end
      endcase
    end
    return words;
  endfunction

  // Two clusters 2^step apart. Bit (pattern % 6) of the word index picks the
  // upper one, inverted from pattern 6, so over twelve patterns each word is
  // once in the other cluster from each candidate. Offsets of 0..31 and 32..95
  // leave a single difference bit above bit 6.
  function automatic logic [2047:0] make_step_sb(input int step, input int pattern);
    /*verilator no_inline_task*/
    logic [2047:0] words;
    logic [31:0]   base;
    logic [4:0]    low_mix;
    int            low_rank;
    int            high_rank;
    base      = $urandom;
    low_mix   = 5'($urandom);
    low_rank  = 0;
    high_rank = 0;
    for (int i = 0; i < 64; i++) begin
      if (((i >> (pattern % 6)) & 1) != int'(pattern >= 6)) begin
        words[32*i +: 32] = base + (32'd1 << step) + 32'(32 + 2 * high_rank + $urandom_range(0, 1));
        high_rank++;
      end else begin
        words[32*i +: 32] = base + 32'(5'(low_rank) ^ low_mix);
        low_rank++;
      end
    end
    return words;
  endfunction

  // One base and all deltas in the leading rows. A length of 64 + 32n ends
  // exactly on a row boundary, and the rows after it are empty.
  function automatic logic [2047:0] make_block_sb(input int length);
    /*verilator no_inline_task*/
    logic [2047:0] words;
    logic [31:0]   base;
    int            remaining;
    base      = $urandom;
    remaining = length - 48;
    for (int i = 0; i < 64; i++) begin
      words[32*i +: 32] = base;
      if (i == 0 || remaining == 0) begin
        continue;
      end
      if (i >= 6 && remaining >= 6) begin
        words[32*i +: 32] = base + 32'h4000_0000 + ($urandom & 32'h0FFF_FFFF);
        remaining -= 4;
      end else if (remaining >= 2) begin
        words[32*i +: 32] = base + 32'($urandom_range(128, 16383));
        remaining -= 2;
      end else begin
        words[32*i +: 32] = base + 32'($urandom_range(1, 127));
        remaining -= 1;
      end
    end
    return words;
  endfunction

  function automatic int compressible_kind();
    /*verilator no_inline_task*/
    int kinds [5] = '{KIND_EQUAL, KIND_BYTE, KIND_HALF, KIND_WIDE, KIND_MIXED};
    return kinds[$urandom_range(0, 4)];
  endfunction

  function automatic logic [39:0] line_address(input logic [31:0] sb_addr, input int index);
    /*verilator no_inline_task*/
    return {sb_addr, 2'(index), 6'($urandom)};
  endfunction

  // Read beat of a random line of a random SB, with its expected line
  function automatic read_item_t make_read_item(input int kind, input int gap);
    /*verilator no_inline_task*/
    read_item_t    item;
    logic [2047:0] words;
    logic [3:0]    mask;
    cmp_record_t   record;
    int            line;
    words  = make_sb(kind);
    mask   = ($urandom_range(0, 5) == 0) ? 4'($urandom_range(1, 14)) : 4'hF;
    record = cmp_compress(words, mask, $urandom_range(0, 7) == 0);
    do begin
      line = $urandom_range(0, 3);
    end while (!mask[line]);
    item.data     = cmp_read_beat(record, line);
    item.expected = words[512*line +: 512];
    item.tag      = 8'($urandom);
    item.gap      = 16'(gap);
    return item;
  endfunction

  function automatic logic next_ready(input int mode, inout int hold);
    /*verilator no_inline_task*/
    int draw;
    if (mode == READY_HIGH) begin
      return 1'b1;
    end
    if (mode == READY_LOW) begin
      return 1'b0;
    end

    // Alternates every cycle, the phase set by the caller through hold
    if (mode == READY_TOGGLE) begin
      hold = (hold == 0) ? 1 : 0;
      return hold != 0;
    end
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    draw = $urandom_range(0, 99);
    if (draw < 15) begin
      return 1'b0;
    end
    if (draw < 18) begin
      hold = $urandom_range(8, 120);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] ctrl_value(input logic force_raw, input logic [9:0] close_idle);
    /*verilator no_inline_task*/
    return {6'd0, close_idle, 15'd0, force_raw};
  endfunction

  function automatic logic [31:0] random_sb_addr(input int lane);
    /*verilator no_inline_task*/
    return {$urandom_range(0, 32'h3FFF_FFFF), 2'(lane)};
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module vicosa_cmp_tb;

  import cmp_pkg::*;
  import cmp_model_pkg::*;
  import vicosa_cmp_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    PCLK_PERIOD_NS    = 10.0;
  localparam real    RESET_MIN_NS      = 80.0;
  localparam real    APB_RESET_SEEN_NS = 50.0;
  localparam int     RESET_LAG_EDGES   = 3;
  localparam int     RESET_CHAIN_EDGES = 3;
  localparam int     APB_SEEN_EDGES    = 4;
  localparam int     READ_LATENCY      = 7;
  localparam int     APB_TIMEOUT       = 400;
  localparam int     DRAIN_TIMEOUT     = 3000;
  localparam int     MAX_ERRORS        = 20;
  localparam int     TIMER_EARLY       = 4;
  localparam int     TIMER_LATE        = 8;
  localparam longint WATCHDOG_CYCLES   = 60000;
  localparam real    SHIFT_PERIOD_NS   = 10.0;
  localparam int     SHIFT_CYCLES      = 8192;
  localparam int     READ_STALL_CYCLES = 20;
  localparam int     RELEASE_EDGES     = 6;
  localparam int     RATE_WARMUP       = 200;
  localparam int     BUSY_ROUNDS       = 24;

  // Beats between an rb transfer and its dl transfer: 2 in the rb buffer, 7 in the decoder (its
  // 2-entry input buffer, three stages and its 2-entry output buffer) and 3 in the dl buffer. One
  // more means a third entry in the rb buffer.
  localparam int     READ_CAPACITY     = 12;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAP   = 12'h00C;
  localparam logic [11:0] ADDR_COUNT0 = 12'h010;

  localparam logic [31:0] ID_VALUE          = 32'h5643_4D50;
  localparam logic [9:0]  CLOSE_IDLE_RESET  = 10'd64;
  localparam logic [9:0]  LONG_IDLE [2]     = '{10'd200, 10'd824};

  // Accesses made around a release, and their expected responses
  localparam int ACCESS_ID       = 0;
  localparam int ACCESS_CTRL     = 1;
  localparam int ACCESS_STATUS   = 2;
  localparam int ACCESS_SNAP     = 3;
  localparam int ACCESS_COUNT    = 4;
  localparam int RESPONSE_OKAY   = 0;
  localparam int RESPONSE_ERROR  = 1;
  localparam int RESPONSE_EITHER = 2;

  // Join rules of a line against the previous line of its lane
  localparam logic [1:0] RULE_JOIN   = 2'd0;
  localparam logic [1:0] RULE_SPLIT  = 2'd1;
  localparam logic [1:0] RULE_EITHER = 2'd2;

  // ==========================================================================
  // Clocks, resets and DUT
  // ==========================================================================

  real clk_period_ns = 0.888;

  logic         clk      = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_n    = 1'b0;
  logic         presetn  = 1'b0;
  logic         scan_en  = 1'b0;
  logic [8:0]   scan_in  = '0;
  logic [8:0]   scan_out;

  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [511:0] wr_data  = '0;
  logic [39:0]  wr_addr  = '0;
  logic [7:0]   wr_tag   = '0;

  logic         cw_valid;
  logic         cw_ready = 1'b0;
  logic [511:0] cw_data;
  logic [6:0]   cw_bytes;
  logic [1:0]   cw_beat;
  logic         cw_last;
  logic         cw_raw;
  logic [3:0]   cw_mask;
  logic [31:0]  cw_addr;
  logic [31:0]  cw_tags;

  logic         rb_valid = 1'b0;
  logic         rb_ready;
  logic [703:0] rb_data  = '0;
  logic [7:0]   rb_tag   = '0;

  logic         dl_valid;
  logic         dl_ready = 1'b0;
  logic [511:0] dl_data;
  logic [7:0]   dl_tag;

  logic [11:0]  paddr    = '0;
  logic         psel     = 1'b0;
  logic         penable  = 1'b0;
  logic         pwrite   = 1'b0;
  logic [31:0]  pwdata   = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // clk runs at the shift period while scan_en is high
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.888;
    end
    forever #((scan_en ? SHIFT_PERIOD_NS : clk_period_ns) / 2.0) clk = ~clk;
  end

  // The pclk phase is chosen so that its edges never meet clk edges at 888 ps
  initial begin
    #3.001;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  vicosa_cmp dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .wr_addr  (wr_addr),
    .wr_tag   (wr_tag),
    .cw_valid (cw_valid),
    .cw_ready (cw_ready),
    .cw_data  (cw_data),
    .cw_bytes (cw_bytes),
    .cw_beat  (cw_beat),
    .cw_last  (cw_last),
    .cw_raw   (cw_raw),
    .cw_mask  (cw_mask),
    .cw_addr  (cw_addr),
    .cw_tags  (cw_tags),
    .rb_valid (rb_valid),
    .rb_ready (rb_ready),
    .rb_data  (rb_data),
    .rb_tag   (rb_tag),
    .dl_valid (dl_valid),
    .dl_ready (dl_ready),
    .dl_data  (dl_data),
    .dl_tag   (dl_tag),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic [31:0]  addr;
    logic [1:0]   index;
    logic [7:0]   tag;
    logic [1:0]   rule;
    logic         timer_join;
    logic         force_raw;
    logic         force_either;
    logic [31:0]  stall_mark;
  } line_entry_t;

  typedef struct packed {
    logic [511:0] expected;
    logic [7:0]   tag;
    logic [31:0]  cycle;
    logic         timed;
  } read_entry_t;

  typedef struct packed {
    cmp_record_t  record;
    logic [31:0]  addr;
    logic [31:0]  tags;
    logic [2:0]   next_beat;
    logic         bogus;
  } open_record_t;

  typedef struct packed {
    logic         open;
    logic [31:0]  addr;
    logic [3:0]   certain_mask;
    logic [3:0]   possible_mask;
    logic [31:0]  last_cycle;
    logic [31:0]  stall_mark;
  } lane_track_t;

  int           errors = 0;
  longint       cycle = 0;
  string        test_name;

  write_item_t  write_queue [$];
  read_item_t   read_queue [$];
  line_entry_t  pending_lines [$];
  read_entry_t  read_expected [$];
  open_record_t open_records [$];
  lane_track_t  lanes [4];

  int           cw_ready_mode = READY_HIGH;
  int           dl_ready_mode = READY_HIGH;
  int           cw_hold = 0;
  int           dl_hold = 0;

  // With apb_keep_selected set, psel stays high after a transfer and the next
  // call drives its setup phase at once, with no idle cycle between them
  logic         apb_keep_selected = 1'b0;
  logic         apb_selected = 1'b0;

  logic         checks_enabled = 1'b0;
  logic         feeding = 1'b0;
  int           fixed_records [2] = '{0, 0};
  logic         cw_held = 1'b0;
  logic         dl_held = 1'b0;
  logic [621:0] cw_payload = '0;
  logic [519:0] dl_payload = '0;
  int           core_reset_edges = 0;

  // Edges since a reset pin was released, counted up to the length of its chain
  int           release_edges = 0;
  int           apb_release_edges = RESET_CHAIN_EDGES;
  int           apb_low_edges = 0;

  // Last transfer of each lane on cw and the last dl line, to name a repeat
  logic [590:0] last_cw_beat [4] = '{default: '0};
  logic [3:0]   last_cw_known = '0;
  logic [519:0] last_dl_line = '0;
  logic         last_dl_known = 1'b0;
  int           read_serial = 0;

  // CTRL as the APB register holds it and as the core applies it
  logic         ctrl_force_raw = 1'b0;
  logic [9:0]   ctrl_close_idle = CLOSE_IDLE_RESET;
  logic         core_force_raw = 1'b0;
  logic         core_force_either = 1'b0;
  logic [9:0]   core_close_idle = CLOSE_IDLE_RESET;

  // Counts and figures
  int           records_by_class [6];
  int           lines_written = 0;
  int           lines_read = 0;
  int           stall_count = 0;
  int           max_read_latency = 0;
  int           timed_reads = 0;
  logic         window_open = 1'b0;
  int           window_cycles = 0;
  int           window_write_lines = 0;
  int           window_read_lines = 0;
  int           window_cw_beats = 0;
  int           cw_transfers = 0;
  int           max_reads_in_flight = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] cycle %0d: %s", $time, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Traffic queues
  // ==========================================================================

  task automatic queue_line(input logic [31:0] sb_addr, input int index, input logic [511:0] data,
                            input int gap);
    write_item_t item;
    item.data = data;
    item.addr = line_address(sb_addr, index);
    item.tag  = 8'($urandom);
    item.gap  = 16'(gap);
    write_queue.push_back(item);
  endtask

  // Lines of one SB in the order given by the low bits of order (two bits a line)
  task automatic queue_sb(input logic [31:0] sb_addr, input logic [2047:0] words, input int count,
                          input logic [7:0] order, input int gap);
    for (int n = 0; n < count; n++) begin
      int index;
      index = int'(order[2*n +: 2]);
      queue_line(sb_addr, index, words[512*index +: 512], (n == 0) ? gap : 0);
    end
  endtask

  task automatic queue_full_sb(input logic [31:0] sb_addr, input int kind, input int gap);
    queue_sb(sb_addr, make_sb(kind), 4, 8'b11_10_01_00, gap);
  endtask

  task automatic queue_reads(input int count, input int max_gap);
    read_item_t pool [16];
    int         pool_size;
    pool_size = (count < 16) ? count : 16;
    for (int n = 0; n < pool_size; n++) begin
      pool[n] = make_read_item((n % 4 == 3) ? KIND_RANDOM : compressible_kind(), 0);
      if (cmp_decode(pool[n].data) != pool[n].expected) begin
        fail("model decode of a read beat differs from its line");
      end
    end
    for (int n = 0; n < count; n++) begin
      read_item_t item;
      item     = pool[$urandom_range(0, pool_size - 1)];
      item.tag = 8'($urandom);
      item.gap = 16'((max_gap == 0) ? 0 : $urandom_range(0, max_gap));
      read_queue.push_back(item);
    end
  endtask

  // ==========================================================================
  // Write-side scoreboard
  // ==========================================================================

  function automatic logic [1:0] join_rule(input int lane, input logic [31:0] sb_addr, input int index,
                                           output logic timer_join);
    lane_track_t track;
    logic [31:0] gap;
    track      = lanes[lane];
    timer_join = 1'b0;
    if (!track.open || track.addr != sb_addr || track.certain_mask[index]) begin
      return RULE_SPLIT;
    end
    if (track.possible_mask[index]) begin
      return RULE_EITHER;
    end
    if (core_close_idle == 0) begin
      return RULE_JOIN;
    end
    gap = 32'(cycle) - track.last_cycle;
    if (32'(stall_count) != track.stall_mark) begin
      return RULE_EITHER;
    end
    if (gap >= 32'(core_close_idle) + TIMER_LATE) begin
      return RULE_SPLIT;
    end
    if (gap + TIMER_EARLY > 32'(core_close_idle)) begin
      return RULE_EITHER;
    end
    timer_join = 1'b1;
    return RULE_JOIN;
  endfunction

  task automatic accept_line();
    line_entry_t entry;
    int          lane;
    logic        timer_join;
    entry.data         = wr_data;
    entry.addr         = wr_addr[39:8];
    entry.index        = wr_addr[7:6];
    entry.tag          = wr_tag;
    lane               = int'(wr_addr[9:8]);
    entry.rule         = join_rule(lane, entry.addr, int'(entry.index), timer_join);
    entry.timer_join   = timer_join;
    entry.force_raw    = core_force_raw;
    entry.force_either = core_force_either;
    entry.stall_mark   = 32'(stall_count);
    pending_lines.push_back(entry);
    lines_written++;

    // Lane tracking
    if (entry.rule == RULE_SPLIT) begin
      lanes[lane].certain_mask  = '0;
      lanes[lane].possible_mask = '0;
    end else if (entry.rule == RULE_EITHER) begin
      lanes[lane].certain_mask  = '0;
    end
    lanes[lane].open          = 1'b1;
    lanes[lane].addr          = entry.addr;
    lanes[lane].certain_mask[entry.index]  = 1'b1;
    lanes[lane].possible_mask[entry.index] = 1'b1;
    lanes[lane].last_cycle    = 32'(cycle);
    lanes[lane].stall_mark    = 32'(stall_count);
  endtask

  // First beat of a record: collect its lines and the expected record
  task automatic start_record(output open_record_t opened);
    logic [2047:0] words;
    logic [3:0]    seen;
    int            needed;
    int            position;
    logic          force_raw;
    logic          either;
    logic          fixed_seen;
    logic          fixed_value;
    logic          fixed_differ;
    cmp_record_t   primary;
    cmp_record_t   alternate;

    opened      = '0;
    opened.addr = cw_addr;
    words       = '0;
    seen        = '0;
    needed      = $countones(cw_mask);
    force_raw    = 1'b0;
    either       = 1'b0;
    fixed_seen   = 1'b0;
    fixed_value  = 1'b0;
    fixed_differ = 1'b0;
    position     = 0;

    for (int n = 0; n < needed; n++) begin
      line_entry_t entry;
      logic [1:0]  rule;
      while (position < pending_lines.size() && pending_lines[position].addr != cw_addr) begin
        position++;
      end
      if (position >= pending_lines.size()) begin
        fail($sformatf("record of SB %h mask %b has %0d lines that were never written", cw_addr, cw_mask,
                       needed - n));
        opened.bogus = 1'b1;
        return;
      end
      entry = pending_lines[position];
      pending_lines.delete(position);
      rule = entry.rule;

      // A join decided by the idle timer is open again once writes have stalled
      if (rule == RULE_JOIN && entry.timer_join && 32'(stall_count) != entry.stall_mark) begin
        rule = RULE_EITHER;
      end
      if (n == 0 && rule == RULE_JOIN) begin
        fail($sformatf("SB %h closed before line %0d (tag %h) that belongs to it", cw_addr, entry.index,
                       entry.tag));
      end
      if (n != 0 && rule == RULE_SPLIT) begin
        fail($sformatf("SB %h record holds line %0d (tag %h) that must start a new SB", cw_addr,
                       entry.index, entry.tag));
      end
      if (seen[entry.index] || !cw_mask[entry.index]) begin
        fail($sformatf("SB %h record mask %b does not match line %0d written in order", cw_addr, cw_mask,
                       entry.index));
      end
      seen[entry.index] = 1'b1;
      words[512*entry.index +: 512] = entry.data;
      opened.tags[8*entry.index +: 8] = entry.tag;
      if (n == 0) begin
        force_raw = entry.force_raw;
      end else if (entry.force_raw != force_raw) begin
        either = 1'b1;
      end
      either |= entry.force_either;
      if (!entry.force_either) begin
        fixed_differ |= fixed_seen && entry.force_raw != fixed_value;
        fixed_seen   = 1'b1;
        fixed_value  = entry.force_raw;
      end
    end

    // A line accepted after ctrl_busy read 0 puts the SB's compression after that read too, so
    // its force_raw holds for the record even when earlier lines were accepted while CTRL changed
    if (fixed_seen && !fixed_differ) begin
      force_raw = fixed_value;
      either    = 1'b0;
      if ($countones(cw_mask) == 4) begin
        fixed_records[fixed_value]++;
      end
    end

    // Either raw decision is accepted for SBs taken while force_raw was changing
    primary = cmp_compress(words, cw_mask, force_raw);
    opened.record = primary;
    if (either) begin
      alternate = cmp_compress(words, cw_mask, !force_raw);
      if (cw_raw == alternate.raw) begin
        opened.record = alternate;
      end
    end
  endtask

  task automatic check_cw_beat();
    int            found;
    open_record_t  current;
    cmp_record_t   record;
    int            beat;
    logic          last;
    logic [590:0]  payload;
    int            lane;
    logic          repeated;

    // A copy of the lane's previous beat is sent twice when it is not the next beat of its record,
    // or when it would open a record with no line left to fill it. The same line can be written
    // again with the same tag, so a copy that opens a record is otherwise left to the field checks.
    payload = {cw_data, cw_bytes, cw_beat, cw_last, cw_raw, cw_mask, cw_addr, cw_tags};
    lane    = int'(cw_addr[1:0]);
    if (last_cw_known[lane] && payload == last_cw_beat[lane]) begin
      repeated = 1'b1;
      found    = -1;
      foreach (open_records[n]) begin
        if (open_records[n].addr == cw_addr) begin
          found = n;
        end
      end
      if (found >= 0) begin
        repeated = !open_records[found].bogus &&
                   cmp_beat_index(open_records[found].record, int'(open_records[found].next_beat)) != cw_beat;
      end else begin
        foreach (pending_lines[n]) begin
          if (pending_lines[n].addr == cw_addr) begin
            repeated = 1'b0;
          end
        end
      end
      if (repeated) begin
        fail($sformatf("cw beat %0d of SB %h (last %b) transferred twice", cw_beat, cw_addr, cw_last));
        return;
      end
    end
    last_cw_beat[lane]  = payload;
    last_cw_known[lane] = 1'b1;

    found = -1;
    for (int n = 0; n < open_records.size(); n++) begin
      if (open_records[n].addr == cw_addr) begin
        found = n;
        break;
      end
    end
    if (found < 0) begin
      foreach (open_records[n]) begin
        if (open_records[n].addr[1:0] == cw_addr[1:0]) begin
          fail($sformatf("record of SB %h starts inside the record of SB %h from the same lane, %s %0d to %0d",
                         cw_addr, open_records[n].addr, "which loses its beats", open_records[n].next_beat,
                         int'(open_records[n].record.beats) - 1));
        end
      end
      start_record(current);
      open_records.push_back(current);
      found = open_records.size() - 1;
    end
    current = open_records[found];
    record  = current.record;
    beat    = int'(current.next_beat);
    last    = (beat == int'(record.beats) - 1);

    if (!current.bogus) begin
      if (cw_raw != record.raw) begin
        fail($sformatf("SB %h beat %0d raw %b, expected %b", cw_addr, beat, cw_raw, record.raw));
      end
      if (cw_mask != record.mask) begin
        fail($sformatf("SB %h beat %0d mask %b, expected %b", cw_addr, beat, cw_mask, record.mask));
      end
      if (cw_tags != current.tags) begin
        fail($sformatf("SB %h beat %0d tags %h, expected %h", cw_addr, beat, cw_tags, current.tags));
      end
      if (cw_beat != cmp_beat_index(record, beat)) begin
        fail($sformatf("SB %h beat %0d index %0d, expected %0d", cw_addr, beat, cw_beat,
                       cmp_beat_index(record, beat)));
        for (int later = beat + 1; later < int'(record.beats); later++) begin
          if (cw_beat == cmp_beat_index(record, later) && cw_data == cmp_beat_data(record, later)) begin
            fail($sformatf("SB %h lost %0d beats ahead of beat %0d", cw_addr, later - beat, later));
          end
        end
      end
      if (cw_bytes != cmp_beat_bytes(record, beat)) begin
        fail($sformatf("SB %h beat %0d bytes %0d, expected %0d", cw_addr, beat, cw_bytes,
                       cmp_beat_bytes(record, beat)));
      end
      if (cw_last != last) begin
        fail($sformatf("SB %h beat %0d last %b, expected %b", cw_addr, beat, cw_last, last));
      end
      if (cw_data != cmp_beat_data(record, beat)) begin
        fail($sformatf("SB %h beat %0d data differs\n  got      %h\n  expected %h", cw_addr, beat, cw_data,
                       cmp_beat_data(record, beat)));
      end
    end

    if (last || current.bogus && cw_last) begin
      open_records.delete(found);
      if (!current.bogus) begin
        records_by_class[cmp_size_class(record)]++;
      end
    end else begin
      open_records[found].next_beat = current.next_beat + 1;
    end
  endtask

  task automatic check_dl_line();
    read_entry_t entry;
    int          latency;
    if (read_expected.size() == 0) begin
      fail($sformatf("dl line with tag %h that was never requested", dl_tag));
      return;
    end
    entry = read_expected.pop_front();

    // Name a repeated or lost line before the field checks
    if ({dl_data, dl_tag} != {entry.expected, entry.tag}) begin
      if (last_dl_known && {dl_data, dl_tag} == last_dl_line) begin
        fail($sformatf("dl line with tag %h transferred twice", dl_tag));
        read_expected.push_front(entry);
        return;
      end
      for (int n = 0; n < read_expected.size(); n++) begin
        if ({dl_data, dl_tag} == {read_expected[n].expected, read_expected[n].tag}) begin
          fail($sformatf("%0d dl lines lost ahead of the line with tag %h", n + 1, dl_tag));
          break;
        end
      end
    end
    last_dl_line  = {dl_data, dl_tag};
    last_dl_known = 1'b1;

    if (dl_tag != entry.tag) begin
      fail($sformatf("dl tag %h, expected %h", dl_tag, entry.tag));
    end
    if (dl_data != entry.expected) begin
      fail($sformatf("dl data for tag %h differs\n  got      %h\n  expected %h", dl_tag, dl_data,
                     entry.expected));
    end
    latency = int'(32'(cycle) - entry.cycle);
    if (latency > max_read_latency) begin
      max_read_latency = latency;
    end
    if (entry.timed) begin
      timed_reads++;
      if (latency != READ_LATENCY) begin
        fail($sformatf("dl line with tag %h after %0d cycles with dl_ready high, expected exactly %0d", dl_tag,
                       latency, READ_LATENCY));
      end
    end
    lines_read++;
  endtask

  task automatic clear_scoreboard();
    pending_lines.delete();
    read_expected.delete();
    open_records.delete();
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = '0;
    end
    for (int n = 0; n < 6; n++) begin
      records_by_class[n] = 0;
    end
    last_cw_known = '0;
    last_dl_known = 1'b0;
  endtask

  // Retroactive: SBs already in the DUT may be taken after the change
  task automatic force_raw_changing();
    core_force_either = 1'b1;
    for (int n = 0; n < pending_lines.size(); n++) begin
      pending_lines[n].force_either = 1'b1;
    end
  endtask

  // ==========================================================================
  // Core clock: monitors and drivers
  // ==========================================================================

  always @(posedge clk) begin
    logic wr_fire;
    logic rb_fire;
    logic cw_fire;
    logic dl_fire;
    cycle++;

    // Reset tracking
    if (!rst_n) begin
      core_reset_edges++;
      release_edges = 0;
    end else if (core_reset_edges != 0) begin
      core_reset_edges = 0;
      release_edges    = 1;
      clear_scoreboard();
      core_force_raw    = ctrl_force_raw;
      core_close_idle   = ctrl_close_idle;
      core_force_either = 1'b0;
      checks_enabled    = 1'b1;
    end else if (release_edges != 0) begin
      release_edges = (release_edges < RESET_CHAIN_EDGES) ? release_edges + 1 : 0;
    end
    if (core_reset_edges > RESET_LAG_EDGES && (wr_ready || rb_ready || cw_valid || dl_valid)) begin
      fail($sformatf("port open in core reset: wr_ready %b rb_ready %b cw_valid %b dl_valid %b",
                     wr_ready, rb_ready, cw_valid, dl_valid));
    end

    // The synchronized reset ends at the third edge after the pin at the earliest, so a ready seen
    // at those edges would take a transfer into logic that is still in reset
    if (release_edges != 0 && (wr_ready || rb_ready)) begin
      fail($sformatf("wr_ready %b rb_ready %b at edge %0d after the core reset release", wr_ready, rb_ready,
                     release_edges));
    end

    // Writes wait while the APB domain is in reset and until its synchronizer chain has released
    if (checks_enabled && wr_ready && !presetn && apb_low_edges >= APB_SEEN_EDGES) begin
      fail($sformatf("wr_ready high %0d pclk edges into the APB reset", apb_low_edges));
    end
    if (checks_enabled && wr_ready && presetn && apb_release_edges < RESET_CHAIN_EDGES) begin
      fail($sformatf("wr_ready high %0d pclk edges after the APB reset release", apb_release_edges));
    end

    // Outputs held until taken
    if (checks_enabled && core_reset_edges == 0) begin
      if (cw_held && (!cw_valid || {cw_data, cw_bytes, cw_beat, cw_last, cw_raw, cw_mask, cw_addr, cw_tags}
                      != cw_payload)) begin
        fail("cw beat changed or withdrawn before its transfer");
      end
      if (dl_held && (!dl_valid || {dl_data, dl_tag} != dl_payload)) begin
        fail("dl line changed or withdrawn before its transfer");
      end
    end
    cw_held    = cw_valid && !cw_ready;
    dl_held    = dl_valid && !dl_ready;
    cw_payload = {cw_data, cw_bytes, cw_beat, cw_last, cw_raw, cw_mask, cw_addr, cw_tags};
    dl_payload = {dl_data, dl_tag};

    // Transfers
    wr_fire = wr_valid && wr_ready;
    rb_fire = rb_valid && rb_ready;
    cw_fire = cw_valid && cw_ready;
    dl_fire = dl_valid && dl_ready;
    cw_transfers += int'(cw_fire);
    if (wr_valid && !wr_ready) begin
      stall_count++;
    end
    if (checks_enabled) begin
      if (wr_fire) begin
        accept_line();
      end
      // Latency is exact only while dl_ready stays high and no stalled line is ahead
      if (!dl_ready || !rst_n) begin
        for (int n = 0; n < read_expected.size(); n++) begin
          read_expected[n].timed = 1'b0;
        end
      end
      if (rb_fire) begin
        read_entry_t entry;
        entry.expected = read_queue[0].expected;
        entry.tag      = rb_tag;
        entry.cycle    = 32'(cycle);
        entry.timed    = dl_ready && rst_n;
        foreach (read_expected[n]) begin
          entry.timed &= read_expected[n].timed;
        end
        read_expected.push_back(entry);
      end
      if (cw_fire) begin
        check_cw_beat();
      end
      if (dl_fire) begin
        check_dl_line();
      end
      if (read_expected.size() > max_reads_in_flight) begin
        max_reads_in_flight = read_expected.size();
      end
      if (read_expected.size() > READ_CAPACITY) begin
        fail($sformatf("%0d rb beats accepted and not yet on dl, the read path holds %0d", read_expected.size(),
                       READ_CAPACITY));
      end
    end
    if (window_open) begin
      window_cycles++;
      window_write_lines += int'(wr_fire);
      window_read_lines  += int'(rb_fire);
      window_cw_beats    += int'(cw_fire);
    end

    // Write driver
    if (wr_fire) begin
      void'(write_queue.pop_front());
    end
    if (write_queue.size() != 0 && write_queue[0].gap != 0 && !(wr_valid && !wr_fire)) begin
      write_queue[0].gap = write_queue[0].gap - 1;
      wr_valid <= 1'b0;
    end else if (write_queue.size() != 0) begin
      wr_valid <= 1'b1;
      wr_data  <= write_queue[0].data;
      wr_addr  <= write_queue[0].addr;
      wr_tag   <= write_queue[0].tag;
    end else begin
      wr_valid <= 1'b0;
    end

    // Read driver
    if (rb_fire) begin
      void'(read_queue.pop_front());
    end
    if (read_queue.size() != 0 && read_queue[0].gap != 0 && !(rb_valid && !rb_fire)) begin
      read_queue[0].gap = read_queue[0].gap - 1;
      rb_valid <= 1'b0;
    end else if (read_queue.size() != 0) begin
      rb_valid <= 1'b1;
      rb_data  <= read_queue[0].data;
      rb_tag   <= read_queue[0].tag;
    end else begin
      rb_valid <= 1'b0;
    end

    // Output stalls
    cw_ready <= next_ready(cw_ready_mode, cw_hold);
    dl_ready <= next_ready(dl_ready_mode, dl_hold);

    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_release_edges = 0;
    end else begin
      apb_low_edges = 0;
      if (apb_release_edges < RESET_CHAIN_EDGES) begin
        apb_release_edges++;
      end
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    if (!apb_selected) begin
      @(posedge pclk);
    end
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < APB_TIMEOUT);
    if (!pready) begin
      fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
    end
    read_data = prdata;
    error     = pslverr;
    apb_selected = apb_keep_selected;
    if (!apb_selected) begin
      psel    <= 1'b0;
      penable <= 1'b0;
      pwrite  <= 1'b0;
    end
  endtask

  // Ends a run of back-to-back transfers in the cycle after the last one
  task automatic apb_release();
    apb_keep_selected = 1'b0;
    if (apb_selected) begin
      apb_selected = 1'b0;
      psel    <= 1'b0;
      penable <= 1'b0;
      pwrite  <= 1'b0;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error || data !== expected) begin
      fail($sformatf("%s: read %h pslverr %b, expected %h", what, data, error, expected));
    end
  endtask

  task automatic expect_slverr(input logic write, input logic [11:0] address, input string what);
    logic [31:0] data;
    logic        error;
    apb_access(write, address, 32'h1, data, error);
    if (!error) begin
      fail($sformatf("%s: %s of %h ended without pslverr", what, write ? "write" : "read", address));
    end
  endtask

  // STATUS until the core is out of reset and CTRL has crossed
  task automatic wait_ctrl_settled(input string what);
    logic [31:0] status;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      apb_read(ADDR_STATUS, status, error);
      tries++;
    end while ((error || status[0] || status[2]) && tries < 100);
    if (error || status[0] || status[2]) begin
      fail($sformatf("%s: STATUS %h pslverr %b, CTRL never settled", what, status, error));
    end
  endtask

  // Changed only with no line in flight, so every SB sees one value
  task automatic set_ctrl(input logic force_raw, input logic [9:0] close_idle);
    logic error;
    apb_write(ADDR_CTRL, ctrl_value(force_raw, close_idle), error);
    if (error) begin
      fail("CTRL write ended with pslverr");
    end
    ctrl_force_raw  = force_raw;
    ctrl_close_idle = close_idle;
    wait_ctrl_settled("CTRL write");
    core_force_raw  = force_raw;
    core_close_idle = close_idle;
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_drain(input string what);
    int waited;
    waited = 0;
    while ((write_queue.size() != 0 || read_queue.size() != 0 || pending_lines.size() != 0 ||
            read_expected.size() != 0 || open_records.size() != 0) && waited < DRAIN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_TIMEOUT) begin
      fail($sformatf("%s: not drained, %0d lines to write, %0d lines and %0d records unseen, %0d reads unseen",
                     what, write_queue.size(), pending_lines.size(), open_records.size(),
                     read_expected.size() + read_queue.size()));
      for (int n = 0; n < pending_lines.size() && n < 4; n++) begin
        $display("  unseen line: SB %h line %0d tag %h rule %0d", pending_lines[n].addr, pending_lines[n].index,
                 pending_lines[n].tag, pending_lines[n].rule);
      end
    end
  endtask

  // Both resets from a random start, then CTRL in force
  task automatic start_up();
    rst_n             = 1'b0;
    presetn           = 1'b0;
    ctrl_force_raw    = 1'b0;
    ctrl_close_idle   = CLOSE_IDLE_RESET;
    core_force_raw    = 1'b0;
    core_close_idle   = CLOSE_IDLE_RESET;
    core_force_either = 1'b0;
    #(RESET_MIN_NS + PCLK_PERIOD_NS);
    @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    cw_ready_mode = READY_HIGH;
    dl_ready_mode = READY_HIGH;
    wait_ctrl_settled("start-up");
  endtask

  // A full compressible SB is queued once the ports have closed, so it is offered from the first
  // cycle after the reset and its record shows the force_raw value that the core applied
  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    wait_clk(RESET_LAG_EDGES + 2);
    queue_full_sb(random_sb_addr($urandom_range(0, 3)), KIND_BYTE, 0);
    #(length_ns - (RESET_LAG_EDGES + 2) * clk_period_ns);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Lanes are empty after a core reset, so only the CTRL transfer holds wr_ready low
  task automatic expect_write_ready(input string what);
    realtime released;
    released = $realtime;
    while (!wr_ready && $realtime - released < RESET_MIN_NS + 2 * clk_period_ns) begin
      @(posedge clk);
    end
    if (!wr_ready) begin
      fail($sformatf("%s: wr_ready still low %0.1f ns after the reset ended", what, $realtime - released));
    end
  endtask

  task automatic apb_reset(input real length_ns);
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    ctrl_force_raw  = 1'b0;
    ctrl_close_idle = CLOSE_IDLE_RESET;
    force_raw_changing();

    // wr_ready is low once the core has seen the APB reset, and later lines wait for the resent CTRL
    #(APB_RESET_SEEN_NS);
    core_force_raw    = 1'b0;
    core_close_idle   = CLOSE_IDLE_RESET;
    core_force_either = 1'b0;
    queue_full_sb(random_sb_addr($urandom_range(0, 3)), KIND_BYTE, 0);
    #(length_ns - APB_RESET_SEEN_NS);
    @(posedge pclk);
    #3.0;
    presetn = 1'b1;
  endtask

  // One full compressible SB and a few reads; the record shows which force_raw the core applies
  task automatic probe_traffic(input int lane);
    queue_full_sb(random_sb_addr(lane), KIND_BYTE, 0);
    queue_reads(4, 1);
  endtask

  task automatic random_traffic(input int lines, input int sb_per_lane, input int max_gap, input int reads);
    logic [31:0] addresses [4][4];
    logic [2047:0] words [4][4];
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < sb_per_lane; n++) begin
        addresses[lane][n] = random_sb_addr(lane);
        words[lane][n]     = make_sb(KIND_MIXED);
      end
    end
    for (int n = 0; n < lines; n++) begin
      int lane;
      int which;
      int index;
      int gap;
      lane  = $urandom_range(0, 3);
      which = $urandom_range(0, sb_per_lane - 1);
      index = $urandom_range(0, 3);
      gap   = ($urandom_range(0, 3) == 0) ? $urandom_range(0, max_gap) : 0;
      if ($urandom_range(0, 15) == 0) begin
        words[lane][which] = make_sb($urandom_range(0, 5));
      end
      queue_line(addresses[lane][which], index, words[lane][which][512*index +: 512], gap);
    end
    queue_reads(reads, max_gap);
  endtask

  // Reads with serial tags, so that a repeated or lost line shows as a step in the tags
  task automatic queue_serial_reads(input int count, input int max_gap);
    int first;
    first = read_queue.size();
    queue_reads(count, max_gap);
    for (int n = first; n < read_queue.size(); n++) begin
      read_queue[n].tag = 8'(read_serial);
      read_serial++;
    end
  endtask

  // Full SBs as bursts of four lines to one lane, records of 1 to 4 beats, raw full and raw
  // partial records, and reads alongside
  task automatic burst_traffic(input int rounds, input int reads);
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [2047:0] words;
        cmp_record_t   record;
        int            beats;
        beats = (round + lane) % 5;
        if (beats == 4) begin
          words = make_sb(KIND_RANDOM);
        end else begin
          words  = make_block_sb(64 * (beats + 1));
          record = cmp_compress(words, 4'hF, 1'b0);
          if (record.raw || int'(record.beats) != beats + 1) begin
            fail($sformatf("generator gave a record of %0d beats, expected %0d", record.beats, beats + 1));
          end
        end
        queue_sb(random_sb_addr(lane), words, 4, 8'b11_10_01_00, 0);
      end

      // Closed by the next SB of its lane, the last one by the idle timer
      queue_sb(random_sb_addr(round % 4), make_sb(compressible_kind()), 2, 8'b11_01, 0);
    end
    queue_serial_reads(reads, 0);
  endtask

  // Closes every open SB by the idle timer and waits for everything to leave
  task automatic drain_all(input string what);
    wait_clk(8);
    if (core_close_idle == 0) begin
      set_ctrl(ctrl_force_raw, 10'd16);
    end
    wait_drain(what);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int          sb_count;
    logic [31:0] sb_addr;
    int          write_rate;
    int          read_rate;
    int          raw_before;
    start_up();

    sb_count = 360;
    sb_addr  = random_sb_addr(0);
    for (int n = 0; n < sb_count; n++) begin
      queue_full_sb(sb_addr + 32'(n), (n % 8 == 5) ? KIND_RANDOM : compressible_kind(), 0);
    end
    queue_reads(4 * sb_count, 0);

    // Steady window after the pipelines have filled
    wait_clk(200);
    window_open = 1'b1;
    wait_clk(1000);
    window_open = 1'b0;
    wait_drain("workload");

    write_rate = (1000 * window_write_lines) / window_cycles;
    read_rate  = (1000 * window_read_lines) / window_cycles;
    $display("FIGURE write_lines_per_kcycle %0d", write_rate);
    $display("FIGURE read_lines_per_kcycle %0d", read_rate);
    $display("FIGURE read_latency_cycles %0d", max_read_latency);
    if (write_rate < 990) begin
      fail($sformatf("write rate %0d lines per 1000 cycles, below 990", write_rate));
    end
    if (read_rate < 990) begin
      fail($sformatf("read rate %0d lines per 1000 cycles, below 990", read_rate));
    end
    if (max_read_latency > 8) begin
      fail($sformatf("read latency %0d cycles, above 8", max_read_latency));
    end
    if (records_by_class[5] != 0) begin
      fail($sformatf("%0d partial records in a stream of full SBs", records_by_class[5]));
    end

    // Two clusters at every distance bit
    raw_before = records_by_class[4] + records_by_class[5];
    for (int step = 7; step < 32; step++) begin
      for (int pattern = 0; pattern < 12; pattern++) begin
        for (int lane = 0; lane < 4; lane++) begin
          queue_sb(random_sb_addr(lane), make_step_sb(step, pattern), 4, 8'b11_10_01_00, 0);
        end
      end
      wait_drain($sformatf("clusters 2^%0d apart", step));
    end
    if (records_by_class[4] + records_by_class[5] != raw_before) begin
      fail("raw record among SBs of two clusters");
    end
  endtask

  task automatic test_stalls();
    start_up();
    set_ctrl(1'b0, 10'd0);

    // Records ending on a beat boundary
    // cw_ready is held low until each egress is full, so a record is built
    // while the pack block of the one before it still waits to be pushed. The
    // empty rows after an exact 64-byte boundary then address that block.
    for (int round = 0; round < 2; round++) begin
      cw_ready_mode = READY_LOW;
      for (int n = 0; n < 8; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [2047:0] words;
          cmp_record_t   record;
          int            length;
          length = (n % 4 == 3) ? 64 * (2 + (n + round) % 2) : 64;
          words  = make_block_sb(length);
          record = cmp_compress(words, 4'hF, 1'b0);
          if (record.raw || int'(record.length) != length) begin
            fail($sformatf("generator gave a record of %0d bytes, expected %0d", record.length, length));
          end
          queue_sb(random_sb_addr(lane), words, 4, 8'b11_10_01_00, 0);
        end
      end
      wait_clk(400);
      cw_ready_mode = READY_HIGH;
      wait_drain("beat boundaries");
    end

    // Random traffic and ready patterns
    cw_ready_mode = READY_RANDOM;
    dl_ready_mode = READY_RANDOM;
    random_traffic(1200, 3, 3, 1000);
    for (int n = 0; n < 10; n++) begin
      queue_full_sb(random_sb_addr($urandom_range(0, 3)), compressible_kind(), 0);
    end
    while (write_queue.size() != 0) begin
      wait_clk(1);
    end
    wait_clk(200);
    cw_ready_mode = READY_HIGH;
    dl_ready_mode = READY_HIGH;
    drain_all("stalls");
    ready_patterns();
    read_pipeline_stall();
  endtask

  // Each ready pin toggling every cycle from either phase, held high, and random, with the other
  // pin held high or toggling too. A pop that lags its ready by a cycle shows as a repeated beat
  // while ready is held high, and as a beat withdrawn in the low cycle while it toggles.
  task automatic ready_patterns();
    int cw_modes [5] = '{READY_TOGGLE, READY_HIGH, READY_TOGGLE, READY_HIGH, READY_RANDOM};
    int dl_modes [5] = '{READY_HIGH, READY_TOGGLE, READY_TOGGLE, READY_HIGH, READY_RANDOM};
    set_ctrl(1'b0, 10'd16);
    for (int pattern = 0; pattern < 5; pattern++) begin
      for (int phase = 0; phase < 2; phase++) begin
        string what;
        int    classes_before [6];
        int    timed_before;
        what = $sformatf("ready pattern %0d phase %0d", pattern, phase);
        classes_before = records_by_class;
        timed_before   = timed_reads;
        cw_hold        = phase;
        dl_hold        = (pattern == 2) ? 0 : phase;
        cw_ready_mode  = cw_modes[pattern];
        dl_ready_mode  = dl_modes[pattern];
        burst_traffic(5, 100);
        while (write_queue.size() != 0 || read_queue.size() != 0) begin
          wait_clk(1);
        end
        wait_drain(what);
        cw_ready_mode = READY_HIGH;
        dl_ready_mode = READY_HIGH;
        wait_drain(what);
        for (int n = 0; n < 6; n++) begin
          if (records_by_class[n] == classes_before[n]) begin
            fail($sformatf("%s: no record of size class %0d", what, n));
          end
        end
        if (dl_modes[pattern] == READY_HIGH && timed_reads - timed_before != 100) begin
          fail($sformatf("%s: %0d of 100 reads timed with dl_ready high", what, timed_reads - timed_before));
        end
      end
    end
    one_lane_backlog();
  endtask

  // Full SBs at a line a cycle into one lane, which takes a quarter of a line a cycle, first
  // with cw_ready high and then held low until every slot of the lane is taken and wr_ready
  // falls, so that the lane's in_ready holds lines back on the way in
  task automatic one_lane_backlog();
    int          lane;
    int          stalls_before;
    logic [31:0] sb_addr;
    lane    = $urandom_range(0, 3);
    sb_addr = random_sb_addr(lane);
    for (int step = 0; step < 2; step++) begin
      stalls_before = stall_count;
      cw_ready_mode = (step == 0) ? READY_HIGH : READY_LOW;
      for (int n = 0; n < 24; n++) begin
        queue_full_sb(sb_addr + 32'(4 * n), (n % 5 == 4) ? KIND_RANDOM : compressible_kind(), 0);
      end
      queue_serial_reads(40, 0);
      wait_clk(600);
      if (stall_count == stalls_before) begin
        fail($sformatf("one lane, step %0d: wr_ready never held a line back", step));
      end
      cw_hold       = 0;
      cw_ready_mode = (step == 0) ? READY_HIGH : READY_TOGGLE;
      wait_drain($sformatf("one lane, step %0d", step));
      cw_ready_mode = READY_HIGH;
    end
  endtask

  // A beat a cycle on rb, and dl_ready low for 20 cycles once the lines leave on dl. The pipeline
  // fills and rb_ready must fall before the rb buffer takes a third beat, which the monitor sees
  // as more than READ_CAPACITY beats in flight. Each start cycle is tried.
  task automatic read_pipeline_stall();
    for (int start = 0; start < 4; start++) begin
      string what;
      int    read_before;
      int    closed_cycles;
      what          = $sformatf("read stall from cycle %0d", start);
      cw_ready_mode = READY_HIGH;
      dl_ready_mode = READY_HIGH;
      read_before   = lines_read;
      max_reads_in_flight = 0;
      queue_serial_reads(READ_STALL_CYCLES + 40, 0);
      while (lines_read == read_before) begin
        wait_clk(1);
      end
      wait_clk(start);
      if (max_reads_in_flight != READ_LATENCY) begin
        fail($sformatf("%s: %0d beats in flight with a line a cycle, expected %0d", what, max_reads_in_flight,
                       READ_LATENCY));
      end

      dl_ready_mode = READY_LOW;
      closed_cycles = 0;
      repeat (READ_STALL_CYCLES) begin
        @(posedge clk);
        closed_cycles += int'(!rb_ready);
      end
      dl_ready_mode = READY_HIGH;
      if (closed_cycles == 0 || read_queue.size() == 0) begin
        fail($sformatf("%s: rb_ready low in %0d of %0d cycles with %0d beats left, the pipeline never filled",
                       what, closed_cycles, READ_STALL_CYCLES, read_queue.size()));
      end
      wait_drain(what);
      $display("%s: at most %0d beats in flight, rb_ready low in %0d of %0d cycles", what, max_reads_in_flight,
               closed_cycles, READ_STALL_CYCLES);
    end
  endtask

  task automatic test_random_lines();
    int rate;
    start_up();
    for (int n = 0; n < 1200; n++) begin
      int          index;
      logic [31:0] sb_addr;
      sb_addr = {20'($urandom), 10'(n), 2'($urandom)};
      index   = $urandom_range(0, 3);
      queue_line(sb_addr, index, make_sb(KIND_MIXED) >> (512 * index), 0);
    end
    wait_clk(100);
    window_open = 1'b1;
    wait_clk(1000);
    window_open = 1'b0;
    rate = (1000 * window_write_lines) / window_cycles;
    $display("FIGURE random_line_rate %0d", rate);
    if (rate < 900) begin
      fail($sformatf("random line rate %0d lines per 1000 cycles, below 900", rate));
    end
    wait_drain("random_lines");
  endtask

  task automatic test_raw_partial();
    logic [31:0] sb_addr;
    int          compressed_before;
    start_up();

    // Incompressible full SBs
    for (int n = 0; n < 12; n++) begin
      queue_full_sb(random_sb_addr(n % 4), KIND_RANDOM, 0);
    end
    wait_drain("raw full");

    // Partial SBs closed by the idle timer
    for (int n = 0; n < 16; n++) begin
      int count;
      count = $urandom_range(1, 3);
      queue_sb(random_sb_addr(n % 4), make_sb(compressible_kind()), count, 8'($urandom), 0);
    end
    wait_drain("timer close");

    // SBs left open with the timer off must close once it is set again
    set_ctrl(1'b0, 10'd0);
    for (int n = 0; n < 4; n++) begin
      queue_sb(random_sb_addr(n), make_sb(compressible_kind()), n % 3 + 1, 8'b11_10_01_00, 0);
    end
    wait_clk(300);

    // Shorter timer, lines just inside and far outside it
    set_ctrl(1'b0, 10'd24);
    wait_drain("timer enabled late");
    for (int n = 0; n < 8; n++) begin
      logic [2047:0] words;
      sb_addr = random_sb_addr(n % 4);
      words   = make_sb(compressible_kind());
      queue_line(sb_addr, 0, words[511:0], 0);
      queue_line(sb_addr, 1, words[1023:512], 8);
      queue_line(sb_addr, 2, words[1535:1024], (n % 2 == 0) ? 24 - TIMER_EARLY - 2 : 24 + TIMER_LATE + 1);
      queue_line(sb_addr, 3, words[2047:1536], 2);
      wait_drain("short timer");
    end

    // Long timers, lines of the four lanes in turn
    // Between them the two settings set every bit from 3 up and clear every
    // bit from 4 up. A lane sees the gap given here plus the three lines of
    // the other lanes.
    for (int setting = 0; setting < 2; setting++) begin
      logic [31:0]   addresses [4];
      logic [2047:0] words [4];
      set_ctrl(1'b0, LONG_IDLE[setting]);
      for (int lane = 0; lane < 4; lane++) begin
        addresses[lane] = random_sb_addr(lane);
        words[lane]     = make_sb(compressible_kind());
      end
      for (int index = 0; index < 4; index++) begin
        int gap;
        case (index)
          1:       gap = int'(LONG_IDLE[setting]) - TIMER_EARLY - 6;
          2:       gap = int'(LONG_IDLE[setting]) + TIMER_LATE + 1;
          3:       gap = 2;
          default: gap = 0;
        endcase
        for (int lane = 0; lane < 4; lane++) begin
          queue_line(addresses[lane], index, words[lane][512*index +: 512], (lane == 0) ? gap : 0);
        end
      end
      wait_drain("long timer");
    end
    set_ctrl(1'b0, CLOSE_IDLE_RESET);

    // Partial SBs closed by a line of another SB in the same lane
    for (int n = 0; n < 12; n++) begin
      int lane;
      lane = n % 4;
      queue_sb(random_sb_addr(lane), make_sb(compressible_kind()), $urandom_range(1, 3), 8'($urandom), 0);
      queue_sb(random_sb_addr(lane), make_sb(compressible_kind()), $urandom_range(1, 4), 8'b11_10_01_00, 1);
    end
    wait_drain("other SB close");

    // Forced raw, then compressed again
    compressed_before = records_by_class[0] + records_by_class[1] + records_by_class[2] + records_by_class[3];
    set_ctrl(1'b1, CLOSE_IDLE_RESET);
    for (int n = 0; n < 8; n++) begin
      queue_full_sb(random_sb_addr(n % 4), compressible_kind(), 0);
    end
    queue_sb(random_sb_addr(1), make_sb(KIND_EQUAL), 2, 8'b11_00, 0);
    wait_drain("force_raw");
    if (records_by_class[0] + records_by_class[1] + records_by_class[2] + records_by_class[3] !=
        compressed_before) begin
      fail("compressed record while CTRL.force_raw was set");
    end
    set_ctrl(1'b0, CLOSE_IDLE_RESET);
    compressed_before = records_by_class[0];
    for (int n = 0; n < 4; n++) begin
      queue_full_sb(random_sb_addr(n), KIND_EQUAL, 0);
    end
    wait_drain("force_raw cleared");
    if (records_by_class[0] != compressed_before + 4) begin
      fail($sformatf("%0d one-beat records after clearing force_raw, expected 4",
                     records_by_class[0] - compressed_before));
    end
  endtask

  task automatic test_same_address();
    logic [31:0]   sb_addr;
    logic [2047:0] words;
    logic [7:0]    order;
    int            count;
    int            raw_before;
    start_up();

    // The same line twice in an open SB
    for (int n = 0; n < 8; n++) begin
      sb_addr = random_sb_addr(n % 4);
      words   = make_sb(compressible_kind());
      queue_line(sb_addr, 0, words[511:0], 0);
      queue_line(sb_addr, n % 2, make_sb(KIND_MIXED) >> (512 * (n % 2)), 0);
      queue_line(sb_addr, 2, words[1535:1024], 0);
      queue_line(sb_addr, 3, words[2047:1536], 0);
    end
    wait_drain("repeated line");

    // The same SB address in consecutive records
    sb_addr = random_sb_addr(2);
    for (int n = 0; n < 6; n++) begin
      queue_full_sb(sb_addr, (n == 3) ? KIND_RANDOM : compressible_kind(), 0);
    end
    queue_sb(sb_addr, make_sb(KIND_BYTE), 2, 8'b10_01, 0);
    queue_full_sb(sb_addr, KIND_HALF, 0);
    wait_drain("same SB address");

    // Every order of the four lines, the lanes in turn
    raw_before = records_by_class[4] + records_by_class[5];
    count = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          if (a != b && a != c && b != c) begin
            order = {2'(6 - a - b - c), 2'(c), 2'(b), 2'(a)};
            queue_sb(random_sb_addr(count % 4), make_sb(compressible_kind()), 4, order, 0);
            count++;
          end
        end
      end
    end
    wait_drain("line orders");
    if (records_by_class[4] + records_by_class[5] != raw_before) begin
      fail("raw record among full SBs written in every line order");
    end
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================

  // Random traffic, outputs held low, then the reset with transfers offered throughout
  task automatic reset_in_traffic(input logic core, input logic apb);
    random_traffic(160, 2, 2, 120);
    wait_clk($urandom_range(10, 120));
    cw_ready_mode = READY_LOW;
    dl_ready_mode = READY_LOW;
    wait_clk($urandom_range(1, 12));
    fork
      if (core) core_reset(RESET_MIN_NS);
      if (apb) apb_reset(RESET_MIN_NS);
    join
    wait_clk($urandom_range(0, 3));
    cw_ready_mode = READY_RANDOM;
    dl_ready_mode = READY_RANDOM;
    wait_clk(40);
    cw_ready_mode = READY_HIGH;
    dl_ready_mode = READY_HIGH;
  endtask

  // The record of a compressible SB tells the force_raw value applied by the core
  task automatic check_core_ctrl(input string what);
    wait_ctrl_settled(what);
    expect_read(ADDR_CTRL, ctrl_value(ctrl_force_raw, ctrl_close_idle), {what, " CTRL"});
    wait_drain(what);
    core_force_raw    = ctrl_force_raw;
    core_close_idle   = ctrl_close_idle;
    core_force_either = 1'b0;
    probe_traffic($urandom_range(0, 3));
    wait_drain(what);
  endtask

  // ==========================================================================
  // Accesses and CTRL writes around a release
  // ==========================================================================

  // A full compressible SB for each lane in turn, so that a line is offered every cycle
  task automatic feed_lines();
    int lane;
    lane = $urandom_range(0, 3);
    while (feeding) begin
      if (write_queue.size() < 8) begin
        queue_full_sb(random_sb_addr(lane), compressible_kind(), 0);
        lane = (lane + 1) % 4;
      end
      wait_clk(1);
    end
  endtask

  // Called 1 ns after a pclk edge, so that the next edge samples the setup phase. pready is read
  // 1 ns ahead of each edge, and the task returns 1 ns after the edge that completes the access.
  task automatic apb_timed(input logic write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output logic error);
    int waited;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    #(PCLK_PERIOD_NS);
    penable = 1'b1;
    #(PCLK_PERIOD_NS - 2.0);
    waited = 0;
    while (!pready && waited < APB_TIMEOUT) begin
      #(PCLK_PERIOD_NS);
      waited++;
    end
    if (!pready) begin
      fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
    end
    read_data = prdata;
    error     = pslverr;
    #2.0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  function automatic string access_name(input int kind);
    case (kind)
      ACCESS_ID:     return "ID read";
      ACCESS_CTRL:   return "CTRL write";
      ACCESS_STATUS: return "STATUS read";
      ACCESS_SNAP:   return "SNAP write";
      default:       return "COUNT read";
    endcase
  endfunction

  // Windows of the specification, section 3.2, by the edge that samples the setup phase. Edge 0
  // is the last edge before the pin rises, still in reset.
  function automatic int release_response(input logic core, input int kind, input int edge_index);
    if (kind == ACCESS_COUNT) begin
      return RESPONSE_ERROR;
    end
    if (!core) begin
      return (edge_index <= 3) ? RESPONSE_ERROR : (edge_index == 4) ? RESPONSE_EITHER : RESPONSE_OKAY;
    end
    if (kind == ACCESS_SNAP) begin
      return (edge_index <= 2) ? RESPONSE_ERROR : (edge_index == 3) ? RESPONSE_EITHER : RESPONSE_OKAY;
    end
    return RESPONSE_OKAY;
  endfunction

  // CTRL write with force_raw toggled, repeated at once while it ends with pslverr
  task automatic toggle_ctrl_at_once(input string what);
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      force_raw_changing();
      data = ctrl_value(!ctrl_force_raw, ctrl_close_idle);
      apb_timed(1'b1, ADDR_CTRL, data, read_data, error);
      tries++;
    end while (error && tries < 16);
    if (error) begin
      fail($sformatf("%s: CTRL write still ends with pslverr after %0d tries", what, tries));
    end else begin
      ctrl_force_raw = data[0];
    end
  endtask

  // The core copy equals the register once ctrl_busy reads 0
  task automatic settle_core_ctrl(input string what);
    wait_ctrl_settled(what);
    core_force_raw    = ctrl_force_raw;
    core_close_idle   = ctrl_close_idle;
    core_force_either = 1'b0;
  endtask

  // One reset of a domain with a line offered every cycle, released with one access whose setup
  // phase is sampled at edge_index. A CTRL write toggling force_raw follows as soon as it is
  // served, and lines count as either CTRL value until ctrl_busy reads 0. Full SBs written after
  // that must use the register's value.
  // rst_n rises at a random point of the pclk cycle, or 0.3 ns or 9.3 ns after the edge for
  // phase 1 and 2. The core chain adds up to two clk cycles, so the early phase is seen at edge 1
  // and the late one at edge 2, the two ends of the SNAP window.
  task automatic release_round(input logic core, input int kind, input int edge_index, input int phase);
    string       what;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] status;
    logic        error;
    logic        snapped;
    int          response;
    int          beats_at_release;
    int          beats_at_snap;
    real         offset;

    case (phase)
      1:       what = " early";
      2:       what = " late";
      default: what = "";
    endcase
    what = {core ? "rst_n" : "presetn", " release", what, ", ", access_name(kind), $sformatf(" at edge %0d", edge_index)};
    feeding = 1'b1;
    fork
      feed_lines();
    join_none
    queue_serial_reads(8, 1);
    wait_clk($urandom_range(20, 60));

    // Assertion
    @(posedge pclk);
    #3.0;
    if (core) begin
      rst_n = 1'b0;
    end else begin
      presetn         = 1'b0;
      ctrl_force_raw  = 1'b0;
      ctrl_close_idle = CLOSE_IDLE_RESET;
      force_raw_changing();
    end
    #(RESET_MIN_NS - PCLK_PERIOD_NS);

    // Release and the access
    write   = (kind == ACCESS_CTRL || kind == ACCESS_SNAP);
    case (kind)
      ACCESS_ID:     address = ADDR_ID;
      ACCESS_CTRL:   address = ADDR_CTRL;
      ACCESS_STATUS: address = ADDR_STATUS;
      ACCESS_SNAP:   address = ADDR_SNAP;
      default:       address = ADDR_COUNT0 + 12'(4 * $urandom_range(0, 5));
    endcase
    data   = (kind == ACCESS_CTRL) ? ctrl_value(!ctrl_force_raw, ctrl_close_idle) : 32'h1;
    case (phase)
      1:       offset = 0.337;
      2:       offset = 9.337;
      default: offset = core ? 0.1 * $urandom_range(2, 96) + 0.037 : 3.0;
    endcase
    beats_at_release = 0;
    @(posedge pclk);
    #1.0;
    fork
      begin
        @(posedge pclk);
        #(offset);
        if (core) begin
          rst_n = 1'b1;
          beats_at_release = cw_transfers;

          // The monitor takes the register's CTRL at the release, and the write may still change it
          wait_clk(2);
          force_raw_changing();
        end else begin
          presetn = 1'b1;
        end
      end
      begin
        repeat (edge_index) begin
          @(posedge pclk);
          #1.0;
        end
        if (kind == ACCESS_CTRL) begin
          force_raw_changing();
        end
        apb_timed(write, address, data, read_data, error);
        beats_at_snap = cw_transfers;
      end
    join

    // Response against its window
    if (error) begin
      $display("%s: pslverr", what);
    end else begin
      $display("%s: served", what);
    end
    response = release_response(core, kind, edge_index);
    if (response == RESPONSE_ERROR && !error) begin
      fail($sformatf("%s: served, pslverr expected", what));
    end
    if (response == RESPONSE_OKAY && error) begin
      fail($sformatf("%s: pslverr, the access must be served", what));
    end
    if (error && read_data != '0) begin
      fail($sformatf("%s: pslverr with read data %h", what, read_data));
    end
    snapped = 1'b0;
    if (!error) begin
      case (kind)
        ACCESS_ID: begin
          if (read_data != ID_VALUE) begin
            fail($sformatf("%s: read %h, expected %h", what, read_data, ID_VALUE));
          end
        end
        ACCESS_CTRL: begin
          ctrl_force_raw = data[0];
        end
        ACCESS_STATUS: begin
          if (read_data[31:3] != '0 || read_data[1:0] != 2'b00) begin
            fail($sformatf("%s: STATUS %h, core_in_reset and snap_valid must be 0", what, read_data));
          end
        end
        ACCESS_SNAP: begin
          snapped = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // CTRL toggled as soon as it is served, unless the access above did it
    if (kind != ACCESS_CTRL || error) begin
      toggle_ctrl_at_once(what);
    end

    // Lines after the settled read must use the register's value
    settle_core_ctrl(what);
    feeding = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      queue_full_sb(random_sb_addr(lane), compressible_kind(), 0);
    end
    wait_drain(what);
    expect_read(ADDR_CTRL, ctrl_value(ctrl_force_raw, ctrl_close_idle), {what, ", CTRL"});
    apb_read(ADDR_STATUS, status, error);
    if (error || status[1] != snapped) begin
      fail($sformatf("%s: STATUS %h pslverr %b, snap_valid %b expected", what, status, error, snapped));
    end

    // Nothing can have been counted between the core release and the snapshot
    if (core && snapped && beats_at_snap == beats_at_release) begin
      for (int n = 0; n < 6; n++) begin
        expect_read(ADDR_COUNT0 + 12'(4 * n), 32'h0, {what, ", COUNT"});
      end
    end
  endtask

  // Every access kind at each edge after the release of one domain
  task automatic release_windows(input logic core);
    int kinds_apb [4]   = '{ACCESS_ID, ACCESS_CTRL, ACCESS_STATUS, ACCESS_SNAP};
    int kinds_core [4]  = '{ACCESS_SNAP, ACCESS_SNAP, ACCESS_COUNT, ACCESS_CTRL};
    int phases_core [4] = '{1, 2, 0, 0};
    int fixed_before [2];
    set_ctrl(1'b0, CLOSE_IDLE_RESET);
    fixed_before = fixed_records;
    for (int edge_index = 0; edge_index < RELEASE_EDGES; edge_index++) begin
      if (core) begin
        foreach (kinds_core[n]) begin
          release_round(1'b1, kinds_core[n], edge_index, phases_core[n]);
        end
      end else begin
        foreach (kinds_apb[n]) begin
          release_round(1'b0, kinds_apb[n], edge_index, 0);
        end
      end
    end

    // The APB reset clears force_raw, so its writes always set it
    if (core && fixed_records[0] == fixed_before[0] || fixed_records[1] == fixed_before[1]) begin
      fail($sformatf("release windows: %0d and %0d full records checked against force_raw 0 and 1",
                     fixed_records[0] - fixed_before[0], fixed_records[1] - fixed_before[1]));
    end
  endtask

  // CTRL writes toggling force_raw while a line is offered every cycle. The records of the lines
  // accepted after each settled read leave before the next write makes them either again.
  task automatic ctrl_toggles_in_traffic(input int count);
    logic error;
    logic value;
    int   fixed_before [2];
    fixed_before = fixed_records;
    feeding = 1'b1;
    fork
      feed_lines();
    join_none
    for (int n = 0; n < count; n++) begin
      wait_clk($urandom_range(10, 40));
      force_raw_changing();
      value = !ctrl_force_raw;
      apb_write(ADDR_CTRL, ctrl_value(value, ctrl_close_idle), error);
      if (error) begin
        fail("CTRL write in traffic ended with pslverr");
      end
      ctrl_force_raw = value;
      settle_core_ctrl("CTRL write in traffic");
      wait_clk(150);
    end
    feeding = 1'b0;
    wait_drain("CTRL writes in traffic");
    if (fixed_records[0] == fixed_before[0] || fixed_records[1] == fixed_before[1]) begin
      fail($sformatf("CTRL writes in traffic: %0d and %0d full records checked against force_raw 0 and 1",
                     fixed_records[0] - fixed_before[0], fixed_records[1] - fixed_before[1]));
    end
  endtask

  task automatic test_core_reset();
    logic        error;
    logic [31:0] data;
    start_up();

    // Mid-traffic from random states
    for (int n = 0; n < 3; n++) begin
      if (n == 1) begin
        set_ctrl(1'b1, CLOSE_IDLE_RESET);
      end
      reset_in_traffic(1'b1, 1'b0);
      check_core_ctrl($sformatf("traffic reset %0d", n));
    end

    // Every cycle of a CTRL transfer
    for (int offset = 0; offset < 12; offset++) begin
      logic force_raw;
      force_raw = (offset % 3 != 2);
      fork
        begin
          apb_write(ADDR_CTRL, ctrl_value(force_raw, CLOSE_IDLE_RESET - 10'(8 * (offset % 2))), error);
          if (error) begin
            fail("CTRL write ended with pslverr during a core reset");
          end
          ctrl_force_raw  = force_raw;
          ctrl_close_idle = CLOSE_IDLE_RESET - 10'(8 * (offset % 2));
        end
        begin
          wait_pclk(offset);
          wait_clk($urandom_range(0, 10));
          core_reset(RESET_MIN_NS);
          expect_write_ready($sformatf("CTRL offset %0d", offset));
        end
        begin
          queue_line(random_sb_addr(1), 0, make_sb(KIND_MIXED) >> 0, 0);
          queue_reads(2, 0);
        end
      join
      check_core_ctrl($sformatf("CTRL offset %0d", offset));
    end

    // Every cycle of a SNAP transfer
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          apb_write(ADDR_SNAP, 32'h1, error);
        end
        begin
          wait_pclk(offset);
          wait_clk($urandom_range(0, 10));
          core_reset(RESET_MIN_NS);
          expect_write_ready($sformatf("SNAP offset %0d", offset));
        end
      join
      wait_ctrl_settled($sformatf("SNAP offset %0d", offset));
      apb_read(ADDR_STATUS, data, error);
      if (data[1]) begin
        fail($sformatf("SNAP offset %0d: snap_valid survived a core reset", offset));
      end
      expect_slverr(1'b0, ADDR_COUNT0 + 12'(4 * (offset % 6)), "COUNT after core reset");
      check_core_ctrl($sformatf("SNAP offset %0d", offset));
      apb_write(ADDR_SNAP, 32'h1, error);
      if (error) begin
        fail("SNAP after a core reset ended with pslverr");
      end
      expect_read(ADDR_COUNT0 + 12'(4 * (offset % 6)), 32'(records_by_class[offset % 6]), "COUNT after SNAP");
    end

    // SNAP start and core reset a whole number of clk cycles apart
    // In the early steps the reset reaches the APB domain in the cycle after
    // the SNAP setup, before the request is raised.
    for (int step = 0; step < 12; step++) begin
      wait_pclk(1);
      #1.0;
      fork
        apb_write(ADDR_SNAP, 32'h1, error);
        begin
          wait_clk(step);
          core_reset(RESET_MIN_NS);
        end
      join
      wait_ctrl_settled($sformatf("SNAP step %0d", step));
      apb_read(ADDR_STATUS, data, error);
      if (error || data[1]) begin
        fail($sformatf("SNAP step %0d: STATUS %h pslverr %b, snap_valid must be clear after a core reset", step,
                       data, error));
      end
      check_core_ctrl($sformatf("SNAP step %0d", step));
    end

    // Core-domain registers while the core is held in reset
    fork
      core_reset(RESET_MIN_NS * 4);
      begin
        wait_pclk(12);
        expect_slverr(1'b1, ADDR_SNAP, "SNAP in core reset");
        expect_slverr(1'b0, ADDR_COUNT0, "COUNT in core reset");
        apb_read(ADDR_STATUS, data, error);
        if (error || !data[0]) begin
          fail($sformatf("STATUS %h pslverr %b in core reset, core_in_reset expected", data, error));
        end
      end
    join
    check_core_ctrl("long reset");

    release_windows(1'b1);
  endtask

  task automatic test_apb_reset();
    logic        error;
    logic [31:0] data;
    start_up();

    // Mid-traffic, CTRL back at its reset value afterwards
    for (int n = 0; n < 3; n++) begin
      set_ctrl(1'b1, 10'd40);
      reset_in_traffic(1'b0, 1'b1);
      check_core_ctrl($sformatf("traffic APB reset %0d", n));
    end

    // Every cycle of a CTRL transfer
    for (int offset = 0; offset < 12; offset++) begin
      wait_drain("before APB reset");
      set_ctrl(1'b0, CLOSE_IDLE_RESET);
      fork
        begin
          apb_write(ADDR_CTRL, ctrl_value(1'b1, 10'd48), error);
        end
        begin
          wait_pclk(offset);
          apb_reset(RESET_MIN_NS);
          expect_write_ready($sformatf("APB reset offset %0d", offset));
        end
      join

      // Accesses in the reset and in the first cycle after it
      check_core_ctrl($sformatf("APB reset offset %0d", offset));
    end

    // Accesses while presetn is held, and right after it
    fork
      apb_reset(RESET_MIN_NS * 3);
      begin
        wait_pclk(6);
        expect_slverr(1'b0, ADDR_ID, "ID in APB reset");
        expect_slverr(1'b1, ADDR_CTRL, "CTRL in APB reset");
        expect_slverr(1'b0, ADDR_STATUS, "STATUS in APB reset");
      end
      begin
        queue_full_sb(random_sb_addr(3), KIND_HALF, 0);
        queue_reads(8, 2);
      end
    join
    apb_read(ADDR_ID, data, error);
    if (!error && data != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after APB reset gave %h", data));
    end
    check_core_ctrl("APB reset held");

    // SNAP across an APB reset
    fork
      apb_write(ADDR_SNAP, 32'h1, error);
      begin
        wait_pclk(2);
        apb_reset(RESET_MIN_NS);
      end
    join
    wait_ctrl_settled("SNAP and APB reset");
    apb_write(ADDR_SNAP, 32'h1, error);
    if (error) begin
      fail("SNAP after APB reset ended with pslverr");
    end
    for (int n = 0; n < 6; n++) begin
      expect_read(ADDR_COUNT0 + 12'(4 * n), 32'(records_by_class[n]), "COUNT after APB reset");
    end

    release_windows(1'b0);
    ctrl_toggles_in_traffic(6);
  endtask

  // ==========================================================================
  // Return from scan shift
  // ==========================================================================

  // Shift with random scan_in, then both resets at their minimum lengths, overlapping by a random
  // amount. The RTL has no chains, so its flops take random values at the start of the run
  // (+verilator+rand+reset+2), and the shift clocks them with every gate open. In a netlist the
  // shift fills the chains.
  task automatic scan_shift();
    int rand_reset;
    if (!$value$plusargs("verilator+rand+reset+%d", rand_reset) || rand_reset != 2) begin
      fail("the return from scan shift needs +verilator+rand+reset+2 for random flop values");
    end
    rst_n         = 1'b1;
    presetn       = 1'b1;
    scan_en       = 1'b1;
    cw_ready_mode = READY_RANDOM;
    dl_ready_mode = READY_RANDOM;
    fork
      repeat (SHIFT_CYCLES) begin
        @(posedge clk);
        scan_in[7:0] <= 8'($urandom);
      end
      repeat (SHIFT_CYCLES) begin
        @(posedge pclk);
        scan_in[8] <= 1'($urandom);
      end
    join
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic return_from_scan();
    logic [31:0] sb_addr;
    logic        error;
    real         apb_start;
    int          rate;
    int          stalls_before;
    int          beats_before;
    scan_shift();
    wait_pclk(2);

    // Both resets, each low for exactly its minimum
    ctrl_force_raw    = 1'b0;
    ctrl_close_idle   = CLOSE_IDLE_RESET;
    core_force_raw    = 1'b0;
    core_close_idle   = CLOSE_IDLE_RESET;
    core_force_either = 1'b0;
    cw_ready_mode     = READY_HIGH;
    dl_ready_mode     = READY_HIGH;
    apb_start         = 0.1 * $urandom_range(0, 1400) - 70.0;
    fork
      begin
        if (apb_start < 0.0) #(-apb_start);
        rst_n = 1'b0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
      begin
        if (apb_start > 0.0) #(apb_start);
        presetn = 1'b0;
        #(RESET_MIN_NS);
        presetn = 1'b1;
      end
    join
    $display("return from scan: presetn asserted %0.1f ns after rst_n", apb_start);
    expect_write_ready("return from scan");
    wait_ctrl_settled("return from scan");
    expect_read(ADDR_CTRL, ctrl_value(1'b0, CLOSE_IDLE_RESET), "CTRL after scan");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after scan");
    expect_slverr(1'b0, ADDR_COUNT0, "COUNT after scan");

    // Sequential full SBs and reads a line a cycle: every lane credit at its stage depth
    sb_addr = random_sb_addr(0);
    for (int n = 0; n < 160; n++) begin
      queue_full_sb(sb_addr + 32'(n), (n % 8 == 5) ? KIND_RANDOM : compressible_kind(), 0);
    end
    queue_reads(600, 0);
    window_cycles      = 0;
    window_write_lines = 0;
    window_read_lines  = 0;
    wait_clk(100);
    window_open = 1'b1;
    wait_clk(400);
    window_open = 1'b0;
    rate = (1000 * window_write_lines) / window_cycles;
    if (rate < 990 || (1000 * window_read_lines) / window_cycles < 990) begin
      fail($sformatf("after scan: %0d write and %0d read lines per 1000 cycles, at least 990 expected", rate,
                     (1000 * window_read_lines) / window_cycles));
    end
    wait_drain("scan, sequential SBs");

    // Four lanes behind a stopped cw port: the cw credit lets a beat leave every cycle
    cw_ready_mode = READY_LOW;
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 3; n++) begin
        queue_full_sb(random_sb_addr(lane), KIND_RANDOM, 0);
      end
    end
    wait_clk(400);
    cw_ready_mode = READY_HIGH;
    beats_before  = cw_transfers;
    while (cw_transfers == beats_before) begin
      wait_clk(1);
    end
    window_cycles   = 0;
    window_cw_beats = 0;
    window_open     = 1'b1;
    wait_clk(24);
    window_open = 1'b0;
    if (window_cw_beats != window_cycles) begin
      fail($sformatf("after scan: %0d cw beats in %0d cycles with four lanes waiting", window_cw_beats,
                     window_cycles));
    end
    wait_drain("scan, cw backlog");

    // One lane at a time until wr_ready falls: no lane credit above its stage depth
    for (int lane = 0; lane < 4; lane++) begin
      stalls_before = stall_count;
      cw_ready_mode = READY_LOW;
      sb_addr       = random_sb_addr(lane);
      for (int n = 0; n < 20; n++) begin
        queue_full_sb(sb_addr + 32'(4 * n), compressible_kind(), 0);
      end
      wait_clk(500);
      if (stall_count == stalls_before) begin
        fail($sformatf("after scan, lane %0d: wr_ready never held a line back", lane));
      end
      cw_ready_mode = READY_TOGGLE;
      wait_drain($sformatf("scan, lane %0d backlog", lane));
      cw_ready_mode = READY_HIGH;
    end

    // Random traffic and stalls through every buffer, then the counters from zero. The idle
    // timer is off as in the stalls run, because the join tracking takes a line joined by the
    // timer as certain even when a later stall may have delayed it past the timer.
    set_ctrl(1'b0, 10'd0);
    cw_ready_mode = READY_RANDOM;
    dl_ready_mode = READY_RANDOM;
    random_traffic(400, 2, 2, 300);
    while (write_queue.size() != 0 || read_queue.size() != 0) begin
      wait_clk(1);
    end
    cw_ready_mode = READY_HIGH;
    dl_ready_mode = READY_HIGH;
    drain_all("scan, random traffic");
    apb_write(ADDR_SNAP, 32'h1, error);
    if (error) begin
      fail("SNAP after scan ended with pslverr");
    end
    for (int n = 0; n < 6; n++) begin
      expect_read(ADDR_COUNT0 + 12'(4 * n), 32'(records_by_class[n]), $sformatf("COUNT%0d after scan", n));
    end
  endtask

  task automatic test_both_resets();
    logic        error;
    logic [31:0] data;
    return_from_scan();
    for (int n = 0; n < 6; n++) begin
      set_ctrl(1'b1, 10'd32);
      random_traffic(120, 2, 2, 80);
      wait_clk($urandom_range(10, 100));
      cw_ready_mode = READY_LOW;
      dl_ready_mode = READY_LOW;
      fork
        begin
          if (n % 3 == 1) wait_pclk(4);
          core_reset(RESET_MIN_NS);
        end
        begin
          if (n % 3 == 2) wait_pclk(4);
          apb_reset(RESET_MIN_NS);
        end
        begin
          if (n >= 3) begin
            apb_write(ADDR_CTRL, ctrl_value(1'b1, 10'd20), error);
          end
        end
      join
      expect_write_ready($sformatf("both resets %0d", n));
      ctrl_force_raw  = 1'b0;
      ctrl_close_idle = CLOSE_IDLE_RESET;
      core_force_raw  = 1'b0;
      core_close_idle = CLOSE_IDLE_RESET;
      cw_ready_mode = READY_HIGH;
      dl_ready_mode = READY_HIGH;
      check_core_ctrl($sformatf("both resets %0d", n));
      apb_read(ADDR_STATUS, data, error);
      if (error || data[1]) begin
        fail($sformatf("STATUS %h pslverr %b after both resets", data, error));
      end
    end
  endtask

  // ==========================================================================
  // First access after a reset
  // ==========================================================================

  // Both output pins are held low at the end, so lines, records and reads stay inside
  task automatic traffic_in_flight(input string what);
    cw_hold       = 0;
    dl_hold       = 0;
    cw_ready_mode = READY_RANDOM;
    dl_ready_mode = READY_RANDOM;
    random_traffic(40, 2, 1, 0);
    while (write_queue.size() != 0) begin
      wait_clk(1);
    end
    cw_ready_mode = READY_LOW;
    dl_ready_mode = READY_LOW;
    queue_serial_reads(12, 0);
    wait_clk($urandom_range(6, 14));
    if (pending_lines.size() == 0 || read_expected.size() == 0) begin
      fail($sformatf("%s: %0d lines and %0d reads in flight, the reset must meet both", what,
                     pending_lines.size(), read_expected.size()));
    end
  endtask

  task automatic count_to_ready(input logic write, output int cycles);
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!(write ? wr_ready : rb_ready) && cycles < 400);
  endtask

  // Kind 0 is the core reset, 1 the APB reset and 2 both. For both, order 0 releases them
  // together, 1 the core first and 2 the APB reset first.
  task automatic first_access_round(input int kind, input int order, input logic force_raw);
    string what;
    logic  core;
    logic  apb;
    real   phase;
    int    lane;
    int    timed_before;
    int    read_before;
    int    rb_cycles;
    int    wr_cycles;

    core  = (kind != 1);
    apb   = (kind != 0);
    phase = 0.1 + 0.1 * $urandom_range(0, 8);
    case (kind)
      0:       what = $sformatf("core reset, force_raw %b", force_raw);
      1:       what = $sformatf("APB reset, force_raw %b", force_raw);
      default: what = $sformatf("both resets, order %0d", order);
    endcase
    set_ctrl(force_raw, 10'd24);
    traffic_in_flight(what);

    // Assertion, then the outputs open so that work which survives can leave
    fork
      if (core) begin
        @(posedge clk);
        #(clk_period_ns * phase);
        rst_n = 1'b0;
      end
      if (apb) begin
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        ctrl_force_raw  = 1'b0;
        ctrl_close_idle = CLOSE_IDLE_RESET;
        force_raw_changing();
      end
    join
    cw_ready_mode = READY_HIGH;
    dl_ready_mode = READY_HIGH;
    #(APB_RESET_SEEN_NS);
    if (apb) begin
      core_force_raw    = 1'b0;
      core_close_idle   = CLOSE_IDLE_RESET;
      core_force_either = 1'b0;
    end

    // Offered from now on, so a line and a read wait at each port for its first open cycle
    lane = $urandom_range(0, 3);
    queue_full_sb(random_sb_addr(lane), KIND_BYTE, 0);
    queue_full_sb(random_sb_addr((lane + 1) % 4), KIND_HALF, 0);
    if (core) begin
      queue_serial_reads(16, 0);
    end
    #(RESET_MIN_NS - APB_RESET_SEEN_NS + $urandom_range(0, 30));

    // Release, and from here every line read meets a clear read path
    fork
      if (core) begin
        if (order == 2) begin
          wait_clk($urandom_range(1, 40));
        end
        @(posedge clk);
        #(clk_period_ns * phase);
        rst_n = 1'b1;
        fork
          count_to_ready(1'b0, rb_cycles);
          begin
            wait_clk(2);
            timed_before = timed_reads;
            read_before  = lines_read;
          end
        join
      end
      if (apb) begin
        if (order == 1) begin
          wait_pclk($urandom_range(1, 4));
        end
        @(posedge pclk);
        if (!core) begin
          queue_serial_reads(16, 0);
        end
        #3.0;
        presetn = 1'b1;
        if (!core) begin
          wait_clk(2);
          timed_before = timed_reads;
          read_before  = lines_read;
        end
      end
    join

    // wr_ready counts from the later release
    fork
      count_to_ready(1'b1, wr_cycles);
      expect_write_ready(what);
    join
    if (core) begin
      $display("%s: rb_ready %0d cycles after the core release, wr_ready %0d cycles after the later release", what,
               rb_cycles, wr_cycles);
    end else begin
      $display("%s: wr_ready %0d cycles after the release", what, wr_cycles);
    end
    wait_drain(what);
    if (lines_read == read_before || timed_reads - timed_before != lines_read - read_before) begin
      fail($sformatf("%s: %0d of %0d reads after the release were timed", what, timed_reads - timed_before,
                     lines_read - read_before));
    end
  endtask

  task automatic test_first_cycle_reset();
    start_up();
    for (int round = 0; round < 18; round++) begin
      first_access_round(round % 3, (round / 3) % 3, (round / 3) % 2 == 0);
    end
    set_ctrl(1'b0, CLOSE_IDLE_RESET);
  endtask

  task automatic test_registers();
    logic        error;
    logic [31:0] data;
    int          expected [6];
    start_up();

    // Identity, CTRL and STATUS
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, ctrl_value(1'b0, CLOSE_IDLE_RESET), "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    set_ctrl(1'b1, 10'd1000);
    expect_read(ADDR_CTRL, ctrl_value(1'b1, 10'd1000), "CTRL read-back");
    set_ctrl(1'b0, 10'd333);
    expect_read(ADDR_CTRL, ctrl_value(1'b0, 10'd333), "CTRL read-back");
    set_ctrl(1'b0, CLOSE_IDLE_RESET);

    // Back-to-back transfers
    apb_keep_selected = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "ID back to back");
    expect_read(ADDR_CTRL, ctrl_value(1'b0, CLOSE_IDLE_RESET), "CTRL back to back");
    apb_write(ADDR_CTRL, ctrl_value(1'b1, 10'd555), error);
    if (error) begin
      fail("CTRL write back to back ended with pslverr");
    end
    expect_read(ADDR_CTRL, ctrl_value(1'b1, 10'd555), "CTRL read-back back to back");
    expect_slverr(1'b0, 12'h030, "unmapped back to back");
    expect_read(ADDR_ID, ID_VALUE, "ID after an error back to back");
    apb_release();
    set_ctrl(1'b0, CLOSE_IDLE_RESET);

    // Unmapped offsets
    expect_slverr(1'b0, 12'h028, "unmapped");
    expect_slverr(1'b1, 12'h02C, "unmapped");
    expect_slverr(1'b0, 12'h400, "unmapped");
    expect_slverr(1'b1, 12'hFFC, "unmapped");
    expect_slverr(1'b0, ADDR_CTRL + 12'd2, "unaligned");
    expect_slverr(1'b1, ADDR_ID, "write to ID");
    expect_slverr(1'b1, ADDR_STATUS, "write to STATUS");
    expect_slverr(1'b1, ADDR_COUNT0 + 12'd4, "write to COUNT1");
    expect_slverr(1'b0, ADDR_SNAP, "read of SNAP");
    expect_read(ADDR_ID, ID_VALUE, "ID after refused writes");
    expect_slverr(1'b0, ADDR_COUNT0 + 12'd8, "COUNT before any SNAP");

    // Records of every size class, a different number of each
    for (int size = 0; size < 6; size++) begin
      for (int n = 0; n <= size; n++) begin
        int kind;
        int lane;
        lane = (size + n) % 4;
        case (size)
          0:       kind = KIND_EQUAL;
          1:       kind = KIND_BYTE;
          2:       kind = KIND_HALF;
          3:       kind = KIND_WIDE;
          default: kind = KIND_RANDOM;
        endcase
        queue_sb(random_sb_addr(lane), make_sb(kind), (size == 5) ? 2 : 4, 8'b11_10_01_00, 0);
      end
    end
    wait_drain("size classes");
    for (int n = 0; n < 6; n++) begin
      if (records_by_class[n] != n + 1) begin
        fail($sformatf("generator gave %0d records of size class %0d, expected %0d", records_by_class[n], n,
                       n + 1));
      end
    end
    apb_write(ADDR_SNAP, 32'h1, error);
    if (error) begin
      fail("SNAP ended with pslverr");
    end
    expect_read(ADDR_STATUS, 32'h2, "STATUS after SNAP");
    for (int n = 0; n < 6; n++) begin
      expect_read(ADDR_COUNT0 + 12'(4 * n), 32'(records_by_class[n]), $sformatf("COUNT%0d", n));
      expected[n] = records_by_class[n];
    end

    // Snapshot holds until the next SNAP
    queue_full_sb(random_sb_addr(0), KIND_EQUAL, 0);
    queue_full_sb(random_sb_addr(1), KIND_RANDOM, 0);
    wait_drain("more records");
    apb_write(ADDR_SNAP, 32'h0, error);
    expect_read(ADDR_COUNT0, 32'(expected[0]), "COUNT0 without a new SNAP");
    expect_read(ADDR_COUNT0 + 12'd16, 32'(expected[4]), "COUNT4 without a new SNAP");
    apb_write(ADDR_SNAP, 32'h1, error);
    for (int n = 0; n < 6; n++) begin
      expect_read(ADDR_COUNT0 + 12'(4 * n), 32'(records_by_class[n]), $sformatf("COUNT%0d new SNAP", n));
    end

    // Back-to-back SNAP
    queue_full_sb(random_sb_addr(2), KIND_HALF, 0);
    queue_sb(random_sb_addr(3), make_sb(KIND_BYTE), 3, 8'b10_01_00, 0);
    wait_drain("records before back-to-back SNAP");
    apb_keep_selected = 1'b1;
    for (int n = 0; n < 2; n++) begin
      apb_write(ADDR_SNAP, 32'h1, error);
      if (error) begin
        fail($sformatf("SNAP %0d of a back-to-back pair ended with pslverr", n));
      end
    end
    apb_release();
    expect_read(ADDR_STATUS, 32'h2, "STATUS after back-to-back SNAP");
    for (int n = 0; n < 6; n++) begin
      expect_read(ADDR_COUNT0 + 12'(4 * n), 32'(records_by_class[n]), $sformatf("COUNT%0d back to back", n));
    end

    // A COUNT read that meets a core reset gives pslverr or the right value
    for (int offset = 0; offset < 8; offset++) begin
      int which;
      which = offset % 6;
      for (int n = 0; n <= which; n++) begin
        queue_sb(random_sb_addr(n % 4), make_sb(KIND_MIXED), $urandom_range(1, 4), 8'b11_10_01_00, 0);
      end
      wait_drain("COUNT reset traffic");
      apb_write(ADDR_SNAP, 32'h1, error);
      if (error) begin
        fail("SNAP before a COUNT read ended with pslverr");
      end
      expected[which] = records_by_class[which];
      fork
        begin
          apb_read(ADDR_COUNT0 + 12'(4 * which), data, error);
          if (!error && data != 32'(expected[which])) begin
            fail($sformatf("COUNT%0d read across a core reset gave %0d, expected %0d or pslverr", which,
                           data, expected[which]));
          end
        end
        begin
          wait_pclk(offset / 2);
          wait_clk((offset % 2) * 5 + $urandom_range(0, 4));
          core_reset(RESET_MIN_NS);
        end
      join
      wait_ctrl_settled("COUNT reset");
      expect_slverr(1'b0, ADDR_COUNT0 + 12'(4 * which), "COUNT after core reset");
    end
  endtask

  // ==========================================================================
  // Raw SBs at the lane limit
  // ==========================================================================

  // Full compressible SBs under force_raw, each line offered as soon as wr_ready allows, the SBs
  // taken in turn by the given lanes. Returns the cw beats and wr lines per 1000 cycles of a window
  // after the warm-up.
  task automatic raw_sb_stream(input int lanes_used [2], input int lane_count, output int beat_rate,
                               output int line_rate);
    logic [31:0] addresses [2];
    int          sb_count;
    for (int n = 0; n < lane_count; n++) begin
      addresses[n] = random_sb_addr(lanes_used[n]);
    end
    sb_count = (lane_count == 2) ? 340 : 170;
    for (int n = 0; n < sb_count; n++) begin
      queue_full_sb(addresses[n % lane_count] + 32'(4 * (n / lane_count)), compressible_kind(), 0);
    end
    wait_clk(RATE_WARMUP);
    window_cycles      = 0;
    window_write_lines = 0;
    window_cw_beats    = 0;
    window_open        = 1'b1;
    wait_clk(1000);
    window_open = 1'b0;
    beat_rate   = (1000 * window_cw_beats) / window_cycles;
    line_rate   = (1000 * window_write_lines) / window_cycles;
    wait_drain("raw SB stream");
  endtask

  task automatic test_raw_pairs();
    int pairs [4][2] = '{'{0, 1}, '{2, 3}, '{1, 2}, '{3, 0}};
    int beat_rate;
    int line_rate;
    int lowest;
    int fixed_before;
    start_up();
    set_ctrl(1'b1, CLOSE_IDLE_RESET);
    fixed_before = fixed_records[1];

    // Two lanes, each at a raw SB every 8 cycles, fill cw
    lowest = 1000;
    foreach (pairs[n]) begin
      raw_sb_stream(pairs[n], 2, beat_rate, line_rate);
      $display("lanes %0d and %0d: %0d cw beats and %0d lines per 1000 cycles", pairs[n][0], pairs[n][1],
               beat_rate, line_rate);
      if (beat_rate < 995) begin
        fail($sformatf("lanes %0d and %0d with raw full SBs: %0d cw beats per 1000 cycles, at least 995 expected",
                       pairs[n][0], pairs[n][1], beat_rate));
      end
      lowest = (beat_rate < lowest) ? beat_rate : lowest;
    end
    $display("FIGURE raw_pair_cw_beats_per_kcycle %0d", lowest);

    // One lane alone takes half a line a cycle
    raw_sb_stream('{$urandom_range(0, 3), 0}, 1, beat_rate, line_rate);
    $display("FIGURE raw_one_lane_cw_beats_per_kcycle %0d", beat_rate);
    if (line_rate < 495 || beat_rate < 495) begin
      fail($sformatf("one lane with raw full SBs: %0d lines and %0d cw beats per 1000 cycles, at least 495 expected",
                     line_rate, beat_rate));
    end
    if (fixed_records[1] - fixed_before < 600) begin
      fail($sformatf("%0d full records checked against force_raw 1", fixed_records[1] - fixed_before));
    end
  endtask

  // ==========================================================================
  // ctrl_busy through a core reset
  // ==========================================================================

  // STATUS read with psel held from the previous read, so that setup phases fall on every second
  // pclk edge. Called 1 ns after a pclk edge, returns 1 ns after the access edge with the time of
  // the setup edge, whose state the data shows.
  task automatic status_back_to_back(output logic [31:0] data, output realtime sampled);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = ADDR_STATUS;
    sampled = $realtime + PCLK_PERIOD_NS - 1.0;
    #(PCLK_PERIOD_NS);
    penable = 1'b1;
    #(PCLK_PERIOD_NS - 2.0);
    if (!pready || pslverr) begin
      fail($sformatf("STATUS read back to back: pready %b pslverr %b, an OKAY with no wait expected", pready,
                     pslverr));
    end
    data = prdata;
    #2.0;
  endtask

  // rst_n alone, low for its minimum and 2 ns more, with STATUS read back to back from the
  // assertion. From the first read that shows the core in reset, ctrl_busy must read 1 until the
  // core has received CTRL again, which wr_ready shows, and 0 from then on. A full SB offered from
  // the release and a partial SB whose lines lie 80 cycles apart show the core's force_raw and
  // close_idle.
  task automatic busy_round(input int round, input real offset, output logic busy_in_reset,
                            output logic busy_early, output logic busy_again);
    string         what;
    logic [31:0]   status;
    string         notes;
    realtime       sampled;
    realtime       edge_time;
    realtime       released;
    realtime       ready_at;
    real           phase;
    logic          ready_seen;
    logic          reset_seen;
    logic          left_idle;
    int            reads;
    int            reset_reads;
    int            settled_read;
    logic [31:0]   sb_addr;
    logic [2047:0] words;

    what          = $sformatf("busy round %0d", round);
    busy_in_reset = 1'b0;
    busy_early    = 1'b0;
    busy_again    = 1'b0;
    ready_seen    = 1'b0;
    released      = 0.0;
    ready_at      = 0.0;
    @(posedge pclk);
    edge_time = $realtime;
    #1.0;
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        #(RESET_MIN_NS + 2.0);
        rst_n    = 1'b1;
        released = $realtime;
        do begin
          @(posedge clk);
        end while (!wr_ready && $realtime - released < 400.0);
        ready_at   = $realtime;
        ready_seen = wr_ready;
      end

      // Queued once the port has closed, so the SB is offered from the release
      begin
        #(offset + PCLK_PERIOD_NS);
        queue_full_sb(random_sb_addr($urandom_range(0, 3)), KIND_BYTE, 0);
      end

      begin
        if (round % 2 == 1) begin
          #(PCLK_PERIOD_NS);
        end
        reads        = 0;
        reset_reads  = 0;
        settled_read = -1;
        reset_seen   = 1'b0;
        left_idle    = 1'b0;
        while (reads < 40 && !(settled_read >= 0 && reads - settled_read > 3)) begin
          status_back_to_back(status, sampled);
          if (status[31:3] != '0 || status[1]) begin
            fail($sformatf("%s: STATUS %h, only core_in_reset and ctrl_busy may be set", what, status));
          end
          if (status[0]) begin
            reset_seen = 1'b1;
            reset_reads++;
            if (left_idle || settled_read >= 0) begin
              fail($sformatf("%s: core_in_reset read 1 again at read %0d", what, reads));
            end
          end
          if (reset_seen && status[2] && left_idle) begin
            busy_again = 1'b1;
          end
          if (reset_seen && !status[2]) begin
            if (status[0]) begin
              busy_in_reset = 1'b1;
            end else begin
              left_idle = 1'b1;
              if (!ready_seen || sampled < ready_at) begin
                busy_early = 1'b1;
              end else if (settled_read < 0) begin
                settled_read = reads;
              end
            end
          end
          reads++;
        end
        psel    = 1'b0;
        penable = 1'b0;
        if (!reset_seen || settled_read < 0) begin
          fail($sformatf("%s: %0d reads, %0d with core_in_reset, ctrl_busy never read 0 after CTRL arrived",
                         what, reads, reset_reads));
        end
      end
    join
    if (!ready_seen) begin
      fail($sformatf("%s: wr_ready still low 400 ns after the release", what));
    end
    notes = "";
    if (busy_in_reset) begin
      notes = {notes, ", ctrl_busy 0 in reset"};
    end
    if (busy_early) begin
      notes = {notes, ", ctrl_busy 0 before CTRL arrived"};
    end
    if (busy_again) begin
      notes = {notes, ", ctrl_busy 1 after 0"};
    end
    phase = (released - edge_time) - PCLK_PERIOD_NS * $floor((released - edge_time) / PCLK_PERIOD_NS);
    $display("%s: released %0.2f ns after a pclk edge, %0d reads in reset, wr_ready after %0.1f ns, ctrl_busy 0 from read %0d%s",
             what, phase, reset_reads, ready_at - released, settled_read, notes);

    // The records show the core's CTRL: a raw full SB and a partial SB joined across 80 idle cycles
    sb_addr = random_sb_addr($urandom_range(0, 3));
    words   = make_sb(KIND_BYTE);
    queue_line(sb_addr, 0, words[511:0], 0);
    queue_line(sb_addr, 1, words[1023:512], 80);
    wait_drain(what);
    if (records_by_class[4] != 1 || records_by_class[5] != 1 || records_by_class[0] + records_by_class[1] +
        records_by_class[2] + records_by_class[3] != 0) begin
      fail($sformatf("%s: records of classes %p after the reset, one raw full and one raw partial expected", what,
                     records_by_class));
    end
  endtask

  task automatic test_reset_busy();
    int   in_reset;
    int   early;
    int   again;
    logic busy_in_reset;
    logic busy_early;
    logic busy_again;
    start_up();
    set_ctrl(1'b1, 10'd100);
    in_reset = 0;
    early    = 0;
    again    = 0;
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      busy_round(round, 0.137 + 0.4 * round, busy_in_reset, busy_early, busy_again);
      in_reset += int'(busy_in_reset);
      early    += int'(busy_early);
      again    += int'(busy_again);
    end
    expect_read(ADDR_CTRL, ctrl_value(1'b1, 10'd100), "CTRL after the busy rounds");
    if (in_reset != 0) begin
      fail($sformatf("ctrl_busy read 0 with the core in reset in %0d of %0d resets", in_reset, BUSY_ROUNDS));
    end
    if (early != 0) begin
      fail($sformatf("ctrl_busy read 0 before the core had CTRL in %0d of %0d resets", early, BUSY_ROUNDS));
    end
    if (again != 0) begin
      fail($sformatf("ctrl_busy read 0 out of reset and then 1 in %0d of %0d resets", again, BUSY_ROUNDS));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":          test_workload();
      "stalls":            test_stalls();
      "random_lines":      test_random_lines();
      "raw_partial":       test_raw_partial();
      "same_address":      test_same_address();
      "core_reset":        test_core_reset();
      "apb_reset":         test_apb_reset();
      "both_resets":       test_both_resets();
      "first_cycle_reset": test_first_cycle_reset();
      "registers":         test_registers();
      "raw_pairs":         test_raw_pairs();
      "reset_busy":        test_reset_busy();
      default:             fail($sformatf("unknown test %s", name));
    endcase
    drain_all({"end of ", name});
  endtask

  initial begin
    int seed;
    int first;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = '0;
    end
    for (int n = 0; n < 6; n++) begin
      records_by_class[n] = 0;
    end

    // Tests joined by '+' run one after another, each from its own start-up, because the sign-off
    // tool allows a bench twelve runs
    first = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == "+") begin
        run_test(test_name.substr(first, n - 1));
        first = n + 1;
      end
    end

    $display("lines written %0d, lines read %0d (%0d timed), cycles %0d", lines_written, lines_read, timed_reads,
             cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
