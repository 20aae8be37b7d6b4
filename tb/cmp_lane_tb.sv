// ============================================================================
// cmp_lane_tb.sv  Self-checking testbench of the compress lane
// ============================================================================

module cmp_lane_tb;

  import cmp_pkg::*;
  import cmp_model_pkg::*;

  // ==========================================================================
  // Clock, run options and watchdog
  // ==========================================================================

  // The idle timer may close an SB a cycle or two either side of cfg_close_idle,
  // so the bench predicts a close only outside this margin.
  localparam int  IDLE_MARGIN     = 3;
  localparam int  WATCHDOG_CYCLES = 50000;
  localparam int  READY_HIGH      = 0;
  localparam int  READY_LOW       = 1;
  localparam int  READY_RANDOM    = 2;

  real         period_ns = 0.888;
  string       test_name = "line_order";
  int unsigned seed      = 1;
  logic        clk       = 1'b0;
  longint      cycle     = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired in test %s", test_name));
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n          = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;
  logic         cfg_force_raw  = 1'b0;
  logic [9:0]   cfg_close_idle = 10'd64;
  logic         in_valid       = 1'b0;
  logic         in_ready;
  logic [511:0] in_data        = '0;
  logic [33:0]  in_addr        = '0;
  logic [7:0]   in_tag         = '0;
  logic         out_valid;
  logic         out_ready      = 1'b1;
  logic [511:0] out_data;
  logic [6:0]   out_bytes;
  logic [1:0]   out_beat;
  logic         out_last;
  logic         out_raw;
  logic [3:0]   out_mask;
  logic [31:0]  out_addr;
  logic [31:0]  out_tags;

  cmp_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_force_raw  (cfg_force_raw),
    .cfg_close_idle (cfg_close_idle),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_addr        (in_addr),
    .in_tag         (in_tag),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_bytes      (out_bytes),
    .out_beat       (out_beat),
    .out_last       (out_last),
    .out_raw        (out_raw),
    .out_mask       (out_mask),
    .out_addr       (out_addr),
    .out_tags       (out_tags)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private xorshift generator keeps every run repeatable across simulators
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = random32();
    end
    return line;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // ==========================================================================
  // Super-block data
  // ==========================================================================

  function automatic logic [31:0] small_delta(input int word_class);
    case (word_class)
      0:       return 32'd0;
      1:       return 32'(random_range(-128, 127));
      2:       return 32'(random_range(-32768, 32767));
      default: return random32();
    endcase
  endfunction

  // Words around a few centres, with a share of unrelated words
  function automatic logic [2047:0] clustered_sb(input int clusters, input int raw_percent,
                                                 input int wide_percent);
    logic [2047:0] words;
    logic [31:0]   centres [8];
    for (int c = 0; c < 8; c++) begin
      centres[c] = {3'(c), 29'(random32())};
    end
    for (int i = 0; i < 64; i++) begin
      int roll;
      roll = random_range(0, 99);
      if (roll < raw_percent) begin
        words[32*i +: 32] = random32();
      end else if (roll < raw_percent + wide_percent) begin
        words[32*i +: 32] = centres[random_range(0, clusters - 1)] + small_delta(2);
      end else begin
        words[32*i +: 32] = centres[random_range(0, clusters - 1)] + small_delta(random_range(0, 1));
      end
    end
    return words;
  endfunction

  function automatic logic [2047:0] mixed_sb();
    case (random_range(0, 5))
      0:       return clustered_sb(1, 0, 10);
      1:       return clustered_sb(random_range(2, 4), 5, 30);
      2:       return clustered_sb(random_range(3, 6), 15, 40);
      3:       return clustered_sb(2, 30, 30);
      4:       return clustered_sb(random_range(1, 8), random_range(0, 40), random_range(0, 60));
      default: return {64{random32()}};
    endcase
  endfunction

  function automatic logic [2047:0] random_sb();
    logic [2047:0] words;
    for (int i = 0; i < 64; i++) begin
      words[32*i +: 32] = random32();
    end
    return words;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The monitor below drives the queued lines, because only it samples in_ready
  // before the edge updates it.
  typedef struct packed {
    logic [511:0] data;
    logic [33:0]  address;
    logic [7:0]   tag;
    int           gap;
  } line_t;

  line_t line_queue   [$];
  int    lines_queued = 0;
  int    lines_sent   = 0;
  logic  strict_ready = 1'b0;

  function automatic int queue_line(input logic [31:0] sb_address, input int index, input logic [511:0] data,
                                    input int gap);
    line_t line;
    line.data    = data;
    line.address = {sb_address, 2'(index)};
    line.tag     = 8'(random32());
    line.gap     = gap;
    line_queue.push_back(line);
    lines_queued++;
    return lines_queued;
  endfunction

  task automatic wait_sent(input int ticket);
    while (lines_sent < ticket) begin
      @(posedge clk);
    end
  endtask

  task automatic send_line(input logic [31:0] sb_address, input int index, input logic [511:0] data,
                           input int gap);
    wait_sent(queue_line(sb_address, index, data, gap));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  // Present lines in ascending order, or in a random order when shuffle is set
  task automatic send_sb(input logic [31:0] sb_address, input logic [2047:0] words, input logic [3:0] mask,
                         input bit shuffle, input int max_gap);
    int order [4];
    int count;
    int ticket;
    count = 0;
    for (int line = 0; line < 4; line++) begin
      if (mask[line]) begin
        order[count] = line;
        count++;
      end
    end
    if (shuffle) begin
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int swap;
        j        = random_range(0, i);
        swap     = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    for (int i = 0; i < count; i++) begin
      ticket = queue_line(sb_address, order[i], words[512*order[i] +: 512], (i == 0) ? 0 : random_range(0, max_gap));
    end
    wait_sent(ticket);
  endtask

  function automatic int queue_in_order(input logic [31:0] sb_address, input logic [2047:0] words,
                                        input int order [4], input int first_gap);
    int ticket;
    for (int i = 0; i < 4; i++) begin
      ticket = queue_line(sb_address, order[i], words[512*order[i] +: 512], (i == 0) ? first_gap : 0);
    end
    return ticket;
  endfunction

  task automatic send_in_order(input logic [31:0] sb_address, input logic [2047:0] words, input int order [4]);
    wait_sent(queue_in_order(sb_address, words, order, 0));
  endtask

  // ==========================================================================
  // Output ready
  // ==========================================================================

  int ready_mode = READY_HIGH;
  int stall_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_LOW: begin
        out_ready <= 1'b0;
      end
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else if (random_range(0, 299) == 0) begin
          stall_left = random_range(20, 160);
          out_ready <= 1'b0;
        end else begin
          out_ready <= (random_range(0, 3) != 0);
        end
      end
      default: begin
        out_ready <= 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Super-block assembly and scoreboard
  // ==========================================================================

  typedef struct packed {
    cmp_record_t record;
    logic [31:0] address;
    logic [31:0] tags;
    longint      closed_at;
  } expected_t;

  expected_t     expected_queue [$];
  int            beat_index     = 0;
  longint        last_cycles    [$];
  int            lines_accepted = 0;
  int            records_done   = 0;
  int            latency_limit  = 0;

  logic          sb_open        = 1'b0;
  logic [31:0]   sb_address     = '0;
  logic [3:0]    sb_mask        = '0;
  logic [2047:0] sb_words       = '0;
  logic [31:0]   sb_tags        = '0;
  longint        sb_last_cycle  = 0;

  logic          checks_on      = 1'b0;
  logic          rst_n_d1       = 1'b1;
  logic          rst_n_d2       = 1'b1;
  logic          held_valid     = 1'b0;
  logic          line_offered   = 1'b0;
  logic [590:0]  held_fields    = '0;

  function automatic void close_sb();
    expected_t expected;
    expected.record    = cmp_compress(sb_words, sb_mask, cfg_force_raw);
    expected.address   = sb_address;
    expected.tags      = sb_tags;
    expected.closed_at = cycle;
    expected_queue.push_back(expected);
    sb_open  = 1'b0;
    sb_mask  = '0;
    sb_tags  = '0;
  endfunction

  function automatic longint idle_cycles();
    return cycle - sb_last_cycle - 1;
  endfunction

  task automatic accept_line();
    logic [31:0] address;
    int          index;
    address = in_addr[33:2];
    index   = int'(in_addr[1:0]);
    lines_accepted++;

    // Close rules of the open super-block
    if (sb_open && cfg_close_idle != 0 && idle_cycles() >= longint'(cfg_close_idle) + IDLE_MARGIN) begin
      close_sb();
    end
    if (sb_open && (address != sb_address || sb_mask[index])) begin
      close_sb();
    end
    if (sb_open && cfg_close_idle != 0 && idle_cycles() > longint'(cfg_close_idle) - IDLE_MARGIN) begin
      fail($sformatf("bench gap of %0d idle cycles is too close to cfg_close_idle %0d", idle_cycles(),
                     cfg_close_idle));
    end

    if (!sb_open) begin
      sb_open    = 1'b1;
      sb_address = address;
      sb_words   = '0;
    end
    sb_mask[index]             = 1'b1;
    sb_words[512*index +: 512] = in_data;
    sb_tags[8*index +: 8]      = in_tag;
    sb_last_cycle              = cycle;
    if (sb_mask == 4'hF) begin
      close_sb();
    end
  endtask

  task automatic check_beat();
    expected_t   expected;
    cmp_record_t record;
    logic [511:0] data;
    string        where;

    if (expected_queue.size() == 0) begin
      fail("out_valid with no record pending");
    end
    expected = expected_queue[0];
    record   = expected.record;
    where    = $sformatf("record of SB %h, beat %0d of %0d:", expected.address, beat_index, record.beats);
    data     = cmp_beat_data(record, beat_index);

    if (out_addr !== expected.address) begin
      fail($sformatf("%s out_addr %h, expected %h", where, out_addr, expected.address));
    end
    if (out_tags !== expected.tags) begin
      fail($sformatf("%s out_tags %h, expected %h", where, out_tags, expected.tags));
    end
    if (out_mask !== record.mask) begin
      fail($sformatf("%s out_mask %b, expected %b", where, out_mask, record.mask));
    end
    if (out_raw !== record.raw) begin
      fail($sformatf("%s out_raw %b, expected %b (record length %0d)", where, out_raw, record.raw,
                     record.length));
    end
    if (out_beat !== cmp_beat_index(record, beat_index)) begin
      fail($sformatf("%s out_beat %0d, expected %0d", where, out_beat, cmp_beat_index(record, beat_index)));
    end
    if (out_bytes !== cmp_beat_bytes(record, beat_index)) begin
      fail($sformatf("%s out_bytes %0d, expected %0d", where, out_bytes, cmp_beat_bytes(record, beat_index)));
    end
    if (out_last !== (beat_index == int'(record.beats) - 1)) begin
      fail($sformatf("%s out_last %b", where, out_last));
    end
    if (out_data !== data) begin
      int k;
      k = 0;
      while (out_data[8*k +: 8] === data[8*k +: 8]) begin
        k++;
      end
      fail($sformatf("%s out_data byte %0d is %h, expected %h", where, k, out_data[8*k +: 8], data[8*k +: 8]));
    end
  endtask

  always @(posedge clk) begin

    // Outputs are judged only once reset has acted
    if (!rst_n_d2) begin
      checks_on = 1'b1;
    end

    // rst_n is registered inside, so the ports are quiet from the second edge on
    if (checks_on && !rst_n_d2) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in reset: in_ready %b out_valid %b", in_ready, out_valid));
      end
      expected_queue.delete();
      beat_index = 0;
      held_valid = 1'b0;
    end
    if (!rst_n_d1) begin
      sb_open = 1'b0;
      sb_mask = '0;
      sb_tags = '0;
    end

    // Input transfers
    if (in_valid && in_ready && rst_n_d1) begin
      accept_line();
    end else if (sb_open && cfg_close_idle != 0
                 && idle_cycles() >= longint'(cfg_close_idle) + IDLE_MARGIN) begin
      close_sb();
    end
    if (strict_ready && in_valid && !in_ready) begin
      fail("in_ready low for a line that the lane must take at once");
    end

    // Output beats
    if (checks_on && rst_n_d2) begin
      // A beat held when reset is asserted may be withdrawn, because it is lost anyway
      if (held_valid && rst_n_d1) begin
        if (!out_valid) begin
          fail("out_valid dropped before the beat was taken");
        end
        if ({out_data, out_bytes, out_beat, out_last, out_raw, out_mask, out_addr, out_tags} !== held_fields) begin
          fail("out_* changed while out_valid was held against out_ready low");
        end
      end
      // The lane may close an idle SB before the bench does
      if (out_valid && expected_queue.size() == 0 && sb_open && cfg_close_idle != 0
          && idle_cycles() >= longint'(cfg_close_idle) - IDLE_MARGIN) begin
        close_sb();
      end
      if (out_valid) begin
        check_beat();
      end
      if (out_valid && out_ready) begin
        if (out_last) begin
          if (latency_limit != 0 && cycle - expected_queue[0].closed_at > latency_limit) begin
            fail($sformatf("record of SB %h ended %0d cycles after it closed on an idle lane, at most %0d expected",
                           out_addr, cycle - expected_queue[0].closed_at, latency_limit));
          end
          expected_queue.pop_front();
          beat_index = 0;
          records_done++;
          last_cycles.push_back(cycle);
        end else begin
          beat_index++;
        end
      end
      held_valid  = out_valid && !out_ready;
      held_fields = {out_data, out_bytes, out_beat, out_last, out_raw, out_mask, out_addr, out_tags};
    end

    // Line driver
    if (in_valid && in_ready) begin
      lines_sent++;
      line_offered = 1'b0;
    end
    if (!line_offered && line_queue.size() != 0) begin
      if (line_queue[0].gap != 0) begin
        line_queue[0].gap = line_queue[0].gap - 1;
      end else begin
        line_t line;
        line = line_queue.pop_front();
        in_valid     <= 1'b1;
        in_data      <= line.data;
        in_addr      <= line.address;
        in_tag       <= line.tag;
        line_offered = 1'b1;
      end
    end
    if (!line_offered) begin
      in_valid <= 1'b0;
      in_data  <= {16{random32()}};
      in_addr  <= {random32(), 2'(random32())};
      in_tag   <= 8'(random32());
    end

    rst_n_d2 = rst_n_d1;
    rst_n_d1 = rst_n;
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic reset_lane(input int cycles);
    rst_n <= 1'b0;
    idle(cycles);
    rst_n <= 1'b1;
    idle(2);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (line_queue.size() != 0 || line_offered || expected_queue.size() != 0 || sb_open || beat_index != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d records still pending after %0d cycles", expected_queue.size(), limit));
      end
    end
    idle(4);
  endtask

  // Wait until the lane takes lines again after reset or after a full queue
  task automatic wait_in_ready(input int limit);
    int waited;
    waited = 0;
    while (!in_ready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("in_ready still low %0d cycles after reset", limit));
      end
    end
  endtask

  task automatic set_config(input logic force_raw, input int close_idle);
    cfg_force_raw  <= force_raw;
    cfg_close_idle <= 10'(close_idle);
    idle(4);
  endtask

  function automatic logic [31:0] next_address();
    return random32();
  endfunction

  // ==========================================================================
  // Test line_order
  // ==========================================================================

  task automatic test_line_order();
    int order [4];
    int permutation;

    // Every order of four lines on an idle lane
    set_config(1'b0, 200);
    strict_ready  = 1'b1;
    latency_limit = 120;
    for (permutation = 0; permutation < 24; permutation++) begin
      int pool [4];
      int rest;
      pool = '{0, 1, 2, 3};
      rest = permutation;
      for (int i = 0; i < 4; i++) begin
        int pick;
        pick = rest % (4 - i);
        rest = rest / (4 - i);
        order[i] = pool[pick];
        for (int j = pick; j < 3 - i; j++) begin
          pool[j] = pool[j + 1];
        end
      end
      send_in_order(next_address(), (permutation % 6 == 5) ? random_sb() : mixed_sb(), order);
      wait_drained(400);
    end

    // Partial super-blocks in arrival order other than line order
    for (int i = 0; i < 8; i++) begin
      logic [3:0] mask;
      mask = 4'(random_range(1, 14));
      send_sb(next_address(), mixed_sb(), mask, 1'b1, 2);
      wait_drained(600);
    end
    strict_ready  = 1'b0;
    latency_limit = 0;
  endtask

  // ==========================================================================
  // Test stream
  // ==========================================================================

  task automatic test_stream();
    longint first_cycle;
    int     first_record;
    real    sb_cycles;

    // Four lines in four cycles every 16 cycles must never stall
    strict_ready = 1'b1;
    for (int sb = 0; sb < 24; sb++) begin
      int order [4];
      order = '{0, 1, 2, 3};
      void'(queue_in_order(32'h0010_0000 + 32'(sb), (sb % 8 == 7) ? random_sb() : mixed_sb(), order,
                           (sb == 0) ? 0 : 12));
    end
    strict_ready = 1'b0;
    wait_drained(600);

    // Saturated input measures the lane itself
    first_record = records_done;
    for (int sb = 0; sb < 40; sb++) begin
      int order [4];
      order = '{0, 1, 2, 3};
      void'(queue_in_order(32'h0020_0000 + 32'(sb), (sb % 8 == 3) ? random_sb() : mixed_sb(), order, 0));
    end
    wait_drained(1000);

    // Records 11 and 35 are both incompressible, so their last beats sit at the same place in their slots
    first_cycle = last_cycles[first_record + 11];
    sb_cycles   = real'(last_cycles[first_record + 35] - first_cycle) / 24.0;
    $display("FIGURE lane_sb_cycles %0d", int'($ceil(sb_cycles - 0.001)));
    if (sb_cycles > 16.0) begin
      fail($sformatf("%0.2f cycles per super-block in a saturated stream, at most 16 allowed", sb_cycles));
    end
  endtask

  // ==========================================================================
  // Test stalls
  // ==========================================================================

  task automatic test_stalls();
    set_config(1'b0, 1023);
    ready_mode = READY_RANDOM;
    for (int sb = 0; sb < 150; sb++) begin
      logic [31:0] address;
      address = (random_range(0, 3) == 0) ? 32'h0000_0100 + 32'(random_range(0, 3)) : next_address();
      case (random_range(0, 4))
        0:       send_sb(address, random_sb(), 4'hF, 1'b1, 3);
        1:       send_sb(address, mixed_sb(), 4'(random_range(1, 14)), 1'b1, 3);
        default: send_sb(address, mixed_sb(), 4'hF, random_range(0, 1) == 1, 2);
      endcase
      idle(random_range(0, 6));
    end
    send_sb(next_address(), mixed_sb(), 4'hF, 1'b0, 0);
    wait_drained(20000);
    ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Test raw
  // ==========================================================================

  task automatic test_raw();
    logic [31:0]   address;
    logic [2047:0] words;
    int            accepted;
    int            order [4];

    // Incompressible full super-blocks
    for (int sb = 0; sb < 4; sb++) begin
      send_sb(next_address(), random_sb(), 4'hF, 1'b1, 1);
    end
    wait_drained(400);

    // Forced raw, compressible data
    set_config(1'b1, 64);
    for (int sb = 0; sb < 12; sb++) begin
      send_sb(next_address(), mixed_sb(), 4'hF, sb > 8, 0);
    end
    send_sb(next_address(), mixed_sb(), 4'b0110, 1'b0, 0);
    wait_drained(800);
    set_config(1'b0, 20);

    // Idle timer just below and just above its setting
    address = next_address();
    words   = mixed_sb();
    void'(queue_line(address, 2, words[1024 +: 512], 0));
    void'(queue_line(address, 0, words[0 +: 512], 16));
    void'(queue_line(address, 3, words[1536 +: 512], 24));
    void'(queue_line(address, 1, words[512 +: 512], 40));
    send_line(address, 3, words[1536 +: 512], 0);
    wait_drained(400);

    // Longer timer setting
    set_config(1'b0, 300);
    address = next_address();
    void'(queue_line(address, 1, words[512 +: 512], 0));
    void'(queue_line(address, 2, words[1024 +: 512], 290));
    send_line(address, 0, words[0 +: 512], 310);
    wait_drained(800);

    // Timer disabled
    set_config(1'b0, 0);
    address = next_address();
    void'(queue_line(address, 3, words[1536 +: 512], 0));
    void'(queue_line(address, 1, words[512 +: 512], 1100));
    void'(queue_line(address, 0, words[0 +: 512], 0));
    send_line(address, 2, words[1024 +: 512], 300);
    wait_drained(400);

    // Closed by a line of another super-block
    set_config(1'b0, 64);
    address = next_address();
    words   = mixed_sb();
    send_line(address, 0, words[0 +: 512], 0);
    send_line(address, 2, words[1024 +: 512], 0);
    send_line(address + 1, 1, words[512 +: 512], 0);
    send_line(address + 1, 3, words[1536 +: 512], 0);
    send_line(address, 3, words[1536 +: 512], 0);
    send_sb(next_address(), mixed_sb(), 4'hF, 1'b1, 0);
    wait_drained(400);

    // Repeated line index opens a new super-block of the same address
    address = next_address();
    words   = mixed_sb();
    order   = '{0, 1, 1, 2};
    send_in_order(address, words, order);
    send_line(address, 3, words[1536 +: 512], 0);
    send_line(address, 0, words[0 +: 512], 0);
    send_line(address, 0, words[0 +: 512], 0);
    send_line(address, 2, words[1024 +: 512], 0);
    send_sb(next_address(), mixed_sb(), 4'hF, 1'b0, 0);
    wait_drained(400);

    // All 16 slots taken while out_ready is low
    set_config(1'b0, 40);
    ready_mode = READY_LOW;
    idle(2);
    accepted = lines_accepted;
    fork
      begin
        for (int sb = 0; sb < 40; sb++) begin
          words = random_sb();
          send_line(32'h0300_0000 + 32'(sb), sb % 4, words[0 +: 512], 0);
        end
      end
      begin
        idle(600);
        accepted = lines_accepted - accepted;
        if (accepted < 16 || accepted > 24) begin
          fail($sformatf("%0d single-line super-blocks taken while out_ready was low, 16 to 24 expected",
                         accepted));
        end
        ready_mode = READY_HIGH;
      end
    join
    wait_drained(2000);

    // Random raw and partial mix under stalls
    set_config(1'b0, 1023);
    ready_mode = READY_RANDOM;
    for (int sb = 0; sb < 20; sb++) begin
      send_sb(next_address(), (sb % 2 == 0) ? random_sb() : mixed_sb(), 4'(random_range(1, 15)), 1'b1, 2);
    end
    send_sb(next_address(), mixed_sb(), 4'hF, 1'b0, 0);
    wait_drained(8000);
    ready_mode = READY_HIGH;

    // Timer enabled while an SB has long been open
    set_config(1'b0, 0);
    send_line(next_address(), 2, random_line(), 0);
    idle(100);
    cfg_close_idle <= 10'd24;
    wait_drained(200);
  endtask

  // ==========================================================================
  // Test classes
  // ==========================================================================

  function automatic logic [31:0] far_word(input int k);
    return 32'h8000_0000 ^ (32'(k) << 22) ^ 32'h0001_5A5A;
  endfunction

  task automatic send_directed(input logic [2047:0] words);
    send_sb(next_address(), words, 4'hF, 1'b0, 0);
    idle(random_range(0, 12));
  endtask

  task automatic test_classes();
    logic [2047:0] words;
    logic [31:0]   base;
    logic [31:0]   centres [6];
    cmp_record_t   record;
    int            deltas [18];
    int            sizes  [6];
    int            count;

    // Single value and all zero
    send_directed({64{random32()}});
    send_directed('0);

    // Class boundaries around one base, wrapping included
    deltas = '{1, -1, 127, -128, 128, -129, 255, -256, 32767, -32768, 32768, -32769, 65535, -65536,
               'h7fff_ffff, 'h8000_0000, 2, -2};
    for (int variant = 0; variant < 3; variant++) begin
      base = (variant == 0) ? random32() : (variant == 1) ? 32'hFFFF_FFF0 : 32'h7FFF_FFF8;
      for (int i = 0; i < 64; i++) begin
        words[32*i +: 32] = (i < 16) ? base : base + 32'(deltas[(i + variant) % 18]);
      end
      send_directed(words);
    end

    // Two clusters of equal coverage, lowest candidate wins
    centres[0] = 32'h1200_0000 + 16'(random32());
    centres[1] = 32'h5600_0000 + 16'(random32());
    for (int i = 0; i < 64; i++) begin
      words[32*i +: 32] = (i == 0 || i == 40 || i == 61 || i == 63) ? far_word(i)
                                                                     : centres[i % 2] + small_delta(1);
    end
    send_directed(words);

    // Largest coverage picked first, candidates in reverse size order
    sizes = '{4, 10, 20, 30, 0, 0};
    for (int c = 0; c < 4; c++) begin
      centres[c] = {3'(c + 1), 29'(random32())};
    end
    count = 0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < sizes[c]; k++) begin
        int position;
        position = (k == 0) ? c : 4 + count;
        if (k != 0) begin
          count++;
        end
        words[32*position +: 32] = centres[c] + small_delta(random_range(0, 2) / 2 + 1);
      end
    end
    send_directed(words);

    // Six clusters for four bases
    sizes = '{8, 14, 9, 12, 10, 11};
    for (int c = 0; c < 6; c++) begin
      centres[c] = {3'(c + 1), 29'(random32())};
      words[32*c +: 32] = centres[c];
    end
    count = 6;
    for (int c = 0; c < 6; c++) begin
      for (int k = 1; k < sizes[c]; k++) begin
        words[32*count +: 32] = centres[c] + small_delta(random_range(1, 2));
        count++;
      end
    end
    send_directed(words);

    // Picking stops at coverage 0 with one, two and three bases
    for (int bases_used = 1; bases_used <= 3; bases_used++) begin
      for (int c = 0; c < 3; c++) begin
        centres[c] = {3'(2 * c + 1), 29'(random32())};
      end
      for (int i = 0; i < 64; i++) begin
        words[32*i +: 32] = centres[i % bases_used] + small_delta(random_range(0, 2));
      end
      send_directed(words);
    end

    // Last candidate inside and first word outside the candidate set
    centres[0] = 32'h2400_0000 + 20'(random32());
    centres[1] = 32'h6800_0000 + 20'(random32());
    centres[2] = 32'hAC00_0000 + 20'(random32());
    for (int i = 0; i < 64; i++) begin
      words[32*i +: 32] = (i < CANDIDATES - 1) ? centres[0] + small_delta(1)
                        : (i % 3 == 0)         ? centres[2] + small_delta(1)
                        :                        centres[1] + small_delta(1);
    end
    words[32*(CANDIDATES - 1) +: 32] = centres[1];
    words[32*CANDIDATES +: 32]       = centres[2];
    send_directed(words);

    // Word tied between two bases of equal class
    base = 32'h3300_0000 + 16'(random32());
    for (int i = 0; i < 64; i++) begin
      case (i % 4)
        0:       words[32*i +: 32] = base + 32'(random_range(-40, 40));
        1:       words[32*i +: 32] = base + 32'd100;
        2:       words[32*i +: 32] = (i % 8 == 2) ? base - 32'd32700 + 32'(random_range(0, 30))
                                                  : base + 32'd32900 + 32'(random_range(0, 30));
        default: words[32*i +: 32] = base + 32'd200;
      endcase
    end
    words[31:0]  = base;
    words[63:32] = base + 32'd200;
    send_directed(words);

    // Record of exactly 256 bytes, then one byte too long
    for (int variant = 0; variant < 2; variant++) begin
      base = 32'h0A00_0000 + 20'(random32());
      words[31:0] = base;
      for (int i = 1; i < 12; i++) begin
        words[32*i +: 32] = base + 32'(i);
      end
      for (int i = 12; i < 61; i++) begin
        words[32*i +: 32] = far_word(i);
      end
      words[32*61 +: 32] = base - 32'd7;
      words[32*62 +: 32] = base;
      words[32*63 +: 32] = (variant == 0) ? base : base + 32'd3;
      record = cmp_compress(words, 4'hF, 1'b0);
      if (variant == 0 && (record.raw || record.length != 9'd256)) begin
        fail($sformatf("directed record is %0d bytes, raw %b, 256 intended", record.length, record.raw));
      end
      if (variant == 1 && !record.raw) begin
        fail($sformatf("directed record is %0d bytes, raw intended", record.length));
      end
      send_directed(words);
    end

    // Random mixes
    for (int sb = 0; sb < 48; sb++) begin
      send_sb(next_address(), clustered_sb(random_range(1, 8), random_range(0, 25), random_range(0, 70)),
              4'hF, random_range(0, 1) == 1, 1);
    end
    wait_drained(2000);
  endtask

  // ==========================================================================
  // Test raw_rate
  // ==========================================================================

  localparam int RATE_WARMUP = 1000;
  localparam int RATE_WINDOW = 4000;

  string rate_misses = "";

  // SBs of the first lines of an SB in order, at addresses 4 apart as the top steers one lane's SBs,
  // each line offered as soon as the lane takes the one before. An SB closes with its fourth line
  // or with the next SB's first line. Every record is raw, so the read port needs two cycles a line.
  task automatic raw_stream(input string figure, input logic force_raw, input int lines);
    longint      start;
    int          first_record;
    int          sb_count;
    int          ticket;
    int          from;
    int          to;
    real         sb_cycles;

    set_config(force_raw, 0);
    first_record = records_done;
    sb_count     = (RATE_WARMUP + RATE_WINDOW) / (2 * lines) + 50;
    for (int sb = 0; sb < sb_count; sb++) begin
      logic [2047:0] words;
      words = mixed_sb();
      for (int index = 0; index < lines; index++) begin
        ticket = queue_line(32'h0040_0000 + 32'(4 * sb), index, words[512*index +: 512], 0);
      end
    end
    start = cycle;
    idle(RATE_WARMUP + RATE_WINDOW);

    // First and last record to end inside the window
    from = -1;
    to   = -1;
    for (int n = first_record; n < records_done; n++) begin
      if (last_cycles[n] >= start + RATE_WARMUP && last_cycles[n] < start + RATE_WARMUP + RATE_WINDOW) begin
        if (from < 0) begin
          from = n;
        end
        to = n;
      end
    end
    if (from < 0 || to - from < RATE_WINDOW / (4 * lines)) begin
      fail($sformatf("%s: %0d records ended in a window of %0d cycles", figure, (from < 0) ? 0 : to - from + 1,
                     RATE_WINDOW));
    end
    sb_cycles = real'(last_cycles[to] - last_cycles[from]) / real'(to - from);
    $display("FIGURE %s %0.2f", figure, sb_cycles);
    if (sb_cycles > real'(2 * lines) + 0.01) begin
      if (rate_misses != "") begin
        rate_misses = {rate_misses, ";"};
      end
      rate_misses = {rate_misses, $sformatf(" %0.2f cycles per raw SB of %0d lines with force_raw %b, at most %0d",
                                            sb_cycles, lines, force_raw, 2 * lines)};
    end

    // The last partial SB is closed by the timer
    wait_sent(ticket);
    cfg_close_idle <= 10'd16;
    wait_drained(2000);
  endtask

  task automatic test_raw_rate();
    raw_stream("lane_raw_full_sb_cycles", 1'b1, 4);
    raw_stream("lane_raw_three_line_sb_cycles", 1'b0, 3);
    raw_stream("lane_raw_two_line_sb_cycles", 1'b0, 2);
    raw_stream("lane_raw_one_line_sb_cycles", 1'b0, 1);

    // Every stream is measured before the verdict
    if (rate_misses != "") begin
      fail({"raw rate:", rate_misses});
    end
  endtask

  // ==========================================================================
  // Test reset
  // ==========================================================================

  logic sender_run = 1'b0;

  task automatic test_reset();
    set_config(1'b0, 1023);
    ready_mode = READY_RANDOM;
    sender_run = 1'b1;
    fork
      begin
        while (sender_run) begin
          send_sb(next_address(), (random_range(0, 4) == 0) ? random_sb() : mixed_sb(),
                  (random_range(0, 3) == 0) ? 4'(random_range(1, 14)) : 4'hF, random_range(0, 1) == 1, 2);
        end
        send_sb(next_address(), mixed_sb(), 4'hF, 1'b0, 0);
      end
      begin
        for (int round = 0; round < 6; round++) begin
          idle(random_range(60, 300));
          if (round == 2) begin
            ready_mode = READY_LOW;
            idle(random_range(150, 250));
          end
          reset_lane(random_range(4, 9));
          ready_mode = (round == 4) ? READY_HIGH : READY_RANDOM;
          wait_in_ready(32);
        end
        idle(200);
        sender_run = 1'b0;
      end
    join
    ready_mode = READY_HIGH;
    wait_drained(3000);

    // First cycle after reset, lane idle
    reset_lane(4);
    wait_in_ready(32);
    send_sb(next_address(), mixed_sb(), 4'hF, 1'b0, 0);
    wait_drained(400);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    rst_n <= 1'b0;
    idle(6);
    rst_n <= 1'b1;
    idle(2);
    wait_in_ready(32);

    case (test_name)
      "line_order": test_line_order();
      "stream":     test_stream();
      "stalls":     test_stalls();
      "raw":        test_raw();
      "classes":    test_classes();
      "reset":      test_reset();
      "raw_rate":   test_raw_rate();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained(2000);
    $display("records %0d, lines %0d, cycles %0d", records_done, lines_accepted, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
