// ============================================================================
// miu_tile_bench.sv  tile smoke bench with hub and collector models
// ============================================================================
module miu_tile_bench #(
  parameter int FMA_PIPES = 2
);

  localparam int MAX_JOBS = 1024;
  localparam int BEATS    = 11;

  // ==========================================================================
  // Clock, reset, settings
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int jobs;
  int gap_max;
  int grant_max;
  int timeout;
  string vectors;

  logic [127:0] beat_memory [MAX_JOBS * BEATS];
  logic [255:0] expected [MAX_JOBS];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors");
    if (!$value$plusargs("jobs=%d", jobs)) $fatal(1, "no +jobs");
    if (!$value$plusargs("gap=%d", gap_max)) gap_max = 0;
    if (!$value$plusargs("grant=%d", grant_max)) grant_max = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 200000;
    $readmemh({vectors, "/beats.hex"}, beat_memory);
    $readmemh({vectors, "/results.hex"}, expected);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic         dn_valid = 1'b0;
  logic [127:0] dn_data = '0;
  logic         dn_credit;
  logic         up_valid;
  logic [127:0] up_data;
  logic         up_grant = 1'b0;
  logic [15:0]  scan_out;

  miu_tile #(
    .FMA_PIPES (FMA_PIPES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dn_valid  (dn_valid),
    .dn_data   (dn_data),
    .dn_credit (dn_credit),
    .up_valid  (up_valid),
    .up_data   (up_data),
    .up_grant  (up_grant),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Hub side: credits and beats
  // ==========================================================================
  int credit = 2;
  int next_job = 0;
  int beat = 0;
  int wait_left = 0;
  logic sending = 1'b0;
  int last_beat_cycle [MAX_JOBS];

  always @(posedge clk) begin
    int after;
    logic take;
    if (rst_n) begin
      take = 1'b0;
      after = credit + (dn_credit ? 1 : 0);
      if (sending && beat < BEATS - 1) begin
        beat <= beat + 1;
        dn_data <= beat_memory[next_job * BEATS + beat + 1];
        if (beat + 1 == BEATS - 1) last_beat_cycle[next_job] = cycle + 1;
      end else begin
        int job;
        int idle;
        job = next_job;
        idle = wait_left;
        if (sending) begin
          job = next_job + 1;
          idle = (gap_max > 0) ? $urandom_range(gap_max, 0) : 0;
        end
        if (idle == 0 && job < jobs && after > 0) begin
          take = 1'b1;
          sending <= 1'b1;
          beat <= 0;
          dn_valid <= 1'b1;
          dn_data <= beat_memory[job * BEATS];
        end else begin
          sending <= 1'b0;
          dn_valid <= 1'b0;
          dn_data <= '0;
          wait_left <= (idle > 0) ? idle - 1 : 0;
        end
        next_job <= job;
      end
      credit <= after - (take ? 1 : 0);
      if (after > 2) $error("credit count %0d above two", after);
    end
  end

  // ==========================================================================
  // Collector side: link register, grants, beats
  // ==========================================================================
  logic         link_valid = 1'b0;
  logic         granted_1 = 1'b0;
  logic         granted_2 = 1'b0;
  int           last_grant = -10;
  int           hold = -1;
  logic [127:0] low_beat;
  int           received = 0;
  int           errors = 0;
  logic         seen [MAX_JOBS];
  int           first_valid_cycle = -1;
  int           first_second_beat = -1;

  always @(posedge clk) begin
    link_valid <= up_valid;
    granted_1 <= up_grant;
    granted_2 <= granted_1;
    up_grant <= 1'b0;
    if (rst_n) begin
      if (up_valid && first_valid_cycle < 0) first_valid_cycle = cycle;

      // the tile's updated up_valid has passed the link register two cycles after a grant
      if (link_valid && !up_grant && cycle >= last_grant + 2) begin
        if (hold < 0) hold = (grant_max > 0) ? $urandom_range(grant_max, 0) : 0;
        if (hold == 0) begin
          up_grant <= 1'b1;
          last_grant = cycle + 1;
          hold = -1;
        end else begin
          hold = hold - 1;
        end
      end

      if (granted_1) begin
        low_beat = up_data;
      end else if (granted_2) begin
        logic [255:0] word;
        int tag;
        word = {up_data, low_beat};
        tag = int'(word[23:0]);
        if (first_second_beat < 0) first_second_beat = cycle;
        if (tag >= jobs || seen[tag]) begin
          $display("FAIL result with tag %0d unexpected", tag);
          errors++;
        end else begin
          seen[tag] = 1'b1;
          received++;
          if (word !== expected[tag]) begin
            $display("FAIL tag %0d got %064x", tag, word);
            $display("FAIL tag %0d exp %064x", tag, expected[tag]);
            errors++;
          end
        end
      end else if (up_data !== '0) begin
        $display("FAIL up_data not zero while idle: %032x", up_data);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Root clock gate of the drained tile
  // ==========================================================================
  // The gate cell's own pins are watched, since a fault between the enable
  // register and the cell leaves the register right and the tile clocked.
  localparam int DRAIN_CYCLES = 64;
  localparam int IDLE_CYCLES  = 64;

  logic root_enable;
  logic root_clock;
  int   root_edges = 0;

  assign root_enable = dut.u_root_gate.u_icg.ENA;
  assign root_clock  = dut.u_root_gate.u_icg.GCLK;

  always @(posedge root_clock) begin
    root_edges++;
  end

  function automatic bit drained();
    return received == jobs && next_job == jobs && !sending && !dn_valid && credit == 2 &&
           !up_valid && !link_valid && !up_grant && !granted_1 && !granted_2;
  endfunction

  task automatic check_root_gate();
    int waited;
    int edges_before;
    int open_cycles;

    waited = 0;
    while (!drained() && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      $display("FAIL tile not drained %0d cycles after the last result", DRAIN_CYCLES);
      errors++;
      return;
    end

    // The enable falls in the cycle after the last pending condition clears.
    repeat (2) @(negedge clk);
    edges_before = root_edges;
    open_cycles  = 0;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (root_enable !== 1'b0) open_cycles++;
    end
    if (open_cycles != 0) begin
      $display("FAIL root clock gate enable pin not low in %0d of %0d idle cycles", open_cycles, IDLE_CYCLES);
      errors++;
    end
    if (root_edges != edges_before) begin
      $display("FAIL root gated clock rose %0d times in %0d idle cycles", root_edges - edges_before, IDLE_CYCLES);
      errors++;
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    int start_cycle;
    int end_cycle;
    wait (rst_n);
    start_cycle = cycle;
    while (received < jobs && cycle < start_cycle + timeout) @(posedge clk);
    repeat (8) @(posedge clk);
    end_cycle = cycle;
    if (dut.gate_enable !== 1'b0) begin
      $display("FAIL root clock gate open while the tile is idle");
      errors++;
    end
    if (received < jobs) begin
      $display("FAIL %0d of %0d results after %0d cycles", received, jobs, cycle - start_cycle);
      errors++;
    end else begin
      check_root_gate();
    end
    $display("MEASURE last_beat_to_up_valid %0d", first_valid_cycle - last_beat_cycle[0]);
    $display("MEASURE last_beat_to_second_beat %0d", first_second_beat - last_beat_cycle[0]);
    $display("MEASURE cycles %0d", end_cycle - start_cycle);
    $display("MEASURE jobs_per_kcycle %.3f", 1000.0 * jobs / (end_cycle - start_cycle));
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS %0d jobs", jobs);
    $finish;
  end

endmodule
