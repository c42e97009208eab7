// ============================================================================
// miu_sram_256x256.sv  Keyframe SRAM macro wrapper
// ============================================================================

module miu_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Shift would otherwise write scan data into the array.
  logic write_gated;

  assign write_gated = write_enable & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_gated),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
