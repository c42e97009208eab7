// ============================================================================
// hub_tb.sv  Hub smoke bench with behavioural tiles
// ============================================================================

module hub_tb;

  // Script word per cycle: bit 69 slow tiles, 68 rst_n low, 67 res_ready,
  // 66 offer a job, 65 chain valid, 64 chain sop, 63:0 chain data
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_JOBS   = 4096;

  logic [69:0]  script [MAX_CYCLES];
  logic [383:0] jobs   [MAX_JOBS];
  int           cycles;
  int           job_count;
  string        path;

  logic         clk;
  logic         rst_n;
  logic         job_valid;
  logic         job_ready;
  logic [383:0] job_data;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic         cfg_in_valid;
  logic         cfg_in_sop;
  logic [63:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_sop;
  logic [63:0]  cfg_out_data;
  logic [223:0] scan_out;
  logic         slow_tiles;

  munising_miu u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int next_job;
    bit accepted;

    if (!$value$plusargs("script=%s", path)) begin
      $fatal(1, "no +script");
    end
    $readmemh(path, script);
    if (!$value$plusargs("jobs=%s", path)) begin
      $fatal(1, "no +jobs");
    end
    $readmemh(path, jobs);
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("job_count=%d", job_count)) begin
      $fatal(1, "no +job_count");
    end

    rst_n        = 1'b0;
    job_valid    = 1'b0;
    job_data     = '0;
    res_ready    = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_sop   = 1'b0;
    cfg_in_data  = '0;
    slow_tiles   = 1'b0;
    next_job     = 0;
    @(posedge clk);

    for (int c = 0; c < cycles; c++) begin
      #1;
      if (accepted) begin
        job_valid = 1'b0;
        next_job = next_job + 1;
      end
      slow_tiles   = script[c][69];
      rst_n        = ~script[c][68];
      res_ready    = script[c][67];
      cfg_in_valid = script[c][65];
      cfg_in_sop   = script[c][64];
      cfg_in_data  = script[c][63:0];
      if (!job_valid && script[c][66] && next_job < job_count) begin
        job_valid = 1'b1;
        job_data  = jobs[next_job];
      end

      @(negedge clk);
      accepted = job_valid && job_ready;
      if (accepted) begin
        $display("ACCEPT %0d %0d", c, next_job);
      end
      for (int t = 0; t < 12; t++) begin
        if (u_dut.dn_valid[t]) begin
          $display("DN %0d %0d %032x", c, t, u_dut.dn_data[128*(t/3) +: 128]);
        end
        if (u_dut.dn_credit[t]) begin
          $display("CREDIT %0d %0d", c, t);
        end
        if (u_dut.up_grant[t]) begin
          $display("GRANT %0d %0d", c, t);
        end
      end
      if (u_dut.up_valid != '0) begin
        $display("UPVALID %0d %03x", c, u_dut.up_valid);
      end
      if (u_dut.u_dispatch.load) begin
        $display("LOAD %0d %0d %03x", c, u_dut.u_dispatch.load_lane, u_dut.tile_enable);
      end
      if (res_valid && res_ready) begin
        $display("RESULT %0d %064x", c, res_data);
      end
      if (cfg_out_valid) begin
        $display("CHAIN %0d %0d %016x", c, cfg_out_sop, cfg_out_data);
      end
      $display("STATE %0d %0d %0d %0d %0d %0d", c, u_dut.hub_reset, u_dut.tile_rst_n, job_ready,
               res_valid, cfg_out_valid);

      @(posedge clk);
    end
    $display("DONE %0d %0d", cycles, next_job);
    $finish;
  end

endmodule
