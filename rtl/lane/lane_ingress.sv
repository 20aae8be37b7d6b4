// ============================================================================
// lane_ingress.sv  Line port register and half-line write buffer
// ============================================================================

module lane_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_request,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [33:0]  in_addr,
  input  logic [7:0]   in_tag,

  output logic         line_valid,
  output logic [33:0]  line_addr,
  output logic [7:0]   line_tag,
  input  logic [3:0]   line_slot,
  input  logic         slot_room,
  output logic [15:0]  slot_busy,

  output logic         write_enable,
  output logic [6:0]   write_row,
  output logic [255:0] write_data
);

  localparam int ENTRIES = 4;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic         port_valid;
  logic         port_ready;
  logic [511:0] port_data;
  logic [33:0]  port_addr;
  logic [7:0]   port_tag;

  // The port flops load every cycle, so the inputs reach them without logic.
  // A line counts only when port_ready shows that in_ready was high with it.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data  <= in_data;
    port_addr  <= in_addr;
    port_tag   <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= in_ready;
    end
  end

  assign line_valid = port_valid & port_ready;
  assign line_addr  = port_addr;
  assign line_tag   = port_tag;

  // ==========================================================================
  // Half-line entries
  // ==========================================================================

  logic [255:0]       entry_data [ENTRIES];
  logic [6:0]         entry_row  [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] load_low;
  logic [ENTRIES-1:0] load_high;
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [2:0]         fill;
  logic [2:0]         fill_next;
  logic [1:0]         pushes;
  logic               buffered;

  assign buffered = (fill != 3'd0);

  // Half 0 of a line goes straight to the SRAM when the buffer is empty, and
  // only half 1 is kept. Otherwise both halves are kept in order.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      load_low[entry]  = line_valid & buffered & (2'(entry) == write_pointer);
      load_high[entry] = line_valid & (buffered ? (2'(entry) == 2'(write_pointer + 2'd1))
                                                : (2'(entry) == write_pointer));
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [6:0]   row;

    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | load_low[entry] | load_high[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= load_low[entry] ? port_data[255:0] : port_data[511:256];
      row  <= {line_slot, port_addr[1:0], ~load_low[entry]};
    end

    assign entry_data[entry] = data;
    assign entry_row[entry]  = row;
  end

  // Pointers and fill
  assign pushes    = line_valid ? (buffered ? 2'd2 : 2'd1) : 2'd0;
  assign fill_next = fill + 3'(pushes) - 3'(buffered);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      fill          <= 3'd0;
    end else begin
      read_pointer  <= read_pointer + 2'(buffered);
      write_pointer <= write_pointer + pushes;
      fill          <= fill_next;
    end
  end

  // ==========================================================================
  // SRAM write port
  // ==========================================================================

  assign write_enable = buffered | line_valid;
  assign write_row    = buffered ? entry_row[read_pointer]  : {line_slot, port_addr[1:0], 1'b0};
  assign write_data   = buffered ? entry_data[read_pointer] : port_data[255:0];

  // Slots with halves still to write
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
      end else if (load_low[entry] | load_high[entry]) begin
        entry_valid[entry] <= 1'b1;
      end else if (buffered & (2'(entry) == read_pointer)) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < cmp_pkg::SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot_busy[slot] = slot_busy[slot] | (entry_valid[entry] & (entry_row[entry][6:3] == 4'(slot)));
      end
    end
  end

  // ==========================================================================
  // Ready prediction
  // ==========================================================================

  // in_ready cannot see in_valid, so every cycle with in_ready high is taken
  // to bring a line. That line is pushed a cycle after the port register,
  // and the push needs fill_next of at most 2 to find room for its halves.
  // The reset request clears in_ready at the same edge that raises reset, so
  // no line is taken in the first reset cycle.
  always_ff @(posedge clk) begin
    if (reset | reset_request) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= slot_room & (~in_ready | (fill_next <= 3'd2));
    end
  end

endmodule
