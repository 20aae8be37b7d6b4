// ============================================================================
// lane_slots.sv  Open super-block, close rules and slot queue
// ============================================================================

module lane_slots (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [9:0]   cfg_close_idle,

  input  logic         line_valid,
  input  logic [33:0]  line_addr,
  input  logic [7:0]   line_tag,
  output logic [3:0]   line_slot,
  input  logic         port_ready,
  output logic         slot_room,
  input  logic [15:0]  slot_busy,

  output logic         sb_pending,
  output logic [3:0]   sb_slot,
  output logic [31:0]  sb_addr,
  output logic [31:0]  sb_tags,
  output logic [3:0]   sb_mask,
  input  logic         sb_pop,
  input  logic         slot_release,
  input  logic [3:0]   slot_release_index
);

  localparam int SLOTS = cmp_pkg::SLOTS;

  // ==========================================================================
  // Free slot list
  // ==========================================================================

  logic [3:0] free_list [SLOTS];
  logic [3:0] free_head;
  logic [3:0] free_tail;
  logic [4:0] free_count;
  logic [4:0] free_count_next;
  logic       allocate;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        free_list[slot] <= 4'(slot);
      end
    end else if (slot_release) begin
      free_list[free_tail] <= slot_release_index;
    end
  end

  assign free_count_next = free_count - 5'(allocate) + 5'(slot_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_head  <= 4'd0;
      free_tail  <= 4'd0;
      free_count <= 5'(SLOTS);
    end else begin
      free_head  <= free_head + 4'(allocate);
      free_tail  <= free_tail + 4'(slot_release);
      free_count <= free_count_next;
    end
  end

  // A line taken while in_ready is high may still open an SB, so one slot
  // more than the next line needs is held back for it.
  assign slot_room = (free_count_next > 5'(port_ready));

  // ==========================================================================
  // Open super-block
  // ==========================================================================

  logic        open_valid;
  logic [31:0] open_addr;
  logic [3:0]  open_mask;
  logic [3:0]  open_slot;
  logic [9:0]  idle_count;

  logic [31:0] line_sb;
  logic [3:0]  line_bit;
  logic        joins;
  logic        complete;
  logic        idle_close;
  logic        close;

  assign line_sb  = line_addr[33:2];
  assign line_bit = 4'b0001 << line_addr[1:0];

  // Close rules
  assign joins      = line_valid & open_valid & (line_sb == open_addr) & ((open_mask & line_bit) == 4'd0);
  assign allocate   = line_valid & ~joins;
  assign complete   = joins & ((open_mask | line_bit) == 4'hF);
  assign idle_close = ~line_valid & open_valid & (cfg_close_idle != 10'd0) & (idle_count >= cfg_close_idle - 10'd1);
  assign close      = complete | idle_close | (allocate & open_valid);

  assign line_slot = joins ? open_slot : free_list[free_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= allocate | (open_valid & ~close);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_addr <= line_sb;
      open_mask <= line_bit;
      open_slot <= free_list[free_head];
    end else if (joins) begin
      open_mask <= open_mask | line_bit;
    end
  end

  // Idle timer
  // The count runs up from the last line and is compared with the setting, so
  // an SB left open while the timer was off closes once a limit is written.
  always_ff @(posedge clk) begin
    if (reset | line_valid) begin
      idle_count <= 10'd0;
    end else if (idle_count != 10'h3FF) begin
      idle_count <= idle_count + 10'd1;
    end
  end

  // ==========================================================================
  // Slot queue
  // ==========================================================================

  // The open SB is built in place at the queue tail and joins the queue by
  // moving the tail past it.
  logic [3:0]  queue_slot [SLOTS];
  logic [31:0] queue_addr [SLOTS];
  logic [31:0] queue_tags [SLOTS];
  logic [3:0]  queue_mask [SLOTS];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queued;
  logic [4:0]  queued_next;
  logic [3:0]  line_position;
  logic        pop;

  assign line_position = (allocate & open_valid) ? queue_tail + 4'd1 : queue_tail;

  for (genvar position = 0; position < SLOTS; position++) begin : g_queue
    logic        entry_clk;
    logic        entry_load;
    logic [3:0]  slot;
    logic [31:0] addr;
    logic [31:0] tags;
    logic [3:0]  mask;

    assign entry_load = line_valid & (line_position == 4'(position));

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= line_slot;
      addr <= line_sb;
      mask <= joins ? (open_mask | line_bit) : line_bit;
      for (int line = 0; line < 4; line++) begin
        if (line_bit[line]) begin
          tags[8*line +: 8] <= line_tag;
        end
      end
    end

    assign queue_slot[position] = slot;
    assign queue_addr[position] = addr;
    assign queue_tags[position] = tags;
    assign queue_mask[position] = mask;
  end

  assign pop         = sb_pop & sb_pending;
  assign queued_next = queued + 5'(close) - 5'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queued     <= 5'd0;
    end else begin
      queue_head <= queue_head + 4'(pop);
      queue_tail <= queue_tail + 4'(close);
      queued     <= queued_next;
    end
  end

  // ==========================================================================
  // Queue head offer
  // ==========================================================================

  logic [3:0] head_next;
  logic [3:0] head_slot;
  logic       head_fresh;

  assign head_next  = queue_head + 4'(pop);
  assign head_slot  = queue_slot[head_next];

  // An SB that closes in this cycle is held back one more cycle. Its queue
  // entry is still being written, and slot_busy does not yet show the halves
  // of its closing line.
  assign head_fresh = close & (head_next == queue_tail);

  always_ff @(posedge clk) begin
    if (reset) begin
      sb_pending <= 1'b0;
    end else begin
      sb_pending <= (queued_next != 5'd0) & ~head_fresh & ~slot_busy[head_slot];
    end
  end

  always_ff @(posedge clk) begin
    sb_slot <= head_slot;
    sb_addr <= queue_addr[head_next];
    sb_mask <= queue_mask[head_next];
    for (int line = 0; line < 4; line++) begin
      sb_tags[8*line +: 8] <= queue_mask[head_next][line] ? queue_tags[head_next][8*line +: 8] : 8'd0;
    end
  end

endmodule
