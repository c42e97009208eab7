// ============================================================================
// munising_miu_tb.sv  Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module munising_miu_tb;

  // ==========================================================================
  // Sizes and script codes
  // ==========================================================================
  localparam int MAX_JOBS      = 4096;
  localparam int MAX_RESULTS   = 4 * MAX_JOBS;
  localparam int MAX_SCRIPT    = 16384;
  localparam int CHAIN_DELAY   = 3;
  localparam int ORDER_CYCLES  = 16;
  localparam int LATENCY_LIMIT = 144;
  localparam int NO_REF        = 16'hFFFF;
  localparam int ERROR_PRINTS  = 20;
  localparam int ERROR_LIMIT   = 100;

  localparam logic [7:0] OP_END      = 8'd0;
  localparam logic [7:0] OP_JOB      = 8'd1;
  localparam logic [7:0] OP_JOBS     = 8'd2;
  localparam logic [7:0] OP_BEAT     = 8'd3;
  localparam logic [7:0] OP_IDLE     = 8'd4;
  localparam logic [7:0] OP_ACCEPTED = 8'd5;
  localparam logic [7:0] OP_DRAIN    = 8'd6;
  localparam logic [7:0] OP_READY    = 8'd7;
  localparam logic [7:0] OP_RESET    = 8'd8;
  localparam logic [7:0] OP_BLOCKED  = 8'd9;
  localparam logic [7:0] OP_MARK     = 8'd10;
  localparam logic [7:0] OP_SCAN     = 8'd11;
  localparam logic [7:0] OP_GLITCH   = 8'd12;
  localparam logic [7:0] OP_HEADER   = 8'd15;

  localparam int MARK_STEADY_START = 1;
  localparam int MARK_STEADY_END   = 2;
  localparam int MARK_IDLE_START   = 3;
  localparam int MARK_IDLE_END     = 4;
  localparam int MARK_LATENCY      = 5;
  localparam int MARK_STALL_START  = 6;
  localparam int MARK_STALL_END    = 7;

  localparam int FLAG_ABSOLUTE = 3;
  localparam int FLAG_EDGE     = 4;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  typedef enum logic [1:0] {JOB_NEW, JOB_OUT, JOB_DONE, JOB_DROPPED} job_state_t;

  typedef struct {
    int     index;
    bit     absolute;
    int     delay;
    longint enqueued;
  } job_entry_t;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  real period_ns = 1.111;
  real high_ns;
  real low_ns;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [383:0] job_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_sop = 1'b0;
  logic [63:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_sop;
  logic [63:0]  cfg_out_data;
  logic         scan_en = 1'b0;
  logic [223:0] scan_in = '0;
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

  // The 1 ps step cannot split 1.111 ns evenly, so the high phase is rounded
  // down and the low phase takes the rest to keep the period exact.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string        test;
  logic [383:0] job_words    [MAX_JOBS];
  logic [255:0] result_words [MAX_RESULTS];
  logic [255:0] script       [MAX_SCRIPT];

  int     job_count;
  int     alternatives;
  bit     junk;
  longint watchdog;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  longint     cycle;
  int         errors;

  job_state_t job_state    [MAX_JOBS];
  longint     accept_cycle [MAX_JOBS];
  longint     first_valid  [MAX_JOBS];
  int         order_ref    [MAX_JOBS][2];
  longint     beat_cycle   [MAX_SCRIPT];

  job_entry_t job_queue[$];
  int         job_current;
  bit         job_transfer;
  longint     job_free_cycle;
  int         outstanding;
  int         accepted;
  int         returned;
  int         dropped;
  int         blocked_run;

  int         ready_mode;
  int         ready_percent;
  bit         reset_level;
  bit         scan_level;
  bit         scan_before;
  bit         quiet;
  bit         assertions_off;
  bit         glitch_now;
  int         glitch_phase;
  bit         result_transfer;

  bit         beat_now;
  bit         beat_sop;
  logic [63:0] beat_data;
  bit         beat_forward;
  bit         beat_out_sop;
  logic [63:0] beat_out_data;
  int         beat_line;

  // cfg_out expectation and hub reset history, indexed by cycle mod 8
  bit          expect_forward [8];
  bit          expect_sop     [8];
  logic [63:0] expect_data    [8];
  longint      expect_from    [8];
  bit          hub_history    [8];

  bit          reset_request;
  int          stretch;
  bit          hub_reset;
  bit          hub_reset_before;
  bit          ready_before;
  bit          transfer_before;

  bit          res_held;
  logic [255:0] res_data_before;

  bit          window_open;
  longint      window_start;
  int          window_jobs;
  int          window_results;
  int          latency_max;
  int          latency_min;
  int          latency_jobs;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  // The time step still completes after $finish, so the calling
  // process is parked here to keep it from printing anything more.
  task automatic stop();
    $finish;
    forever @(negedge clk);
  endtask

  task automatic finish_run();
    $display("jobs accepted %0d, returned %0d, dropped by reset %0d, cycles %0d",
             accepted, returned, dropped, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    end
    stop();
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  function automatic string missing_jobs();
    string text;
    int    shown;
    text  = "";
    shown = 0;
    for (int i = 0; i < job_count && shown < 8; i++) begin
      if (job_state[i] == JOB_OUT) begin
        text = {text, $sformatf(" tag %06h (accepted cycle %0d)", job_words[i][362:339], accept_cycle[i])};
        shown++;
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Input drivers, applied at the falling edge
  // ==========================================================================
  function automatic logic [383:0] junk_job();
    logic [383:0] word;
    for (int i = 0; i < 12; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic drive_jobs();
    job_entry_t entry;
    longint     earliest;

    if (job_valid && job_transfer) begin
      job_valid      = 1'b0;
      job_free_cycle = cycle;
    end

    if (!job_valid && job_queue.size() > 0 && !scan_level && !scan_before) begin
      entry = job_queue[0];
      if (entry.absolute) begin
        earliest = entry.enqueued + entry.delay;
      end else begin
        earliest = (job_free_cycle > entry.enqueued ? job_free_cycle : entry.enqueued) + entry.delay;
      end
      if (cycle >= earliest) begin
        void'(job_queue.pop_front());
        job_valid   = 1'b1;
        job_data    = job_words[entry.index];
        job_current = entry.index;
      end
    end

    if (!job_valid && junk) begin
      job_data = junk_job();
    end
  endtask

  task automatic drive_inputs();
    rst_n   = reset_level;
    scan_en = scan_level;

    // Junk on scan_in in every mode: the scan ports are not timed for setup
    // in func, which holds only while scan_en low keeps scan_in out of the
    // function.
    scan_in = junk ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : '0;

    if (beat_now) begin
      cfg_in_valid = 1'b1;
      cfg_in_sop   = beat_sop;
      cfg_in_data  = beat_data;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_sop   = junk ? 1'($urandom) : 1'b0;
      cfg_in_data  = junk ? {$urandom, $urandom} : 64'd0;
    end

    drive_jobs();

    case (ready_mode)
      READY_HIGH:   res_ready = 1'b1;
      READY_RANDOM: res_ready = ($urandom % 100) < ready_percent;
      default:      res_ready = 1'b0;
    endcase

    // Nothing is taken from the result port while the flops may hold
    // shifted data.
    if (scan_level || scan_before) res_ready = 1'b0;
  endtask

  // The pulse lies inside one clock phase, so no rising edge samples it.
  real glitch_delay;
  real glitch_width;

  task automatic pulse_reset();
    if (glitch_phase == 0) begin
      glitch_delay = low_ns / 4.0;
      glitch_width = low_ns / 2.0;
    end else begin
      glitch_delay = low_ns + high_ns / 4.0;
      glitch_width = high_ns / 2.0;
    end
    fork
      begin
        #(glitch_delay);
        rst_n = 1'b0;
        #(glitch_width);
        rst_n = 1'b1;
      end
    join_none
    glitch_now = 1'b0;
  endtask

  // ==========================================================================
  // Result check
  // ==========================================================================
  // Records of a job in the ordering run may or may not show a keyframe
  // write that ended fewer than 16 cycles before the job was accepted, so
  // each record is checked against both of its values there.
  function automatic bit combination_allowed(int index, int combination);
    for (int r = 0; r < 2; r++) begin
      bit     is_new;
      int     line;
      longint distance;
      is_new = combination[r];
      line   = order_ref[index][r];
      if (line == NO_REF) begin
        if (is_new) return 1'b0;
      end else if (beat_cycle[line] >= 0) begin
        distance = accept_cycle[index] - beat_cycle[line];
        if (distance >= ORDER_CYCLES && !is_new) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_result();
    logic [23:0]  tag;
    int           index;
    bit           match;
    logic [255:0] expected;

    tag   = res_data[23:0];
    index = int'(tag[11:0]);
    if (index >= job_count || job_state[index] == JOB_NEW) begin
      fail($sformatf("result with tag %06h that no accepted job carries", tag));
      return;
    end
    if (job_state[index] == JOB_DONE) begin
      fail($sformatf("second result for tag %06h", tag));
      return;
    end
    if (job_state[index] == JOB_DROPPED) begin
      fail($sformatf("result for tag %06h of a job accepted before a reset", tag));
      return;
    end

    match    = 1'b0;
    expected = result_words[index * alternatives];
    for (int k = 0; k < alternatives; k++) begin
      if ((alternatives == 1 || combination_allowed(index, k)) &&
          res_data == result_words[index * alternatives + k]) begin
        match = 1'b1;
      end
    end
    if (!match) begin
      fail($sformatf("tag %06h accepted cycle %0d\n  expected %064h\n  got      %064h",
                     tag, accept_cycle[index], expected, res_data));
    end

    job_state[index] = JOB_DONE;
    outstanding--;
    returned++;
    if (first_valid[index] >= 0) begin
      int latency;
      latency = int'(first_valid[index] - accept_cycle[index]);
      latency_jobs++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
    if (window_open) window_results++;
  endtask

  // ==========================================================================
  // Sampling and port rules, at the falling edge of every cycle
  // ==========================================================================
  task automatic check_chain();
    int  slot;
    bit  lost;
    bit  expected;

    slot     = int'(cycle % 8);
    expected = expect_from[slot] == cycle - CHAIN_DELAY && expect_forward[slot];
    lost     = 1'b0;
    for (int k = 0; k <= CHAIN_DELAY; k++) begin
      if (cycle - k >= 1 && hub_history[int'((cycle - k) % 8)]) lost = 1'b1;
    end

    if (!quiet && expected && !lost) begin
      if (!cfg_out_valid) begin
        fail($sformatf("cfg_out beat of cycle %0d missing (expected sop %0d data %016h)",
                       expect_from[slot], expect_sop[slot], expect_data[slot]));
      end else if (cfg_out_sop !== expect_sop[slot] || cfg_out_data !== expect_data[slot]) begin
        fail($sformatf("cfg_out beat of cycle %0d: expected sop %0d data %016h, got sop %0d data %016h",
                       expect_from[slot], expect_sop[slot], expect_data[slot], cfg_out_sop, cfg_out_data));
      end
    end else if (!quiet && cfg_out_valid) begin
      fail($sformatf("cfg_out beat with sop %0d data %016h where none is forwarded", cfg_out_sop, cfg_out_data));
    end

    slot = int'((cycle + CHAIN_DELAY) % 8);
    expect_from[slot]    = beat_now ? cycle : -1;
    expect_forward[slot] = beat_now && beat_forward;
    expect_sop[slot]     = beat_out_sop;
    expect_data[slot]    = beat_out_data;
    if (beat_now) beat_cycle[beat_line] = cycle;
  endtask

  task automatic sample();
    // hub reset as the specification derives it from rst_n
    hub_reset = reset_request || stretch != 0;
    hub_history[int'(cycle % 8)] = hub_reset;

    // Nothing is judged before the first reset has reached the ports.
    if (cycle == 0) begin
      reset_request    = !rst_n;
      hub_reset_before = 1'b1;
      ready_before     = 1'b0;
      transfer_before  = 1'b0;
      return;
    end

    if (hub_reset) begin
      if (job_ready)     fail("job_ready high while the hub is in reset");
      if (res_valid)     fail("res_valid high while the hub is in reset");
      if (cfg_out_valid) fail("cfg_out_valid high while the hub is in reset");
    end
    if (hub_reset_before && !hub_reset) begin
      if (job_valid && !job_ready) fail("job not accepted in the first cycle after reset");
      if (res_valid)               fail("res_valid high in the first cycle after reset");
    end

    // Shift replaces the contents of every flop, so the ports are not judged
    // while scan_en is high or in the cycle after, which must start a reset.
    quiet = scan_en || scan_before;
    if (scan_before && !scan_en && rst_n) begin
      fail("scan_en fell without a reset in the next cycle");
    end

    // The design's assertions are off from the rise of scan_en until the hub
    // leaves the reset after the shift, as the tiles do two cycles before it.
    // Shifted flops may drive the tiles out of protocol until then.
    if (scan_en && !scan_before) begin
      $assertoff(0, dut);
      assertions_off = 1'b1;
    end
    if (assertions_off && !quiet && hub_reset_before && !hub_reset) begin
      $asserton(0, dut);
      assertions_off = 1'b0;
    end

    // job port
    if (ready_before && !transfer_before && !hub_reset && !job_ready && !quiet) begin
      fail("job_ready fell without a transfer");
    end
    job_transfer = job_valid && job_ready;
    if (job_transfer) begin
      if (job_state[job_current] != JOB_NEW) begin
        fail($sformatf("job %0d transferred twice", job_current));
      end
      job_state[job_current]    = JOB_OUT;
      accept_cycle[job_current] = cycle;
      outstanding++;
      accepted++;
      if (window_open) window_jobs++;
    end
    if (window_open && !job_valid) begin
      fail("job port idle inside the measurement window, so the load is not sustained");
    end
    blocked_run = (job_valid && !job_ready) ? blocked_run + 1 : 0;

    // result port
    if (res_valid && !quiet) begin
      int index;
      index = int'(res_data[11:0]);
      if (index < job_count && job_state[index] == JOB_OUT && first_valid[index] < 0) begin
        first_valid[index] = cycle;
      end
    end
    if (res_held && !hub_reset && !quiet) begin
      if (!res_valid) begin
        fail("res_valid fell before res_ready took the result");
      end else if (res_data !== res_data_before) begin
        fail("res_data changed while res_valid waited for res_ready");
      end
    end
    result_transfer = res_valid && res_ready;
    if (result_transfer) check_result();
    res_held        = res_valid && !res_ready && !quiet;
    res_data_before = res_data;

    check_chain();

    // A reset discards every accepted job whose result has not left yet.
    if (!rst_n) begin
      for (int i = 0; i < job_count; i++) begin
        if (job_state[i] == JOB_OUT) begin
          job_state[i] = JOB_DROPPED;
          outstanding--;
          dropped++;
        end
      end
    end

    stretch          = reset_request ? 8 : (stretch != 0 ? stretch - 1 : 0);
    reset_request    = !rst_n;
    hub_reset_before = hub_reset;
    ready_before     = job_ready && !quiet;
    transfer_before  = job_transfer;
    scan_before      = scan_en;
  endtask

  task automatic tick();
    @(negedge clk);
    drive_inputs();
    if (glitch_now) pulse_reset();
    sample();
    beat_now = 1'b0;
    cycle++;
    if (cycle >= watchdog) begin
      fatal($sformatf("watchdog after %0d cycles, %0d jobs outstanding:%s", cycle, outstanding, missing_jobs()));
    end
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  task automatic enqueue(int index, bit absolute, int delay);
    job_entry_t entry;
    if (index >= job_count) fatal($sformatf("script names job %0d of %0d", index, job_count));
    entry.index    = index;
    entry.absolute = absolute;
    entry.delay    = delay;
    entry.enqueued = cycle;
    job_queue.push_back(entry);
  endtask

  task automatic wait_accepted(longint limit, string what);
    longint start;
    start = cycle;
    while (job_queue.size() > 0 || job_valid) begin
      if (cycle - start > limit) fatal($sformatf("%s: %0d jobs still not accepted after %0d cycles",
                                                  what, job_queue.size() + int'(job_valid), limit));
      tick();
    end
  endtask

  task automatic wait_drained(longint limit);
    longint start;
    start = cycle;
    wait_accepted(limit, "drain");
    while (outstanding > 0) begin
      if (cycle - start > limit) fatal($sformatf("results missing after %0d cycles:%s", limit, missing_jobs()));
      tick();
    end
  endtask

  // The script runs at the falling edge, so the cycle it names starts at
  // the next rising edge.
  function automatic real edge_ns();
    return $realtime + low_ns;
  endfunction

  task automatic open_window();
    window_open    = 1'b1;
    window_start   = cycle;
    window_jobs    = 0;
    window_results = 0;
  endtask

  task automatic judge_window(string label, string figure);
    longint cycles;
    real    rate;
    window_open = 1'b0;
    cycles      = cycle - window_start;
    if (cycles % 64 != 0 || cycles == 0) begin
      fatal($sformatf("measurement window of %0d cycles is not a whole number of frames", cycles));
    end
    rate = 1000.0 * window_jobs / cycles;
    $display("%s window %0d cycles (%0d frames): %0d jobs accepted, %0d results",
             label, cycles, cycles / 64, window_jobs, window_results);
    $display("FIGURE %s_jobs_per_kcycle %0.2f", figure, rate);
    if (window_jobs * 16 < 3 * cycles) begin
      fail($sformatf("%s rate below three jobs every 16 cycles", label));
    end
  endtask

  task automatic mark(int id);
    case (id)
      MARK_STEADY_START: begin
        open_window();
        $display("FIGURE steady_start_ns %0.3f", edge_ns());
      end
      MARK_STEADY_END: begin
        $display("FIGURE steady_end_ns %0.3f", edge_ns());
        judge_window("steady", "sustained");
      end
      MARK_STALL_START: open_window();
      MARK_STALL_END:   judge_window("after-stall", "after_stall");
      MARK_IDLE_START: $display("FIGURE idle_start_ns %0.3f", edge_ns());
      MARK_IDLE_END:   $display("FIGURE idle_end_ns %0.3f", edge_ns());
      MARK_LATENCY: begin
        if (latency_jobs == 0) fatal("no job returned, so no latency was measured");
        $display("latency over %0d jobs: %0d to %0d cycles", latency_jobs, latency_min, latency_max);
        $display("FIGURE uncontended_latency_cycles %0d", latency_max);
        if (latency_max > LATENCY_LIMIT) fail($sformatf("latency above %0d cycles", LATENCY_LIMIT));
      end
      default: fatal($sformatf("unknown mark %0d", id));
    endcase
  endtask

  task automatic hold_reset(int cycles, bit transfers);
    reset_level = 1'b0;
    tick();
    if (transfers && !(job_transfer && result_transfer)) begin
      fail("no job and result transfer at the edge that starts the reset");
    end
    repeat (cycles - 1) tick();
    reset_level = 1'b1;
    repeat (9) tick();
  endtask

  task automatic run_script();
    logic [255:0] word;
    logic [7:0]   op;
    int           a;
    int           b;
    logic [7:0]   flags;

    for (int line = 1; line < MAX_SCRIPT; line++) begin
      word  = script[line];
      op    = word[255:248];
      a     = int'(word[247:224]);
      b     = int'(word[223:192]);
      flags = word[159:152];

      case (op)
        OP_END: return;
        OP_JOB: begin
          enqueue(a, flags[FLAG_ABSOLUTE], b);
          order_ref[a][0] = int'(word[191:176]);
          order_ref[a][1] = int'(word[175:160]);
        end
        OP_JOBS: begin
          for (int i = a; i < a + b; i++) enqueue(i, 1'b0, 0);
        end
        OP_BEAT: begin
          repeat (b) tick();
          beat_now      = 1'b1;
          beat_sop      = flags[0];
          beat_forward  = flags[1];
          beat_out_sop  = flags[2];
          beat_data     = word[127:64];
          beat_out_data = word[63:0];
          beat_line     = line;
          tick();
        end
        OP_IDLE: repeat (b) tick();
        OP_ACCEPTED: wait_accepted(b, "accept");
        OP_DRAIN: wait_drained(b);
        OP_READY: begin
          ready_mode    = a;
          ready_percent = b;
        end
        OP_RESET: hold_reset(b, flags[FLAG_EDGE]);
        OP_SCAN: begin
          if (a != 0 && (job_valid || job_queue.size() > 0)) begin
            fatal("scan_en raised with a job on the port");
          end
          scan_level = a[0];
        end
        OP_GLITCH: begin
          glitch_now   = 1'b1;
          glitch_phase = a;
          tick();
        end
        OP_BLOCKED: begin
          longint start;
          start = cycle;
          while (blocked_run < a) begin
            if (cycle - start > b) fatal($sformatf("job_ready did not stay low for %0d cycles with the block full", a));
            tick();
          end
          $display("job port blocked for %0d cycles with %0d jobs held", a, outstanding);
        end
        OP_MARK: mark(a);
        default: fatal($sformatf("script line %0d: unknown command %0d", line, op));
      endcase
    end
    fatal("script has no end");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      stop();
    end

    $readmemh($sformatf("tests/cases/%s.script.hex", test), script);
    if (script[0][255:248] != OP_HEADER) begin
      $display("BENCH FAIL tests/cases/%s.script.hex has no header", test);
      stop();
    end
    job_count    = int'(script[0][247:224]);
    watchdog     = longint'(script[0][223:192]);
    alternatives = int'(script[0][191:176]);
    junk         = script[0][160];
    if (job_count > MAX_JOBS || !(alternatives inside {1, 4}) || watchdog == 0) begin
      $display("BENCH FAIL tests/cases/%s.script.hex has a bad header", test);
      stop();
    end
    if (job_count > 0) begin
      $readmemh($sformatf("tests/cases/%s.jobs.hex", test), job_words);
      $readmemh($sformatf("tests/cases/%s.results.hex", test), result_words);
    end

    for (int i = 0; i < MAX_JOBS; i++) begin
      job_state[i]    = JOB_NEW;
      accept_cycle[i] = -1;
      first_valid[i]  = -1;
      order_ref[i][0] = NO_REF;
      order_ref[i][1] = NO_REF;
    end
    for (int i = 0; i < MAX_SCRIPT; i++) beat_cycle[i] = -1;
    for (int i = 0; i < 8; i++) begin
      expect_from[i]    = -1;
      expect_forward[i] = 1'b0;
      hub_history[i]    = 1'b1;
    end

    cycle            = 0;
    errors           = 0;
    outstanding      = 0;
    accepted         = 0;
    returned         = 0;
    dropped          = 0;
    blocked_run      = 0;
    job_free_cycle   = 0;
    job_transfer     = 1'b0;
    ready_mode       = READY_HIGH;
    ready_percent    = 100;
    reset_level      = 1'b0;
    scan_level       = 1'b0;
    scan_before      = 1'b0;
    quiet            = 1'b0;
    assertions_off   = 1'b0;
    glitch_now       = 1'b0;
    beat_now         = 1'b0;
    reset_request    = 1'b1;
    stretch          = 8;
    hub_reset_before = 1'b1;
    res_held         = 1'b0;
    window_open      = 1'b0;
    latency_max      = 0;
    latency_min      = 1 << 30;
    latency_jobs     = 0;

    $display("test %s: %0d jobs, period %0.3f ns", test, job_count, period_ns);
    run_script();
    if (job_queue.size() > 0 || job_valid || outstanding > 0) begin
      fail($sformatf("script ended with %0d jobs outstanding", outstanding));
    end
    finish_run();
  end

endmodule
