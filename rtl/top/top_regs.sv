// ============================================================================
// top_regs.sv  APB register block on pclk
// ============================================================================

module top_regs (
  input  logic             pclk,
  input  logic             port_reset,
  input  logic             reset,
  input  logic             core_reset_apb,

  // APB
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // CTRL handshake
  output logic             ctrl_request,
  output logic [10:0]      ctrl_data,
  input  logic             ctrl_acknowledge,

  // Snapshot handshake
  output logic             snap_request,
  input  logic             snap_acknowledge,
  input  logic [5:0][31:0] snapshot
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SNAP   = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNT0 = 12'h010;
  localparam logic [11:0] ADDRESS_COUNT5 = 12'h024;

  localparam logic [31:0] ID_VALUE         = 32'h5643_4D50;
  localparam logic [9:0]  CLOSE_IDLE_RESET = 10'd64;

  // COUNTn response is held until a core reset at the sampling edge shows here
  localparam logic [1:0]  COUNT_HOLD_CYCLES = 2'd2;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SNAP_OPEN,
    ACCESS_SNAP_WAIT,
    ACCESS_COUNT_HOLD
  } access_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  logic          ctrl_acknowledge_sync;
  logic          snap_acknowledge_sync;
  logic          error_mode;
  logic          setup;
  logic          complete;
  access_state_t access_state;
  send_state_t   send_state;
  logic          ctrl_force_raw;
  logic [9:0]    ctrl_close_idle;
  logic          ctrl_pending;
  logic          ctrl_busy;
  logic          snap_valid;
  logic          core_reset_seen;
  logic          core_left_reset;
  logic [1:0]    hold_count;
  logic          hold_error;
  logic          count_address;
  logic [2:0]    count_index;
  logic [31:0]   count_value;
  logic          respond;
  logic          respond_error;
  logic [31:0]   respond_data;
  logic          write_ctrl;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------
  cmp_sync u_ctrl_acknowledge_sync (
    .clk      (pclk),
    .async_in (ctrl_acknowledge),
    .sync_out (ctrl_acknowledge_sync)
  );

  cmp_sync u_snap_acknowledge_sync (
    .clk      (pclk),
    .async_in (snap_acknowledge),
    .sync_out (snap_acknowledge_sync)
  );

  always_ff @(posedge pclk) begin
    core_reset_seen <= core_reset_apb;
  end

  assign core_left_reset = core_reset_seen && !core_reset_apb;

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------
  assign error_mode    = port_reset || reset;
  assign setup         = psel && !penable;
  assign complete      = psel && penable && pready;
  assign count_address = (paddr >= ADDRESS_COUNT0) && (paddr <= ADDRESS_COUNT5) && (paddr[1:0] == 2'b00);
  assign count_index   = 3'((paddr - ADDRESS_COUNT0) >> 2);
  assign count_value   = snapshot[count_index];
  // The resend after a core reset is queued from the reset on: the reset and
  // the edge after it, before ctrl_pending is set, count as busy
  assign ctrl_busy     = ctrl_pending || (send_state != SEND_IDLE) || core_reset_apb || core_left_reset;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;
    write_ctrl    = 1'b0;

    case (access_state)
      ACCESS_IDLE: begin
        if (setup) begin
          respond = 1'b1;
          if (!pwrite && paddr == ADDRESS_ID) begin
            respond_data = ID_VALUE;
          end else if (!pwrite && paddr == ADDRESS_CTRL) begin
            respond_data = {6'd0, ctrl_close_idle, 15'd0, ctrl_force_raw};
          end else if (pwrite && paddr == ADDRESS_CTRL) begin
            write_ctrl = 1'b1;
          end else if (!pwrite && paddr == ADDRESS_STATUS) begin
            respond_data = {29'd0, ctrl_busy, snap_valid, core_reset_apb};
          end else if (pwrite && paddr == ADDRESS_SNAP) begin
            respond       = !pwdata[0] || core_reset_apb;
            respond_error = core_reset_apb;
          end else if (!pwrite && count_address) begin
            respond       = core_reset_apb || !snap_valid;
            respond_error = 1'b1;
          end else begin
            respond_error = 1'b1;
          end
        end
      end

      ACCESS_SNAP_OPEN: begin
        respond       = core_reset_apb;
        respond_error = 1'b1;
      end

      ACCESS_SNAP_WAIT: begin
        respond       = core_reset_apb || snap_acknowledge_sync;
        respond_error = core_reset_apb;
      end

      ACCESS_COUNT_HOLD: begin
        respond       = (hold_count == COUNT_HOLD_CYCLES);
        respond_error = hold_error || core_reset_apb;
        respond_data  = respond_error ? '0 : prdata;
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      snap_request <= 1'b0;
      hold_count   <= '0;
      hold_error   <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          hold_count <= '0;
          hold_error <= 1'b0;
          if (setup && !respond && count_address) begin
            access_state <= ACCESS_COUNT_HOLD;
          end else if (setup && !respond) begin
            access_state <= ACCESS_SNAP_OPEN;
          end
        end

        // A new request waits for the previous acknowledge to fall
        ACCESS_SNAP_OPEN: begin
          if (core_reset_apb) begin
            access_state <= ACCESS_IDLE;
          end else if (!snap_acknowledge_sync) begin
            snap_request <= 1'b1;
            access_state <= ACCESS_SNAP_WAIT;
          end
        end

        ACCESS_SNAP_WAIT: begin
          if (respond) begin
            snap_request <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_COUNT_HOLD: begin
          hold_count <= hold_count + 2'd1;
          hold_error <= hold_error || core_reset_apb;
          if (respond) begin
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Snapshot state
  always_ff @(posedge pclk) begin
    if (reset || core_reset_apb) begin
      snap_valid <= 1'b0;
    end else if (access_state == ACCESS_SNAP_WAIT && snap_acknowledge_sync) begin
      snap_valid <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // CTRL register and resend
  // ------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_force_raw  <= 1'b0;
      ctrl_close_idle <= CLOSE_IDLE_RESET;
    end else if (write_ctrl) begin
      ctrl_force_raw  <= pwdata[0];
      ctrl_close_idle <= pwdata[25:16];
    end
  end

  // CTRL is sent again after an APB reset, a write and a core reset
  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_pending <= 1'b1;
    end else if (write_ctrl || core_left_reset) begin
      ctrl_pending <= 1'b1;
    end else if (send_state == SEND_IDLE && !core_reset_apb && !ctrl_acknowledge_sync) begin
      ctrl_pending <= 1'b0;
    end else if (send_state == SEND_REQUEST && core_reset_apb) begin
      ctrl_pending <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      send_state   <= SEND_IDLE;
      ctrl_request <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (ctrl_pending && !core_reset_apb && !ctrl_acknowledge_sync) begin
            ctrl_request <= 1'b1;
            send_state   <= SEND_REQUEST;
          end
        end

        SEND_REQUEST: begin
          if (ctrl_acknowledge_sync || core_reset_apb) begin
            ctrl_request <= 1'b0;
            send_state   <= SEND_RELEASE;
          end
        end

        SEND_RELEASE: begin
          if (!ctrl_acknowledge_sync) begin
            send_state <= SEND_IDLE;
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // The sent copy has no reset, so it stays stable through an APB reset.
  always_ff @(posedge pclk) begin
    if (send_state == SEND_IDLE && ctrl_pending && !core_reset_apb && !ctrl_acknowledge_sync) begin
      ctrl_data <= {ctrl_close_idle, ctrl_force_raw};
    end
  end

  // ------------------------------------------------------------------
  // APB response
  // ------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (error_mode) begin
      pready  <= psel && !(penable && pready);
      pslverr <= 1'b1;
      prdata  <= '0;
    end else if (complete) begin
      pready  <= 1'b0;
    end else if (respond) begin
      pready  <= 1'b1;
      pslverr <= respond_error;
      prdata  <= respond_data;
    end else if (setup && access_state == ACCESS_IDLE && count_address) begin
      prdata  <= count_value;
    end
  end

endmodule
