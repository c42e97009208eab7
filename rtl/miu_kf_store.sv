// ============================================================================
// miu_kf_store.sv  Keyframe store with even and odd banks
// ============================================================================

module miu_kf_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [7:0]   read_even_row,
  input  logic [7:0]   read_odd_row,
  input  logic         read_swap,
  input  logic [1:0]   read_lane,

  output logic         record_valid,
  output logic [1:0]   record_lane,
  output logic [511:0] record_0,
  output logic [511:0] record_1
);

  // ==========================================================================
  // Request register
  // ==========================================================================
  // A keyframe write takes both SRAMs of its bank and wins the cycle. The
  // write side is left out of reset so that a write decoded just before a
  // reset edge still lands.
  logic       read_go;
  logic       even_enable_q;
  logic       odd_enable_q;
  logic       even_write_q;
  logic       odd_write_q;
  logic [7:0] even_row_q;
  logic [7:0] odd_row_q;

  assign read_ready = ~write_valid;
  assign read_go    = read_valid & ~write_valid & ~reset;

  always_ff @(posedge clk) begin
    even_write_q  <= write_valid & ~write_address[0];
    odd_write_q   <= write_valid & write_address[0];
    even_enable_q <= (write_valid & ~write_address[0]) | read_go;
    odd_enable_q  <= (write_valid & write_address[0]) | read_go;
    if (write_valid) begin
      even_row_q <= write_address[8:1];
      odd_row_q  <= write_address[8:1];
    end else if (read_valid) begin
      even_row_q <= read_even_row;
      odd_row_q  <= read_odd_row;
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================
  logic [255:0] even_low;
  logic [255:0] even_high;
  logic [255:0] odd_low;
  logic [255:0] odd_high;

  miu_sram_256x256 u_sram_e0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (even_enable_q),
    .write_enable (even_write_q),
    .address      (even_row_q),
    .write_data   (write_data[255:0]),
    .read_data    (even_low)
  );

  miu_sram_256x256 u_sram_e1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (even_enable_q),
    .write_enable (even_write_q),
    .address      (even_row_q),
    .write_data   (write_data[511:256]),
    .read_data    (even_high)
  );

  miu_sram_256x256 u_sram_o0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (odd_enable_q),
    .write_enable (odd_write_q),
    .address      (odd_row_q),
    .write_data   (write_data[255:0]),
    .read_data    (odd_low)
  );

  miu_sram_256x256 u_sram_o1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (odd_enable_q),
    .write_enable (odd_write_q),
    .address      (odd_row_q),
    .write_data   (write_data[511:256]),
    .read_data    (odd_high)
  );

  // ==========================================================================
  // Read tracking
  // ==========================================================================
  logic [2:1] read_stage_q;
  logic       swap_q [1:3];
  logic [1:0] lane_q [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_q <= '0;
      record_valid <= 1'b0;
    end else begin
      read_stage_q <= {read_stage_q[1], read_go};
      record_valid <= read_stage_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      swap_q[1] <= read_swap;
      lane_q[1] <= read_lane;
    end
    if (read_stage_q[1]) begin
      swap_q[2] <= swap_q[1];
      lane_q[2] <= lane_q[1];
    end
    if (read_stage_q[2]) begin
      swap_q[3] <= swap_q[2];
      lane_q[3] <= lane_q[2];
    end
  end

  // ==========================================================================
  // Read-data register
  // ==========================================================================
  // The macro output (218 ps typical, derated 10%) is captured beside the
  // SRAMs before any wire toward the lanes.
  logic [511:0] even_q;
  logic [511:0] odd_q;

  always_ff @(posedge clk) begin
    if (read_stage_q[2]) begin
      even_q <= {even_high, even_low};
      odd_q  <= {odd_high, odd_low};
    end
  end

  assign record_lane = lane_q[3];
  assign record_0    = swap_q[3] ? odd_q : even_q;
  assign record_1    = swap_q[3] ? even_q : odd_q;

endmodule
