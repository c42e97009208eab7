// ============================================================================
// reset_x_tb.sv  Four-state reset and idle root gate bench of the top
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam int JOBS          = 70;
  localparam int FIRST_JOBS    = 40;
  localparam int CUT_JOBS      = 20;
  localparam int HELD_CYCLES   = 9;
  localparam int INTERNAL_FROM = 3;
  localparam int WATCHDOG      = 8000;
  localparam int ERROR_LIMIT   = 20;
  localparam int BEATS         = 64;
  localparam int FORWARDED     = 11;
  localparam int TILES         = 12;
  localparam int SETTLE_CYCLES = 2;
  localparam int IDLE_CYCLES   = 64;

  localparam logic [23:0] TAG_BASE = 24'hA5_0000;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  logic         clk = 1'b0;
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
  logic         scan_en;
  logic [223:0] scan_in;
  logic [223:0] scan_out;

  munising_miu dut (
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  // ==========================================================================
  // Signals judged every cycle
  // ==========================================================================
  // Hub-to-tile links, the tile-enable mask and the SRAM strobes are checked
  // from the third cycle of the first reset on, because the tiles' reset
  // starts one cycle after the hub's.
  wire [70:0] internal = {
    dut.hub_reset, dut.tile_rst_n, dut.tile_enable, dut.write_valid,
    dut.dn_valid, dut.dn_credit, dut.up_valid, dut.up_grant,
    dut.u_kf_store.u_sram_e0.u_macro.ce_in, dut.u_kf_store.u_sram_e0.u_macro.we_in,
    dut.u_kf_store.u_sram_e1.u_macro.ce_in, dut.u_kf_store.u_sram_e1.u_macro.we_in,
    dut.u_kf_store.u_sram_o0.u_macro.ce_in, dut.u_kf_store.u_sram_o0.u_macro.we_in,
    dut.u_kf_store.u_sram_o1.u_macro.ce_in, dut.u_kf_store.u_sram_o1.u_macro.we_in
  };

  function automatic bit known(input logic [255:0] value);
    return ^value !== 1'bx;
  endfunction

  // ==========================================================================
  // Root clock gates of the tiles
  // ==========================================================================
  // The gate cells' own pins are watched, since a fault between a tile's
  // enable register and its gate leaves the register right and the tile
  // clocked.
  wire [TILES-1:0] root_enable = {
    dut.u_tile_11.u_root_gate.u_icg.ENA, dut.u_tile_10.u_root_gate.u_icg.ENA,
    dut.u_tile_9.u_root_gate.u_icg.ENA,  dut.u_tile_8.u_root_gate.u_icg.ENA,
    dut.u_tile_7.u_root_gate.u_icg.ENA,  dut.u_tile_6.u_root_gate.u_icg.ENA,
    dut.u_tile_5.u_root_gate.u_icg.ENA,  dut.u_tile_4.u_root_gate.u_icg.ENA,
    dut.u_tile_3.u_root_gate.u_icg.ENA,  dut.u_tile_2.u_root_gate.u_icg.ENA,
    dut.u_tile_1.u_root_gate.u_icg.ENA,  dut.u_tile_0.u_root_gate.u_icg.ENA
  };

  wire [TILES-1:0] root_clock = {
    dut.u_tile_11.u_root_gate.u_icg.GCLK, dut.u_tile_10.u_root_gate.u_icg.GCLK,
    dut.u_tile_9.u_root_gate.u_icg.GCLK,  dut.u_tile_8.u_root_gate.u_icg.GCLK,
    dut.u_tile_7.u_root_gate.u_icg.GCLK,  dut.u_tile_6.u_root_gate.u_icg.GCLK,
    dut.u_tile_5.u_root_gate.u_icg.GCLK,  dut.u_tile_4.u_root_gate.u_icg.GCLK,
    dut.u_tile_3.u_root_gate.u_icg.GCLK,  dut.u_tile_2.u_root_gate.u_icg.GCLK,
    dut.u_tile_1.u_root_gate.u_icg.GCLK,  dut.u_tile_0.u_root_gate.u_icg.GCLK
  };

  // A change to X counts as a rising edge here.
  int root_edges [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_root
    always @(posedge root_clock[t]) begin
      root_edges[t] = root_edges[t] + 1;
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  int  cycle;
  int  errors;
  int  reset_from;
  int  reset_width;
  int  window_from [2];
  int  window_to   [2];
  int  windows;
  bit  reset_now;
  int  second_reset;

  int  job_state [JOBS];
  int  next_job;
  int  job_limit;
  int  job_gap;
  bit  job_taken;
  int  returned;
  int  dropped;
  int  forwarded;

  logic [63:0] beat_data [BEATS];
  bit          beat_sop  [BEATS];
  int          beat_count;
  int          beat_next;

  logic [15:0] lfsr;

  int  drained_from;
  int  edges_before [TILES];
  int  open_cycles  [TILES];

  localparam int JOB_NEW     = 0;
  localparam int JOB_OUT     = 1;
  localparam int JOB_DONE    = 2;
  localparam int JOB_DROPPED = 3;

  task automatic fail(input string message);
    errors++;
    $display("RESET-X ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) finish();
  endtask

  task automatic finish();
    $display("reset at cycles %0d to %0d, second pulse at cycle %0d, %0d cycles",
             reset_from, reset_from + reset_width - 1, second_reset, cycle);
    $display("jobs returned %0d, dropped by reset %0d, chain beats forwarded %0d",
             returned, dropped, forwarded);
    if (errors == 0) $display("RESET-X PASS");
    else             $display("RESET-X FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [383:0] job_word(input int index);
    logic [383:0] word;
    word = 'x;
    word[31:0]    = 32'hC080_0000;
    word[63:32]   = 32'h3E80_0000;
    word[95:64]   = 32'h3F00_0000;
    word[127:96]  = 32'h3F80_0000;
    word[159:128] = 32'h3D80_0000;
    word[191:160] = 32'hBD00_0000;
    word[223:192] = 32'h42C8_0000;
    word[255:224] = 32'h3E80_0000;
    word[287:256] = 32'h0000_0000;
    word[319:288] = 32'h3F80_0000;
    word[328:320] = 9'(index % 8);
    word[338:329] = 10'd2;
    word[362:339] = TAG_BASE | 24'(index);
    return word;
  endfunction

  task automatic add_beat(input bit sop, input logic [63:0] data);
    beat_sop[beat_count]  = sop;
    beat_data[beat_count] = data;
    beat_count++;
  endtask

  task automatic add_packet(input logic [3:0] opcode, input logic [5:0] hop, input bit broadcast,
                            input logic [8:0] address, input logic [11:0] mask, input int data_beats);
    add_beat(1'b1, {20'd0, mask, 11'd0, address, opcode, 1'b0, broadcast, hop});
    for (int k = 0; k < data_beats; k++) begin
      add_beat(1'b0, {32'h5EED_0000 | 32'(k), 32'h3F80_0000 | 32'(address)});
    end
  endtask

  // ==========================================================================
  // Per-cycle checks, at the falling edge
  // ==========================================================================
  // The control outputs are judged from the cycle after rst_n first falls.
  // res_data, cfg_out_sop and cfg_out_data are defined only while their valid
  // is high, so they are judged on a transfer.
  task automatic check_ports();
    bit in_window;

    in_window = 1'b0;
    for (int w = 0; w < windows; w++) begin
      if (cycle >= window_from[w] && cycle <= window_to[w]) in_window = 1'b1;
    end

    if (cycle > reset_from) begin
      if (!known(job_ready))     fail($sformatf("job_ready is %b", job_ready));
      if (!known(res_valid))     fail($sformatf("res_valid is %b", res_valid));
      if (!known(cfg_out_valid)) fail($sformatf("cfg_out_valid is %b", cfg_out_valid));
      if (!known(scan_out))      fail("scan_out holds X or Z");
    end
    if (in_window && (job_ready !== 1'b0 || res_valid !== 1'b0 || cfg_out_valid !== 1'b0)) begin
      fail($sformatf("port not held low in reset: job_ready %b res_valid %b cfg_out_valid %b",
                     job_ready, res_valid, cfg_out_valid));
    end
    if (cycle >= reset_from + INTERNAL_FROM && !known(internal)) begin
      fail($sformatf("hub-to-tile control holds X or Z: %b", internal));
    end
    if (cycle == window_to[0] + 1 && job_ready !== 1'b1) begin
      fail("job_ready low in the first cycle after reset");
    end

    if (cfg_out_valid === 1'b1) begin
      forwarded++;
      if (!known({cfg_out_sop, cfg_out_data})) fail("forwarded chain beat holds X or Z");
    end
  endtask

  task automatic check_result();
    logic [23:0] tag;
    int          index;

    tag = res_data[23:0];
    if (!known(res_data[31:0] & 32'hFE_FF_FF_FF)) begin
      fail($sformatf("result tag or zero bits hold X or Z: %h", res_data[31:0]));
      return;
    end
    if (res_data[31:25] != 7'd0) fail("result bits 31:25 not zero");
    index = int'(tag ^ TAG_BASE);
    if (index >= JOBS || job_state[index] != JOB_OUT) begin
      fail($sformatf("result with tag %h of no outstanding job", tag));
      return;
    end
    job_state[index] = JOB_DONE;
    returned++;
  endtask

  // ==========================================================================
  // Per-cycle drive, at the falling edge
  // ==========================================================================
  task automatic drive();
    bit unreset;

    unreset = cycle <= window_to[0];
    reset_now = (cycle >= reset_from && cycle < reset_from + reset_width) || cycle == second_reset;
    rst_n = !reset_now;
    scan_en = 1'b0;
    scan_in = 'x;

    // Until the first reset is over every other input is left unknown.
    if (unreset) begin
      job_valid    = 1'bx;
      job_data     = 'x;
      res_ready    = 1'bx;
      cfg_in_valid = 1'bx;
      cfg_in_sop   = 1'bx;
      cfg_in_data  = 'x;
      return;
    end

    if (job_taken) begin
      job_valid = 1'b0;
      job_taken = 1'b0;
    end

    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    res_ready = lfsr[1:0] != 2'b00;

    if (beat_next < beat_count && lfsr[5:4] != 2'b00) begin
      cfg_in_valid = 1'b1;
      cfg_in_sop   = beat_sop[beat_next];
      cfg_in_data  = beat_data[beat_next];
      beat_next++;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_sop   = 1'bx;
      cfg_in_data  = 'x;
    end

    if (job_valid !== 1'b1 && next_job < job_limit) begin
      if (job_gap > 0) begin
        job_gap--;
      end else begin
        job_valid = 1'b1;
        job_data  = job_word(next_job);
      end
    end
    if (job_valid !== 1'b1) begin
      job_valid = 1'b0;
      job_data  = 'x;
    end
  endtask

  // Transfers at the edge that ends this cycle, then the reset's discard.
  // Ready never depends on valid in the same cycle, so both are final here.
  task automatic transfers();
    if (job_valid === 1'b1 && job_ready === 1'b1) begin
      job_state[next_job] = JOB_OUT;
      next_job++;
      job_gap   = next_job % 3;
      job_taken = 1'b1;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) check_result();
    if (reset_now) begin
      for (int i = 0; i < JOBS; i++) begin
        if (job_state[i] == JOB_OUT) begin
          job_state[i] = JOB_DROPPED;
          dropped++;
        end
      end
    end
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int i = 0; i < JOBS; i++) begin
      if (job_state[i] == JOB_OUT) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Root gates of the drained block
  // ==========================================================================
  // Called every cycle once the last job has returned. After the settling
  // cycles, each tile's gate enable pin must stay low and its gated clock
  // must not rise for the whole window.
  task automatic check_root_gates();
    if (drained_from < 0) drained_from = cycle;

    if (cycle == drained_from + SETTLE_CYCLES) begin
      for (int t = 0; t < TILES; t++) begin
        edges_before[t] = root_edges[t];
        open_cycles[t]  = 0;
      end
    end else if (cycle > drained_from + SETTLE_CYCLES) begin
      for (int t = 0; t < TILES; t++) begin
        if (root_enable[t] !== 1'b0) open_cycles[t]++;
      end
    end

    if (cycle == drained_from + SETTLE_CYCLES + IDLE_CYCLES) begin
      for (int t = 0; t < TILES; t++) begin
        if (open_cycles[t] != 0 || root_edges[t] != edges_before[t]) begin
          fail($sformatf("tile %0d root gate open while drained, enable pin not low in %0d of %0d idle cycles, gated clock rose %0d times",
                         t, open_cycles[t], IDLE_CYCLES, root_edges[t] - edges_before[t]));
        end
      end
      finish();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("reset_from=%d", reset_from))   reset_from  = 0;
    if (!$value$plusargs("reset_width=%d", reset_width)) reset_width = 1;
    if (reset_width < 1) begin
      $display("RESET-X FAIL reset_width below 1");
      $finish;
    end

    windows        = 1;
    window_from[0] = reset_from + 1;
    window_to[0]   = reset_from + reset_width - 1 + HELD_CYCLES;
    second_reset   = -1;
    errors         = 0;
    next_job       = 0;
    job_limit      = FIRST_JOBS;
    job_gap        = 0;
    job_taken      = 1'b0;
    returned       = 0;
    dropped        = 0;
    forwarded      = 0;
    lfsr           = 16'hACE1;
    drained_from   = -1;
    for (int i = 0; i < JOBS; i++) job_state[i] = JOB_NEW;

    // Broadcast and routed packets leave FORWARDED beats on cfg_out.
    beat_count = 0;
    beat_next  = 0;
    add_packet(4'd2, 6'd0, 1'b1, 9'd0, 12'hFFF, 0);
    add_packet(4'd1, 6'd0, 1'b0, 9'd0, 12'h000, 8);
    add_packet(4'd1, 6'd0, 1'b0, 9'd1, 12'h000, 8);
    add_packet(4'd1, 6'd3, 1'b0, 9'd5, 12'h000, 8);
    add_packet(4'd2, 6'd0, 1'b0, 9'd0, 12'h5A5, 0);
    add_packet(4'd7, 6'd0, 1'b0, 9'd0, 12'h000, 3);
    add_packet(4'd2, 6'd0, 1'b1, 9'd0, 12'hFFF, 0);

    cycle = 0;
    drive();
    forever begin
      @(negedge clk);
      cycle++;
      check_ports();
      drive();
      transfers();

      // The second pulse cuts traffic, and the jobs offered from then on
      // must all return.
      if (job_limit == FIRST_JOBS && next_job == FIRST_JOBS && returned == FIRST_JOBS) begin
        if (forwarded != FORWARDED) fail($sformatf("%0d chain beats forwarded, %0d expected", forwarded, FORWARDED));
        job_limit = FIRST_JOBS + CUT_JOBS;
      end
      if (second_reset < 0 && next_job == FIRST_JOBS + CUT_JOBS / 2) begin
        second_reset   = cycle + 20;
        window_from[1] = second_reset + 1;
        window_to[1]   = second_reset + HELD_CYCLES;
        windows        = 2;
      end
      if (second_reset > 0 && cycle == window_to[1]) job_limit = JOBS;
      if (job_limit == JOBS && next_job == JOBS && outstanding() == 0) check_root_gates();
      if (cycle >= WATCHDOG) begin
        fail($sformatf("watchdog, %0d jobs offered, %0d outstanding", next_job, outstanding()));
        finish();
      end
    end
  end

endmodule
