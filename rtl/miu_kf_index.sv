// ============================================================================
// miu_kf_index.sv  Keyframe index unit and job table
// ============================================================================

module miu_kf_index (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [362:0] in_job,

  output logic         head_valid,
  input  logic         head_take,
  output logic [223:0] head_ray,
  output logic [23:0]  head_tag,
  output logic [31:0]  head_fraction,
  output logic [7:0]   head_even_row,
  output logic [7:0]   head_odd_row,
  output logic         head_swap
);

  // ==========================================================================
  // Job table
  // ==========================================================================
  // A job holds one of four entries from the cycle it enters the pipe until
  // the dispatcher takes it, so the pipe itself never stalls. Ray, tag and
  // interval fields wait here instead of riding along every stage.
  logic [223:0] ray_q         [4];
  logic [23:0]  tag_q         [4];
  logic [31:0]  inverse_q     [4];
  logic [9:0]   count_q       [4];
  logic [8:0]   base_q        [4];
  logic [31:0]  fraction_q    [4];
  logic [7:0]   even_row_q    [4];
  logic [7:0]   odd_row_q     [4];
  logic         swap_q        [4];
  logic [3:0]   done_q;
  logic [1:0]   fill_pointer_q;
  logic [1:0]   head_pointer_q;
  logic [2:0]   used_q;

  logic accept;
  logic take;

  assign in_ready = (used_q != 3'd4);
  assign accept   = in_valid & in_ready;
  assign take     = head_take & head_valid;

  // ==========================================================================
  // Stage tracking
  // ==========================================================================
  logic [10:1] stage_valid_q;
  logic [1:0]  stage_entry_q [1:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[9:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_entry_q[1] <= fill_pointer_q;
    for (int k = 2; k <= 10; k++) begin
      stage_entry_q[k] <= stage_entry_q[k-1];
    end
  end

  // ==========================================================================
  // Difference and product
  // ==========================================================================
  logic [31:0] difference;
  logic [31:0] product;

  miu_fma u_fma_sub (
    .clk    (clk),
    .a      (in_job[255:224]),
    .b      (miu_fp_pkg::FP_ONE),
    .c      (in_job[287:256]),
    .op     (miu_fp_pkg::FMA_OP_ADD),
    .neg_p  (1'b0),
    .neg_c  (1'b1),
    .result (difference)
  );

  miu_fma u_fma_mul (
    .clk    (clk),
    .a      (difference),
    .b      (inverse_q[stage_entry_q[4]]),
    .c      (32'h0000_0000),
    .op     (miu_fp_pkg::FMA_OP_MUL),
    .neg_p  (1'b0),
    .neg_c  (1'b0),
    .result (product)
  );

  // ==========================================================================
  // Position and count limits (stage 8)
  // ==========================================================================
  logic [9:0]  count_raw;
  logic [9:0]  count_clamped;
  logic [8:0]  last;
  logic [3:0]  last_msb;
  logic [31:0] last_real;

  logic [31:0] position_q;
  logic [31:0] limit_q;
  logic [8:0]  last_index_q;

  assign count_raw     = count_q[stage_entry_q[8]];
  assign count_clamped = (count_raw < 10'd2)   ? 10'd2
                       : (count_raw > 10'd512) ? 10'd512
                       : count_raw;
  assign last          = 9'(count_clamped - 10'd1);

  always_comb begin
    last_msb = 4'd0;
    for (int k = 0; k < 9; k++) begin
      if (last[k]) begin
        last_msb = 4'(k);
      end
    end
  end

  // last is 1..511, so its leading one sits at bit last_msb
  assign last_real = {1'b0, 8'(8'd127 + 8'(last_msb)), 23'(32'(last) << (5'd23 - 5'(last_msb)))};

  always_ff @(posedge clk) begin
    position_q   <= product;
    limit_q      <= last_real;
    last_index_q <= 9'(count_clamped - 10'd2);
  end

  // ==========================================================================
  // Clamp (stage 9)
  // ==========================================================================
  logic        position_nan;
  logic        position_low;
  logic        position_high;
  logic [31:0] clamped_q;
  logic [8:0]  clamp_last_index_q;

  assign position_nan  = (position_q[30:23] == 8'hFF) & (position_q[22:0] != 23'd0);
  assign position_low  = position_q[31] | (position_q[30:0] == 31'd0);
  assign position_high = (position_q[30:0] > limit_q[30:0]);

  always_ff @(posedge clk) begin
    if (position_nan | position_low) begin
      clamped_q <= 32'd0;
    end else if (position_high) begin
      clamped_q <= limit_q;
    end else begin
      clamped_q <= position_q;
    end
    clamp_last_index_q <= last_index_q;
  end

  // ==========================================================================
  // Floor, fraction and record addresses (stage 10)
  // ==========================================================================
  // clamped_q lies in [0, 511], so its exponent is at most 127 + 8.
  logic        below_one;
  logic [3:0]  shift;
  logic [8:0]  floor_value;
  logic        at_last;
  logic [8:0]  index;
  logic [22:0] fraction_bits;
  logic [4:0]  lead_zeros;
  logic [31:0] fraction;
  logic [8:0]  address;
  logic [7:0]  even_row;

  assign below_one     = (clamped_q[30:23] < 8'd127);
  assign shift         = 4'(clamped_q[30:23] - 8'd127);
  assign floor_value   = below_one ? 9'd0 : ({1'b1, clamped_q[22:15]} >> (4'd8 - shift));
  assign at_last       = (floor_value > clamp_last_index_q);
  assign index         = at_last ? clamp_last_index_q : floor_value;
  assign fraction_bits = 23'(clamped_q[22:0] << shift);

  always_comb begin
    lead_zeros = 5'd23;
    for (int k = 0; k < 23; k++) begin
      if (fraction_bits[k]) begin
        lead_zeros = 5'(22 - k);
      end
    end
  end

  // i can only fall short of floor(u) when u = count - 1, so f is then 1.0
  always_comb begin
    if (at_last) begin
      fraction = miu_fp_pkg::FP_ONE;
    end else if (below_one) begin
      fraction = clamped_q;
    end else if (fraction_bits == 23'd0) begin
      fraction = 32'd0;
    end else begin
      fraction = {1'b0, 8'(8'd126 - 8'(lead_zeros)), 23'(fraction_bits << (lead_zeros + 5'd1))};
    end
  end

  assign address  = base_q[stage_entry_q[10]] + index;
  assign even_row = address[8:1] + 8'(address[0]);

  // ==========================================================================
  // Table update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (accept) begin
      ray_q[fill_pointer_q]     <= in_job[223:0];
      inverse_q[fill_pointer_q] <= in_job[319:288];
      base_q[fill_pointer_q]    <= in_job[328:320];
      count_q[fill_pointer_q]   <= in_job[338:329];
      tag_q[fill_pointer_q]     <= in_job[362:339];
    end
    if (stage_valid_q[10]) begin
      fraction_q[stage_entry_q[10]] <= fraction;
      even_row_q[stage_entry_q[10]] <= even_row;
      odd_row_q[stage_entry_q[10]]  <= address[8:1];
      swap_q[stage_entry_q[10]]     <= address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q         <= '0;
      fill_pointer_q <= '0;
      head_pointer_q <= '0;
      used_q         <= '0;
    end else begin
      if (accept) begin
        fill_pointer_q <= fill_pointer_q + 2'd1;
      end
      if (take) begin
        head_pointer_q <= head_pointer_q + 2'd1;
      end
      used_q <= used_q + 3'(accept) - 3'(take);
      for (int k = 0; k < 4; k++) begin
        if (stage_valid_q[10] & (stage_entry_q[10] == 2'(k))) begin
          done_q[k] <= 1'b1;
        end else if (take & (head_pointer_q == 2'(k))) begin
          done_q[k] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign head_valid    = done_q[head_pointer_q];
  assign head_ray      = ray_q[head_pointer_q];
  assign head_tag      = tag_q[head_pointer_q];
  assign head_fraction = fraction_q[head_pointer_q];
  assign head_even_row = even_row_q[head_pointer_q];
  assign head_odd_row  = odd_row_q[head_pointer_q];
  assign head_swap     = swap_q[head_pointer_q];

endmodule
