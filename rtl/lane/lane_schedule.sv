// ============================================================================
// lane_schedule.sv  Read-port phases, SB stages and record credits
// ============================================================================

module lane_schedule #(
  parameter int EXTRA = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cfg_force_raw,

  input  logic         sb_pending,
  input  logic [3:0]   sb_slot,
  input  logic [31:0]  sb_addr,
  input  logic [31:0]  sb_tags,
  input  logic [3:0]   sb_mask,
  output logic         sb_pop,
  output logic         slot_release,
  output logic [3:0]   slot_release_index,

  output logic         read_enable,
  output logic [6:0]   read_row,

  input  logic         matrix_complete,
  output logic         select_start,
  input  logic         select_done,
  input  logic         select_raw,
  input  logic [2:0]   select_beats,
  input  logic [3:0]   select_step,

  output logic         evaluate_row_valid,
  output logic [2:0]   evaluate_row,
  output logic         evaluate_row_last,

  output logic         code_load,
  output logic         header_first,
  output logic         header_second,
  output logic [2:0]   early_row,
  output logic         early_row_raw,
  output logic         code_row_valid,
  output logic [1:0]   code_line,
  output logic         code_row_raw,
  output logic         code_row_last,

  input  logic [2:0]   beats_popped,
  input  logic         record_done,
  output logic [31:0]  record_addr,
  output logic [31:0]  record_tags,
  output logic [3:0]   record_mask
);

  localparam int CREDITS = 4;

  // ==========================================================================
  // Phase and stage state
  // ==========================================================================

  logic [7:0]  rows_left;
  logic        phase_evaluate;
  logic        phase_raw;
  logic [3:0]  phase_slot;

  logic        evaluate_valid;
  logic        evaluate_filled;
  logic [3:0]  evaluate_slot;
  logic        pick_valid;
  logic [3:0]  pick_slot;

  logic [2:0]  beats_reserved;
  logic [2:0]  in_flight;

  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;

  // Issue and tag pipeline
  logic        issue_evaluate;
  logic        issue_code;
  logic [2:0]  issue_row;
  logic        issue_raw;
  logic        issue_last;
  logic        tag1_valid;
  logic        tag1_evaluate;
  logic        tag1_code;
  logic [2:0]  tag1_row;
  logic        tag1_raw;
  logic        tag1_last;
  logic        tag2_evaluate;
  logic        tag2_code;
  logic [2:0]  tag2_row;
  logic        tag2_raw;
  logic        tag2_last;

  // ==========================================================================
  // Phase decision
  // ==========================================================================

  logic        phase_free;
  logic        head_raw;
  logic        code_gap;
  logic        credit_free;
  logic        evaluate_room;
  logic        queue_room;
  logic        start_code;
  logic        start_raw;
  logic        start_evaluate;
  logic        transfer;

  assign phase_free = (rows_left == 8'd0);
  assign in_flight  = beats_reserved - beats_popped;
  assign head_raw   = (sb_mask != 4'hF) | cfg_force_raw;
  assign queue_count = queue_write - queue_read;
  assign queue_room = (queue_count < 3'd4);

  // A coded pass 2 needs two quiet cycles after any pass-2 read, because its
  // header occupies the code stage and the code buffers are reloaded
  assign code_gap = ~(read_enable & issue_code) & ~(tag1_valid & tag1_code);

  // Picks of the previous SB must end before the next pass 1 reloads the
  // candidates, which happens 2 + EXTRA cycles after its first read
  assign evaluate_room = ~pick_valid | select_done | (select_step >= 4'(4 - EXTRA));

  // A coded record reserves all its beats at the start, a raw record one
  // beat with the first read of each line
  assign credit_free = (in_flight < 3'(CREDITS));

  assign start_code = phase_free & pick_valid & select_done
                    & (select_raw ? credit_free
                                  : ({1'b0, in_flight} + {1'b0, select_beats} <= 4'(CREDITS)) & code_gap);

  assign start_raw  = phase_free & ~start_code & sb_pending & head_raw
                    & ~evaluate_valid & ~pick_valid & queue_room & credit_free;

  assign start_evaluate = phase_free & ~start_code & sb_pending & ~head_raw
                    & ~evaluate_valid & evaluate_room & queue_room;

  assign sb_pop = start_raw | start_evaluate;

  assign transfer = evaluate_valid & (evaluate_filled | matrix_complete) & (~pick_valid | start_code);
  assign select_start = transfer;

  assign code_load = start_code & ~select_raw;

  // ==========================================================================
  // Row issue
  // ==========================================================================

  logic [7:0]  raw_rows;
  logic [7:0]  rows_now;
  logic [7:0]  rows_after;
  logic [2:0]  row_next;
  logic        issue_now;
  logic [3:0]  slot_now;
  logic        evaluate_now;
  logic        raw_now;
  logic        line_start;

  assign raw_rows = {{2{sb_mask[3]}}, {2{sb_mask[2]}}, {2{sb_mask[1]}}, {2{sb_mask[0]}}};

  always_comb begin
    rows_now = rows_left;
    slot_now = phase_slot;
    evaluate_now = phase_evaluate;
    raw_now  = phase_raw;
    if (start_code) begin
      rows_now = 8'hFF;
      slot_now = pick_slot;
      evaluate_now = 1'b0;
      raw_now  = select_raw;
    end else if (start_raw) begin
      rows_now = raw_rows;
      slot_now = sb_slot;
      evaluate_now = 1'b0;
      raw_now  = 1'b1;
    end else if (start_evaluate) begin
      rows_now = 8'hFF;
      slot_now = sb_slot;
      evaluate_now = 1'b1;
      raw_now  = 1'b0;
    end
  end

  always_comb begin
    row_next = 3'd0;
    for (int row = 7; row >= 0; row--) begin
      if (rows_now[row]) begin
        row_next = 3'(row);
      end
    end
  end

  assign line_start = raw_now & ~row_next[0];
  assign issue_now  = (rows_now != 8'd0) & ~(line_start & ~credit_free);
  assign rows_after = issue_now ? (rows_now & ~(8'd1 << row_next)) : rows_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_left    <= 8'd0;
      read_enable  <= 1'b0;
      issue_evaluate   <= 1'b0;
      issue_code   <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      rows_left    <= rows_after;
      read_enable  <= issue_now;
      issue_evaluate   <= issue_now & evaluate_now;
      issue_code   <= issue_now & ~evaluate_now;
      slot_release <= issue_now & ~evaluate_now & (rows_after == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    phase_slot         <= slot_now;
    phase_evaluate         <= evaluate_now;
    phase_raw          <= raw_now;
    read_row           <= {slot_now, row_next};
    issue_row          <= row_next;
    issue_raw          <= raw_now;
    issue_last         <= (rows_after == 8'd0);
    slot_release_index <= slot_now;
  end

  // Tags follow the read to the data
  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_valid <= 1'b0;
      tag1_evaluate  <= 1'b0;
      tag1_code  <= 1'b0;
      tag2_evaluate  <= 1'b0;
      tag2_code  <= 1'b0;
    end else begin
      tag1_valid <= read_enable;
      tag1_evaluate  <= issue_evaluate;
      tag1_code  <= issue_code;
      tag2_evaluate  <= tag1_evaluate;
      tag2_code  <= tag1_code;
    end
  end

  always_ff @(posedge clk) begin
    tag1_row  <= issue_row;
    tag1_raw  <= issue_raw;
    tag1_last <= issue_last;
    tag2_row  <= tag1_row;
    tag2_raw  <= tag1_raw;
    tag2_last <= tag1_last;
  end

  assign evaluate_row_valid  = tag2_evaluate;
  assign evaluate_row        = tag2_row;
  assign evaluate_row_last   = tag2_last;
  assign early_row       = tag1_row;
  assign early_row_raw   = tag1_raw;
  assign code_row_valid  = tag2_code;
  assign code_line       = tag2_row[2:1];
  assign code_row_raw    = tag2_raw;
  assign code_row_last   = tag2_last;

  // Header rows take the code stage in the two cycles ahead of row 0 data
  always_ff @(posedge clk) begin
    if (reset) begin
      header_first  <= 1'b0;
      header_second <= 1'b0;
    end else begin
      header_first  <= code_load;
      header_second <= header_first;
    end
  end

  // ==========================================================================
  // SB stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      evaluate_valid  <= 1'b0;
      evaluate_filled <= 1'b0;
      pick_valid  <= 1'b0;
    end else begin
      if (start_evaluate) begin
        evaluate_valid  <= 1'b1;
        evaluate_filled <= 1'b0;
      end else if (transfer) begin
        evaluate_valid  <= 1'b0;
        evaluate_filled <= 1'b0;
      end else if (matrix_complete) begin
        evaluate_filled <= 1'b1;
      end
      if (transfer) begin
        pick_valid <= 1'b1;
      end else if (start_code) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_evaluate) begin
      evaluate_slot <= sb_slot;
    end
    if (transfer) begin
      pick_slot <= evaluate_slot;
    end
  end

  // ==========================================================================
  // Beat credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_reserved <= 3'd0;
    end else if (start_code & ~select_raw) begin
      beats_reserved <= beats_reserved + select_beats;
    end else if (issue_now & line_start) begin
      beats_reserved <= beats_reserved + 3'd1;
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================

  logic [67:0] queue_entry [4];
  logic [67:0] queue_head;
  logic [3:0]  queue_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
    end else begin
      queue_write <= queue_write + 3'(sb_pop);
      queue_read  <= queue_read + 3'(record_done);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    cmp_clock_gate u_gate (
      .clk       (clk),
      .enable    ((sb_pop & (queue_write[1:0] == 2'(entry))) | reset),
      .scan_en   (scan_en),
      .gated_clk (queue_clock[entry])
    );

    logic [67:0] stored;

    always_ff @(posedge queue_clock[entry]) begin
      stored <= {sb_mask, sb_tags, sb_addr};
    end

    assign queue_entry[entry] = stored;
  end

  assign queue_head  = queue_entry[queue_read[1:0]];
  assign record_addr = queue_head[31:0];
  assign record_tags = queue_head[63:32];
  assign record_mask = queue_head[67:64];

endmodule
