// ============================================================================
// cmp_sram_128x64.sv  1R1W 128x64 register file with read flop
// ============================================================================

module cmp_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_clk;
  logic [63:0] macro_data;

  // The write clock runs only in write cycles, to save the macro's clock energy
  cmp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // Read data is captured straight out of the macro
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
