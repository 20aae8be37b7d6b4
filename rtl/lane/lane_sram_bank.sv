// ============================================================================
// lane_sram_bank.sv  Four 128x64 register files forming 256-bit rows
// ============================================================================

module lane_sram_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [255:0] read_data
);

  cmp_sram_128x64 u_sram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[63:0])
  );

  cmp_sram_128x64 u_sram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[127:64])
  );

  cmp_sram_128x64 u_sram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[191:128])
  );

  cmp_sram_128x64 u_sram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data[255:192])
  );

endmodule
