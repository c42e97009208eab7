// ============================================================================
// kf_index_tb.sv  Keyframe index unit smoke bench
// ============================================================================

module kf_index_tb;

  // Script word per cycle: bit 2 isolated phase, bit 1 offer a job, bit 0
  // head_take. Jobs from busy_count on wait for the isolated phase.
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_JOBS   = 4096;

  logic [2:0]   script [MAX_CYCLES];
  logic [383:0] jobs   [MAX_JOBS];
  int           cycles;
  int           job_count;
  int           busy_count;
  string        path;

  logic         clk;
  logic         reset;
  logic         in_valid;
  logic         in_ready;
  logic [383:0] in_job;
  logic         head_valid;
  logic         head_take;
  logic [223:0] head_ray;
  logic [23:0]  head_tag;
  logic [31:0]  head_fraction;
  logic [7:0]   head_even_row;
  logic [7:0]   head_odd_row;
  logic         head_swap;

  miu_kf_index u_dut (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_job        (in_job[362:0]),
    .head_valid    (head_valid),
    .head_take     (head_take),
    .head_ray      (head_ray),
    .head_tag      (head_tag),
    .head_fraction (head_fraction),
    .head_even_row (head_even_row),
    .head_odd_row  (head_odd_row),
    .head_swap     (head_swap)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int  next_job;
    bit  accepted;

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
    if (!$value$plusargs("busy_count=%d", busy_count)) begin
      $fatal(1, "no +busy_count");
    end

    reset     = 1'b1;
    in_valid  = 1'b0;
    in_job    = '0;
    head_take = 1'b0;
    next_job  = 0;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cycles; c++) begin
      #1;
      if (accepted) begin
        in_valid = 1'b0;
        next_job = next_job + 1;
      end
      reset     = 1'b0;
      head_take = script[c][0];
      if (!in_valid && script[c][1] && next_job < (script[c][2] ? job_count : busy_count)) begin
        in_valid = 1'b1;
        in_job   = jobs[next_job];
      end

      @(negedge clk);
      accepted = in_valid && in_ready;
      if (accepted) begin
        $display("ACCEPT %0d %0d", c, next_job);
      end
      if (head_valid && head_take) begin
        $display("HEAD %0d %06x %08x %02x %02x %0d %056x", c, head_tag, head_fraction, head_even_row,
                 head_odd_row, head_swap, head_ray);
      end

      @(posedge clk);
    end
    $display("DONE %0d %0d", cycles, next_job);
    $finish;
  end

endmodule
