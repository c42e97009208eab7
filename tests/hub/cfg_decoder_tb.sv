// ============================================================================
// cfg_decoder_tb.sv  Configuration decoder smoke bench
// ============================================================================

module cfg_decoder_tb;

  // Stimulus word per cycle: bit 66 reset, 65 valid, 64 sop, 63:0 data
  localparam int MAX_CYCLES = 8192;

  logic [66:0] stimulus [MAX_CYCLES];
  int          cycles;
  string       path;

  logic         clk;
  logic         reset;
  logic         cfg_in_valid;
  logic         cfg_in_sop;
  logic [63:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_sop;
  logic [63:0]  cfg_out_data;
  logic [11:0]  tile_enable;
  logic         write_valid;
  logic [8:0]   write_address;
  logic [511:0] write_data;

  miu_cfg_decoder u_dut (
    .clk           (clk),
    .reset         (reset),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_data  (cfg_out_data),
    .tile_enable   (tile_enable),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    logic [11:0] last_mask;
    logic        write_pending;
    logic [8:0]  pending_address;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    $readmemh(path, stimulus, 0, cycles - 1);

    reset        = 1'b1;
    cfg_in_valid = 1'b0;
    cfg_in_sop   = 1'b0;
    cfg_in_data  = '0;
    repeat (2) @(posedge clk);
    last_mask     = 12'hXXX;
    write_pending = 1'b0;

    // Inputs change 1 time unit after the edge that ends the previous cycle.
    for (int c = 0; c < cycles + 4; c++) begin
      #1;
      if (c < cycles) begin
        reset        = stimulus[c][66];
        cfg_in_valid = stimulus[c][65];
        cfg_in_sop   = stimulus[c][64];
        cfg_in_data  = stimulus[c][63:0];
      end else begin
        reset        = 1'b0;
        cfg_in_valid = 1'b0;
      end
      @(negedge clk);
      if (cfg_out_valid) begin
        $display("OUT %0d %0d %016x", c, cfg_out_sop, cfg_out_data);
      end
      // the store takes the address with the pulse and the data one cycle later
      if (write_pending) begin
        $display("WRITE %0d %0d %0128x", c - 1, pending_address, write_data);
      end
      write_pending   = write_valid;
      pending_address = write_address;
      if (tile_enable !== last_mask) begin
        $display("MASK %0d %03x", c, tile_enable);
        last_mask = tile_enable;
      end
      @(posedge clk);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
