// ============================================================================
// cmp_decoder_tb.sv  Self-checking testbench of the read decoder
// ============================================================================

module cmp_decoder_tb;

  import cmp_pkg::*;
  import cmp_model_pkg::*;

  // ==========================================================================
  // Clock, run options and watchdog
  // ==========================================================================

  localparam int LATENCY         = 5;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int READY_HIGH      = 0;
  localparam int READY_LOW       = 1;
  localparam int READY_RANDOM    = 2;

  real         period_ns = 0.888;
  string       test_name = "stream";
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

  logic         rst_n     = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;
  logic         in_valid  = 1'b0;
  logic         in_ready;
  logic [703:0] in_data   = '0;
  logic [7:0]   in_tag    = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [511:0] out_data;
  logic [7:0]   out_tag;

  // Line the bench expects for the beat now offered
  logic [511:0] in_expected = '0;

  cmp_decoder dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_tag   (out_tag)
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

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // ==========================================================================
  // Read beats
  // ==========================================================================

  typedef struct packed {
    logic [703:0] beat;
    logic [511:0] line;
  } pair_t;

  function automatic int class_width(input logic [1:0] word_class);
    case (word_class)
      2'd0:    return 0;
      2'd1:    return 1;
      2'd2:    return 2;
      default: return 4;
    endcase
  endfunction

  // Beat packed by hand from codes and words, with the line it must give
  function automatic pair_t hand_beat(input logic [127:0] bases, input logic [63:0] codes,
                                      input logic [511:0] words);
    pair_t pair;
    int    position;
    pair.beat          = '0;
    pair.beat[127:0]   = bases;
    pair.beat[191:128] = codes;
    pair.line          = words;
    position           = 24;
    for (int i = 0; i < 16; i++) begin
      logic [3:0]  code;
      logic [31:0] delta;
      code  = codes[4*i +: 4];
      delta = (code[1:0] == 2'd3) ? words[32*i +: 32] : words[32*i +: 32] - bases[32*code[3:2] +: 32];
      for (int k = 0; k < class_width(code[1:0]); k++) begin
        pair.beat[8*position +: 8] = delta[8*k +: 8];
        position++;
      end
    end
    return pair;
  endfunction

  function automatic logic [31:0] delta_of_class(input logic [1:0] word_class);
    case (word_class)
      2'd0:    return 32'd0;
      2'd1:    return 32'(random_range(-128, 127));
      2'd2:    return 32'(random_range(-32768, 32767));
      default: return random32();
    endcase
  endfunction

  // Random codes against four nonzero bases
  function automatic pair_t random_hand_beat(input int raw_percent, input logic any_index_raw);
    logic [127:0] bases;
    logic [63:0]  codes;
    logic [511:0] words;
    for (int j = 0; j < 4; j++) begin
      bases[32*j +: 32] = random32() | 32'h0100_0000;
    end
    for (int i = 0; i < 16; i++) begin
      logic [1:0] word_class;
      logic [1:0] index;
      index      = 2'(random32());
      word_class = (random_range(0, 99) < raw_percent) ? 2'd3 : 2'(random_range(0, 2));
      if (word_class == 2'd3 && !any_index_raw) begin
        index = 2'd0;
      end
      codes[4*i +: 4]  = {index, word_class};
      words[32*i +: 32] = (word_class == 2'd3) ? random32()
                                               : bases[32*index +: 32] + delta_of_class(word_class);
    end
    return hand_beat(bases, codes, words);
  endfunction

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
        words[32*i +: 32] = centres[random_range(0, clusters - 1)] + delta_of_class(2'd2);
      end else begin
        words[32*i +: 32] = centres[random_range(0, clusters - 1)] + delta_of_class(2'(random_range(0, 1)));
      end
    end
    return words;
  endfunction

  // Read beats of every present line of one record from the model
  pair_t model_pairs [$];

  task automatic add_record_beats();
    logic [2047:0] words;
    logic [3:0]    mask;
    cmp_record_t   record;
    case (random_range(0, 5))
      0:       words = clustered_sb(1, 0, 10);
      1:       words = clustered_sb(random_range(2, 4), 5, 30);
      2:       words = clustered_sb(random_range(3, 8), 20, 40);
      3:       words = clustered_sb(random_range(1, 8), random_range(0, 40), random_range(0, 70));
      4:       words = clustered_sb(2, 60, 20);
      default: words = {64{random32()}};
    endcase
    mask   = (random_range(0, 4) == 0) ? 4'(random_range(1, 15)) : 4'hF;
    record = cmp_compress(words, mask, random_range(0, 9) == 0);
    for (int line = 0; line < 4; line++) begin
      if (mask[line]) begin
        pair_t pair;
        pair.beat = cmp_read_beat(record, line);
        pair.line = words[512*line +: 512];
        if (cmp_decode(pair.beat) !== pair.line) begin
          fail($sformatf("reference model does not return line %0d of its own record", line));
        end
        model_pairs.push_back(pair);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The monitor below drives the queued beats, because only it samples in_ready
  // before the edge updates it.
  typedef struct packed {
    pair_t      pair;
    logic [7:0] tag;
    int         gap;
  } item_t;

  item_t beat_queue   [$];
  logic  strict_ready = 1'b0;
  int    gap_limit    = 2;

  task automatic send_beat(input pair_t pair);
    item_t item;
    item.pair = pair;
    item.tag  = 8'(random32());
    item.gap  = (random_range(0, 5) == 0) ? random_range(0, gap_limit) : 0;
    beat_queue.push_back(item);
    while (beat_queue.size() > 4) begin
      @(posedge clk);
    end
  endtask

  // Hand-built beat or the next line of a model record
  task automatic send_any();
    if (random_range(0, 3) == 0) begin
      send_beat(random_hand_beat(random_range(0, 100), 1'b1));
    end else begin
      if (model_pairs.size() == 0) begin
        add_record_beats();
      end
      send_beat(model_pairs.pop_front());
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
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
        end else if (random_range(0, 99) == 0) begin
          stall_left = random_range(8, 60);
          out_ready <= 1'b0;
        end else begin
          out_ready <= (random_range(0, 2) != 0);
        end
      end
      default: begin
        out_ready <= 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct packed {
    logic [511:0] line;
    logic [7:0]   tag;
    longint       accepted_at;
  } expected_t;

  expected_t expected_queue [$];
  logic      exact_latency = 1'b0;
  int        lines_done    = 0;
  int        lines_taken   = 0;
  int        latency_max   = 0;
  logic      checks_on     = 1'b0;
  logic      rst_n_d1      = 1'b1;
  logic      rst_n_d2      = 1'b1;
  logic      held_valid    = 1'b0;
  logic      beat_offered  = 1'b0;
  logic [519:0] held_fields = '0;

  task automatic check_line();
    expected_t expected;
    int        latency;
    if (expected_queue.size() == 0) begin
      fail("out_valid with no line pending");
    end
    expected = expected_queue[0];
    latency  = int'(cycle - expected.accepted_at);
    if (exact_latency && latency != LATENCY) begin
      fail($sformatf("line %0d shown %0d cycles after its transfer, %0d expected", lines_done, latency,
                     LATENCY));
    end
    if (out_tag !== expected.tag) begin
      fail($sformatf("line %0d: out_tag %h, expected %h", lines_done, out_tag, expected.tag));
    end
    if (out_data !== expected.line) begin
      int i;
      i = 0;
      while (out_data[32*i +: 32] === expected.line[32*i +: 32]) begin
        i++;
      end
      fail($sformatf("line %0d: word %0d is %h, expected %h", lines_done, i, out_data[32*i +: 32],
                     expected.line[32*i +: 32]));
    end
  endtask

  always @(posedge clk) begin

    // Outputs are judged only once reset has acted
    if (!rst_n_d2) begin
      checks_on = 1'b1;
    end

    // Ports quiet in reset
    if (checks_on && !rst_n_d2) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in reset: in_ready %b out_valid %b", in_ready, out_valid));
      end
      expected_queue.delete();
      held_valid = 1'b0;
    end

    // Input transfers
    if (in_valid && in_ready && rst_n_d1) begin
      expected_t expected;
      expected.line        = in_expected;
      expected.tag         = in_tag;
      expected.accepted_at = cycle;
      expected_queue.push_back(expected);
      lines_taken++;
    end
    if (strict_ready && in_valid && !in_ready) begin
      fail("in_ready low in a stream with out_ready high");
    end

    // Output lines
    if (checks_on && rst_n_d2) begin
      // A line held when reset is asserted may be withdrawn, because it is lost anyway
      if (held_valid && rst_n_d1) begin
        if (!out_valid) begin
          fail("out_valid dropped before the line was taken");
        end
        if ({out_data, out_tag} !== held_fields) begin
          fail("out_data or out_tag changed while out_valid was held against out_ready low");
        end
      end
      if (exact_latency && expected_queue.size() != 0 && !out_valid
          && cycle - expected_queue[0].accepted_at >= LATENCY) begin
        fail($sformatf("line %0d not shown %0d cycles after its transfer", lines_done, LATENCY));
      end
      if (out_valid) begin
        check_line();
      end
      if (out_valid && out_ready) begin
        if (int'(cycle - expected_queue[0].accepted_at) > latency_max) begin
          latency_max = int'(cycle - expected_queue[0].accepted_at);
        end
        expected_queue.pop_front();
        lines_done++;
      end
      held_valid  = out_valid && !out_ready;
      held_fields = {out_data, out_tag};
    end

    // Beat driver
    if (in_valid && in_ready) begin
      beat_offered = 1'b0;
    end
    if (!beat_offered && beat_queue.size() != 0) begin
      if (beat_queue[0].gap != 0) begin
        beat_queue[0].gap = beat_queue[0].gap - 1;
      end else begin
        item_t item;
        item = beat_queue.pop_front();
        in_valid     <= 1'b1;
        in_data      <= item.pair.beat;
        in_expected  <= item.pair.line;
        in_tag       <= item.tag;
        beat_offered = 1'b1;
      end
    end
    if (!beat_offered) begin
      in_valid <= 1'b0;
      in_data  <= {22{random32()}};
      in_tag   <= 8'(random32());
    end

    rst_n_d2 = rst_n_d1;
    rst_n_d1 = rst_n;
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic reset_decoder(input int cycles);
    rst_n <= 1'b0;
    idle(cycles);
    rst_n <= 1'b1;
    idle(2);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (beat_queue.size() != 0 || beat_offered || expected_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d lines still pending after %0d cycles", expected_queue.size(), limit));
      end
    end
    idle(4);
  endtask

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

  // ==========================================================================
  // Test raw_bases
  // ==========================================================================

  task automatic test_raw_bases();
    logic [127:0] bases;
    logic [511:0] words;
    pair_t        pair;

    // Raw lines under nonzero bases, every base index in the code
    for (int line = 0; line < 48; line++) begin
      for (int j = 0; j < 4; j++) begin
        bases[32*j +: 32] = (line % 4 == 0) ? 32'h4000_0000 : random32() | 32'h0000_0100;
      end
      for (int i = 0; i < 16; i++) begin
        words[32*i +: 32] = random32();
      end
      pair = hand_beat(bases, (line < 16) ? {16{CODE_RAW}} : {16{2'(line), 2'b11}}, words);
      send_beat(pair);
    end

    // Raw words mixed with coded words
    for (int line = 0; line < 64; line++) begin
      send_beat(random_hand_beat(50, line >= 32));
    end
    wait_drained(100);
  endtask

  // ==========================================================================
  // Test stream
  // ==========================================================================

  task automatic test_stream();
    int first_done;

    strict_ready  = 1'b1;
    exact_latency = 1'b1;
    gap_limit     = 0;
    first_done    = lines_done;
    for (int line = 0; line < 600; line++) begin
      send_any();
    end
    wait_drained(40);
    strict_ready  = 1'b0;
    exact_latency = 1'b0;
    if (lines_done - first_done != 600) begin
      fail($sformatf("%0d lines returned, 600 sent", lines_done - first_done));
    end
    $display("FIGURE decoder_latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Test stalls
  // ==========================================================================

  task automatic test_stalls();

    // Lines offered before out_ready rises
    // The head must load while it is empty, whatever out_ready does.
    ready_mode = READY_LOW;
    idle(2);
    for (int line = 0; line < 3; line++) begin
      send_beat(random_hand_beat(20, 1'b1));
      while (expected_queue.size() <= line) begin
        @(posedge clk);
      end
      if (line == 0) begin
        idle(LATENCY + 1);
        if (!out_valid) begin
          fail($sformatf("line not offered %0d cycles after its transfer while out_ready was low", LATENCY + 1));
        end
      end
    end
    idle(20);
    if (!out_valid || expected_queue.size() != 3) begin
      fail($sformatf("out_valid %b with %0d lines held against out_ready low, 3 expected", out_valid,
                     expected_queue.size()));
    end

    ready_mode = READY_RANDOM;
    for (int line = 0; line < 1200; line++) begin
      send_any();
    end

    // Long stall with the input still offered
    ready_mode = READY_LOW;
    fork
      for (int line = 0; line < 12; line++) begin
        send_any();
      end
      begin
        idle(80);
        ready_mode = READY_RANDOM;
      end
    join
    wait_drained(4000);
    ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Test random
  // ==========================================================================

  task automatic test_random();
    ready_mode = READY_RANDOM;
    for (int record = 0; record < 300; record++) begin
      add_record_beats();
      while (model_pairs.size() != 0) begin
        send_beat(model_pairs.pop_front());
      end
    end
    ready_mode = READY_HIGH;
    wait_drained(200);
  endtask

  // ==========================================================================
  // Test reset
  // ==========================================================================

  logic sender_run = 1'b0;

  task automatic test_reset();
    ready_mode = READY_RANDOM;
    sender_run = 1'b1;
    fork
      begin
        while (sender_run) begin
          send_any();
        end
      end
      begin
        for (int round = 0; round < 8; round++) begin
          idle(random_range(20, 120));
          if (round == 2 || round == 5) begin
            ready_mode = READY_LOW;
            idle(random_range(10, 30));
          end
          reset_decoder(random_range(4, 8));
          ready_mode = (round == 6) ? READY_HIGH : READY_RANDOM;
          wait_in_ready(16);
        end
        idle(100);
        sender_run = 1'b0;
      end
    join
    ready_mode = READY_HIGH;
    wait_drained(200);

    // Full speed straight after reset
    reset_decoder(4);
    wait_in_ready(16);
    strict_ready  = 1'b1;
    exact_latency = 1'b1;
    gap_limit     = 0;
    for (int line = 0; line < 40; line++) begin
      send_any();
    end
    wait_drained(40);
    strict_ready  = 1'b0;
    exact_latency = 1'b0;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed + 17) * 64'h2545_F491_4F6C_DD1D;
    rst_n <= 1'b0;
    idle(6);
    rst_n <= 1'b1;
    idle(2);
    wait_in_ready(16);

    case (test_name)
      "raw_bases": test_raw_bases();
      "stream":    test_stream();
      "stalls":    test_stalls();
      "random":    test_random();
      "reset":     test_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained(200);
    $display("lines in %0d, lines out %0d, cycles %0d", lines_taken, lines_done, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
