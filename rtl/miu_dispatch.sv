// ============================================================================
// miu_dispatch.sv  Lanes, slot credits and downlink beats
// ============================================================================

module miu_dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic [11:0]  tile_enable,

  input  logic         head_valid,
  output logic         head_take,
  input  logic [223:0] head_ray,
  input  logic [23:0]  head_tag,
  input  logic [31:0]  head_fraction,
  input  logic [7:0]   head_even_row,
  input  logic [7:0]   head_odd_row,
  input  logic         head_swap,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [7:0]   read_even_row,
  output logic [7:0]   read_odd_row,
  output logic         read_swap,
  output logic [1:0]   read_lane,

  input  logic         record_valid,
  input  logic [1:0]   record_lane,
  input  logic [511:0] record_0,
  input  logic [511:0] record_1,

  output logic [11:0]  dn_valid,
  output logic [511:0] dn_data,
  input  logic [11:0]  dn_credit,

  input  logic [11:0]  up_grant
);

  // ==========================================================================
  // Slot credits
  // ==========================================================================
  logic [11:0] credit_return_q;
  logic [1:0]  credit_q [12];
  logic [11:0] credit_take;

  // Reset sits inside the load enable, so that synthesis can gate the clock.
  always_ff @(posedge clk) begin
    if (reset | (dn_credit != '0) | (credit_return_q != '0)) begin
      credit_return_q <= reset ? '0 : dn_credit;
    end
  end

  // The credit check waits for the first reset. A one-bit flag would start
  // set in half of all random power-up states, so reset loads a 16-bit mark
  // instead.
  localparam logic [15:0] RESET_MARK = 16'hC3A5;

  logic [15:0] reset_mark_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_mark_q <= RESET_MARK;
    end
  end

  for (genvar t = 0; t < 12; t++) begin : g_credit
    logic [2:0] credit_next;

    assign credit_next = 3'(credit_q[t]) + 3'(credit_return_q[t]) - 3'(credit_take[t]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_q[t] <= 2'd2;
      end else begin
        credit_q[t] <= credit_next[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_mark_q == RESET_MARK && !reset) begin
        assert (credit_next <= 3'd2);
      end
    end
  end

  // ==========================================================================
  // Jobs held by each tile
  // ==========================================================================
  // A tile holds a job from the lane's start toward it until the collector
  // grants the job's result. Its two input slots and two result entries
  // bound the count at 4.
  logic [2:0]  held_q [12];
  logic [11:0] tile_idle;

  for (genvar t = 0; t < 12; t++) begin : g_held
    logic [3:0] held_next;

    assign held_next    = 4'(held_q[t]) + 4'(credit_take[t]) - 4'(up_grant[t]);
    assign tile_idle[t] = (held_q[t] == 3'd0);

    always_ff @(posedge clk) begin
      if (reset | credit_take[t] | up_grant[t]) begin
        held_q[t] <= reset ? 3'd0 : held_next[2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_mark_q == RESET_MARK && !reset) begin
        assert (held_next <= 4'd4);
      end
    end
  end

  // ==========================================================================
  // Lane load
  // ==========================================================================
  logic [3:0] lane_busy_q;
  logic [3:0] loadable;
  logic [3:0] lane_free;
  logic [3:0] load_set;
  logic [3:0] load_pointer_q;
  logic [3:0] load_above;
  logic [3:0] load_candidates;
  logic [3:0] load_choice;
  logic [1:0] load_lane;
  logic       load;

  // A lane is free when one of its enabled tiles holds no job.
  for (genvar n = 0; n < 4; n++) begin : g_loadable
    assign loadable[n]  = ~lane_busy_q[n] & (tile_enable[3*n +: 3] != 3'b000);
    assign lane_free[n] = (tile_enable[3*n +: 3] & tile_idle[3*n +: 3]) != 3'b000;
  end

  // The loadable lanes that are free come first, and all loadable lanes when
  // none is free. Round robin within them: lanes above the last one loaded
  // first, then the rest.
  assign load_set        = ((loadable & lane_free) != 4'd0) ? (loadable & lane_free) : loadable;
  assign load_above      = load_set & load_pointer_q;
  assign load_candidates = (load_above != 4'd0) ? load_above : load_set;
  assign load_choice     = load_candidates & (~load_candidates + 4'd1);

  always_comb begin
    load_lane = 2'd0;
    for (int n = 0; n < 4; n++) begin
      if (load_choice[n]) begin
        load_lane = 2'(n);
      end
    end
  end

  assign read_valid    = head_valid & (loadable != 4'd0) & ~reset;
  assign load          = read_valid & read_ready;
  assign head_take     = load;
  assign read_even_row = head_even_row;
  assign read_odd_row  = head_odd_row;
  assign read_swap     = head_swap;
  assign read_lane     = load_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pointer_q <= 4'b1111;
    end else if (load) begin
      load_pointer_q <= ~((load_choice << 1) - 4'd1);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic [511:0] record_0_q;
    logic [511:0] record_1_q;
    logic [223:0] ray_q;
    logic [23:0]  tag_q;
    logic [31:0]  fraction_q;
    logic [2:0]   enable_q;
    logic         loaded_q;
    logic         stream_q;
    logic [3:0]   beat_index_q;
    logic [127:0] beat_data_q;
    logic [2:0]   valid_q;

    logic [1:0]   credit_0;
    logic [1:0]   credit_1;
    logic [1:0]   credit_2;
    logic [2:0]   has_credit;
    logic [2:0]   full_credit;
    logic [2:0]   idle_credit;
    logic [2:0]   preferred;
    logic [2:0]   choice;
    logic         arriving;
    logic         start;
    logic         send;
    logic         last;
    logic [127:0] beat_word [11];

    // tile choice
    assign credit_0    = credit_q[3*n];
    assign credit_1    = credit_q[3*n+1];
    assign credit_2    = credit_q[3*n+2];
    assign has_credit  = enable_q & {credit_2 != 2'd0, credit_1 != 2'd0, credit_0 != 2'd0};
    assign full_credit = enable_q & {credit_2 == 2'd2, credit_1 == 2'd2, credit_0 == 2'd2};
    assign idle_credit = has_credit & tile_idle[3*n +: 3];
    assign preferred   = (idle_credit != 3'b000) ? idle_credit :
                         (full_credit != 3'b000) ? full_credit : has_credit;
    assign choice      = preferred & (~preferred + 3'd1);

    // Beat 0 can leave straight from the read-data register in the cycle the
    // records arrive, one cycle before the lane register holds them.
    assign arriving = record_valid & (record_lane == 2'(n));
    assign start    = (loaded_q | arriving) & ~stream_q & (has_credit != 3'b000);
    assign send     = start | stream_q;
    assign last     = stream_q & (beat_index_q == 4'd10);

    assign credit_take[3*n +: 3] = start ? choice : 3'b000;

    // beat order
    for (genvar k = 0; k < 4; k++) begin : g_record_beat
      assign beat_word[k]     = record_0_q[128*k +: 128];
      assign beat_word[k + 4] = record_1_q[128*k +: 128];
    end
    assign beat_word[8]  = ray_q[127:0];
    assign beat_word[9]  = {fraction_q, ray_q[223:128]};
    assign beat_word[10] = {104'd0, tag_q};

    // state
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_busy_q[n] <= 1'b0;
        loaded_q       <= 1'b0;
        stream_q       <= 1'b0;
        beat_index_q   <= 4'd0;
        valid_q        <= 3'b000;
      end else begin
        if (load & (load_lane == 2'(n))) begin
          lane_busy_q[n] <= 1'b1;
        end else if (last) begin
          lane_busy_q[n] <= 1'b0;
        end

        if (arriving) begin
          loaded_q <= 1'b1;
        end else if (last) begin
          loaded_q <= 1'b0;
        end

        if (start) begin
          stream_q <= 1'b1;
        end else if (last) begin
          stream_q <= 1'b0;
        end

        if (last) begin
          beat_index_q <= 4'd0;
        end else if (send) begin
          beat_index_q <= beat_index_q + 4'd1;
        end

        if (start) begin
          valid_q <= choice;
        end else if (~stream_q) begin
          valid_q <= 3'b000;
        end
      end
    end

    // payload
    always_ff @(posedge clk) begin
      if (load & (load_lane == 2'(n))) begin
        ray_q      <= head_ray;
        tag_q      <= head_tag;
        fraction_q <= head_fraction;
        enable_q   <= tile_enable[3*n +: 3];
      end
      if (arriving) begin
        record_0_q <= record_0;
        record_1_q <= record_1;
      end
      if (send) begin
        beat_data_q <= arriving ? record_0[127:0] : beat_word[beat_index_q];
      end
    end

    assign dn_valid[3*n +: 3]    = valid_q;
    assign dn_data[128*n +: 128] = beat_data_q;
  end

endmodule
