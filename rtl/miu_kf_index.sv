// ============================================================================
// miu_kf_index.sv  Keyframe index unit and job table
// ============================================================================

module miu_kf_index
  import miu_fp_pkg::*;
(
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
  // The stage flags and entry numbers shift only while a job is in the pipe.
  // Reset sits inside the load enable, so that synthesis can gate the clock.
  logic [10:1] stage_valid_q;
  logic [1:0]  stage_entry_q [1:10];
  logic        pipe_busy;

  assign pipe_busy = accept | (stage_valid_q != '0);

  always_ff @(posedge clk) begin
    if (reset | pipe_busy) begin
      stage_valid_q <= reset ? '0 : {stage_valid_q[9:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_busy) begin
      stage_entry_q[1] <= fill_pointer_q;
      for (int k = 2; k <= 10; k++) begin
        stage_entry_q[k] <= stage_entry_q[k-1];
      end
    end
  end

  // ==========================================================================
  // Difference d = time - start (stages 1 to 4)
  // ==========================================================================
  // The subtractor and the multiplier below follow the FMA pipe's rules for
  // ADD and MUL: operands are flushed, every NaN is the canonical one, and a
  // result below 2^-126 after rounding becomes a zero of its sign.
  logic [31:0] time_q;
  logic [31:0] start_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      time_q  <= in_job[255:224];
      start_q <= in_job[287:256];
    end
  end

  // stage 1: flush, specials, order by magnitude, exponent difference
  logic [31:0] time_term;
  logic [31:0] start_term;
  logic        time_nan;
  logic        time_inf;
  logic        start_nan;
  logic        start_inf;
  logic [30:0] start_inverted;
  logic [80:0] magnitude_order;
  logic        time_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  smaller_inverted;
  logic [7:0]  exponent_gap;
  logic [4:0]  align_shift;

  assign time_term        = (time_q[30:23] == 8'd0) ? {time_q[31], 31'd0} : time_q;
  assign start_term       = (start_q[30:23] == 8'd0) ? {~start_q[31], 31'd0} : {~start_q[31], start_q[30:0]};
  assign time_nan         = (time_term[30:23] == 8'hFF) & (time_term[22:0] != 23'd0);
  assign time_inf         = (time_term[30:0] == FP_INF_MAG);
  assign start_nan        = (start_term[30:23] == 8'hFF) & (start_term[22:0] != 23'd0);
  assign start_inf        = (start_term[30:0] == FP_INF_MAG);
  assign start_inverted   = ~start_term[30:0];
  assign magnitude_order  = prefix_add(80'(time_term[30:0]), 80'(start_inverted), 1'b1);
  assign time_larger      = magnitude_order[31];
  assign larger           = time_larger ? time_term : start_term;
  assign smaller          = time_larger ? start_term : time_term;
  assign smaller_inverted = ~smaller[30:23];
  assign exponent_gap     = 8'(prefix_add(80'(larger[30:23]), 80'(smaller_inverted), 1'b1));
  assign align_shift      = (exponent_gap[7:5] != 3'd0) ? 5'd31 : exponent_gap[4:0];

  logic [23:0] larger_mantissa_q;
  logic [23:0] smaller_mantissa_q;
  logic [4:0]  align_shift_q;
  logic [7:0]  larger_exponent_q;
  logic        difference_sign_q;
  logic        opposite_q;
  logic        difference_special_q;
  logic        difference_nan_q;
  logic        special_sign_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[1]) begin
      larger_mantissa_q    <= {larger[30:23] != 8'd0, larger[22:0]};
      smaller_mantissa_q   <= {smaller[30:23] != 8'd0, smaller[22:0]};
      align_shift_q        <= align_shift;
      larger_exponent_q    <= larger[30:23];
      difference_sign_q    <= larger[31];
      opposite_q           <= larger[31] ^ smaller[31];
      difference_special_q <= time_nan | start_nan | time_inf | start_inf;
      difference_nan_q     <= time_nan | start_nan | (time_inf & start_inf & (time_term[31] ^ start_term[31]));
      special_sign_q       <= time_inf ? time_term[31] : start_term[31];
    end
  end

  // stage 2: align with guard, round and sticky bits, add or subtract
  logic [26:0] smaller_shifted;
  logic [23:0] sticky_mask;
  logic        align_sticky;
  logic [26:0] aligned;
  logic [26:0] aligned_term;
  logic [80:0] magnitude_sum;
  logic [27:0] sum;

  assign smaller_shifted = {smaller_mantissa_q, 3'd0} >> align_shift_q;

  for (genvar i = 0; i < 24; i++) begin : g_sticky_mask
    assign sticky_mask[i] = align_shift_q > 5'(i + 3);
  end

  assign align_sticky  = |(smaller_mantissa_q & sticky_mask);
  assign aligned       = {smaller_shifted[26:1], smaller_shifted[0] | align_sticky};
  assign aligned_term  = opposite_q ? ~aligned : aligned;
  assign magnitude_sum = prefix_add(80'({larger_mantissa_q, 3'd0}), 80'(aligned_term), opposite_q);
  assign sum           = {magnitude_sum[27] & ~opposite_q, magnitude_sum[26:0]};

  logic [27:0] sum_q;
  logic [7:0]  sum_exponent_q;
  logic        sum_sign_q;
  logic        sum_opposite_q;
  logic        sum_special_q;
  logic        sum_nan_q;
  logic        sum_special_sign_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      sum_q              <= sum;
      sum_exponent_q     <= larger_exponent_q;
      sum_sign_q         <= difference_sign_q;
      sum_opposite_q     <= opposite_q;
      sum_special_q      <= difference_special_q;
      sum_nan_q          <= difference_nan_q;
      sum_special_sign_q <= special_sign_q;
    end
  end

  // stage 3: normalize
  logic [6:0]  sum_leading;
  logic [27:0] sum_normalized;
  logic        sum_zero;

  assign sum_leading    = leading_zeros({sum_q, 1'b1, 99'd0});
  assign sum_normalized = sum_q << sum_leading;
  assign sum_zero       = (sum_q == 28'd0);

  logic [23:0] kept_q;
  logic        round_q;
  logic        sticky_q;
  logic [9:0]  kept_exponent_q;
  logic        kept_sign_q;
  logic        kept_zero_q;
  logic        kept_special_q;
  logic        kept_nan_q;
  logic        kept_special_sign_q;

  // An exact zero is +0 unless both terms are zeros of the same negative sign.
  always_ff @(posedge clk) begin
    if (stage_valid_q[3]) begin
      kept_q              <= sum_normalized[27:4];
      round_q             <= sum_normalized[3];
      sticky_q            <= |sum_normalized[2:0];
      kept_exponent_q     <= 10'({2'd0, sum_exponent_q} + 10'd1 - 10'(sum_leading));
      kept_sign_q         <= sum_zero ? (sum_sign_q & ~sum_opposite_q) : sum_sign_q;
      kept_zero_q         <= sum_zero;
      kept_special_q      <= sum_special_q;
      kept_nan_q          <= sum_nan_q;
      kept_special_sign_q <= sum_special_sign_q;
    end
  end

  // stage 4: round to nearest even and pack
  logic [24:0] kept_rounded;
  logic [9:0]  difference_exponent;
  logic [31:0] difference;

  assign kept_rounded        = 25'(prefix_add(80'(kept_q), 80'd0, round_q & (sticky_q | kept_q[0])));
  assign difference_exponent = 10'(kept_exponent_q + 10'(kept_rounded[24]));

  always_comb begin
    if (kept_special_q) begin
      difference = kept_nan_q ? FP_QNAN : {kept_special_sign_q, FP_INF_MAG};
    end else if (kept_zero_q | difference_exponent[9] | (difference_exponent == 10'd0)) begin
      difference = {kept_sign_q, 31'd0};
    end else if (difference_exponent > 10'd254) begin
      difference = {kept_sign_q, FP_INF_MAG};
    end else begin
      difference = {kept_sign_q, difference_exponent[7:0], kept_rounded[22:0]};
    end
  end

  // ==========================================================================
  // Product u = d * inverse interval (stages 5 to 8)
  // ==========================================================================
  logic [31:0] factor_q;
  logic [31:0] inverse_factor_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      factor_q         <= difference;
      inverse_factor_q <= inverse_q[stage_entry_q[4]];
    end
  end

  // stage 5: specials and the product array, 24 rows reduced to two by
  // seven levels of 3:2 counters. The hidden bits are set without looking
  // at the exponent, because a zero factor replaces the product anyway.
  logic        factor_zero;
  logic        factor_inf;
  logic        factor_nan;
  logic        inverse_zero;
  logic        inverse_inf;
  logic        inverse_nan;
  logic [23:0] factor_mantissa;
  logic [23:0] inverse_mantissa;

  assign factor_zero      = (factor_q[30:23] == 8'd0);
  assign factor_inf       = (factor_q[30:0] == FP_INF_MAG);
  assign factor_nan       = (factor_q[30:23] == 8'hFF) & (factor_q[22:0] != 23'd0);
  assign inverse_zero     = (inverse_factor_q[30:23] == 8'd0);
  assign inverse_inf      = (inverse_factor_q[30:0] == FP_INF_MAG);
  assign inverse_nan      = (inverse_factor_q[30:23] == 8'hFF) & (inverse_factor_q[22:0] != 23'd0);
  assign factor_mantissa  = {1'b1, factor_q[22:0]};
  assign inverse_mantissa = {1'b1, inverse_factor_q[22:0]};

  localparam int TREE_LEVELS = 7;

  function automatic int tree_rows(input int level);
    int rows;
    rows = 24;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [47:0] partial_product [24];

  for (genvar row = 0; row < 24; row++) begin : g_partial_product
    assign partial_product[row] = ({24'd0, factor_mantissa} << row) & {48{inverse_mantissa[row]}};
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
    localparam int ROWS = tree_rows(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = tree_rows(level + 1);
    logic [47:0] rows_in [ROWS];
    logic [47:0] rows_out [NEXT_ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign rows_in[row] = partial_product[row];
      end else begin : g_next
        assign rows_in[row] = g_tree[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      logic [46:0] majority;
      assign majority = (rows_in[3*group][46:0] & rows_in[3*group+1][46:0])
                      | (rows_in[3*group][46:0] & rows_in[3*group+2][46:0])
                      | (rows_in[3*group+1][46:0] & rows_in[3*group+2][46:0]);
      assign rows_out[2*group] = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
      assign rows_out[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 0; row < ROWS % 3; row++) begin : g_pass
      assign rows_out[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end
  end

  logic [47:0] product_sum_q;
  logic [47:0] product_carry_q;
  logic [8:0]  exponent_sum_q;
  logic        product_sign_q;
  logic        product_zero_q;
  logic        product_inf_q;
  logic        product_nan_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[5]) begin
      product_sum_q   <= g_tree[TREE_LEVELS-1].rows_out[0];
      product_carry_q <= g_tree[TREE_LEVELS-1].rows_out[1];
      exponent_sum_q  <= 9'(prefix_add(80'(factor_q[30:23]), 80'(inverse_factor_q[30:23]), 1'b0));
      product_sign_q  <= factor_q[31] ^ inverse_factor_q[31];
      product_zero_q  <= factor_zero | inverse_zero;
      product_inf_q   <= factor_inf | inverse_inf;
      product_nan_q   <= factor_nan | inverse_nan | (factor_inf & inverse_zero) | (inverse_inf & factor_zero);
    end
  end

  // stage 6: carry-propagate add, the bits below the round position kept as
  // one sticky bit
  logic [80:0] product_full;

  assign product_full = prefix_add(80'(product_sum_q), 80'(product_carry_q), 1'b0);

  logic [25:0] product_high_q;
  logic        product_sticky_q;
  logic [8:0]  product_exponent_q;
  logic        product_sign_6_q;
  logic        product_zero_6_q;
  logic        product_inf_6_q;
  logic        product_nan_6_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[6]) begin
      product_high_q     <= product_full[47:22];
      product_sticky_q   <= |product_full[21:0];
      product_exponent_q <= exponent_sum_q;
      product_sign_6_q   <= product_sign_q;
      product_zero_6_q   <= product_zero_q;
      product_inf_6_q    <= product_inf_q;
      product_nan_6_q    <= product_nan_q;
    end
  end

  // stage 7: normalize by at most one place and round to nearest even
  logic        product_top;
  logic [23:0] product_kept;
  logic        product_round;
  logic        product_sticky;
  logic [24:0] product_rounded;

  assign product_top     = product_high_q[25];
  assign product_kept    = product_top ? product_high_q[25:2] : product_high_q[24:1];
  assign product_round   = product_top ? product_high_q[1] : product_high_q[0];
  assign product_sticky  = product_top ? (product_high_q[0] | product_sticky_q) : product_sticky_q;
  assign product_rounded = 25'(prefix_add(80'(product_kept), 80'd0,
                                          product_round & (product_sticky | product_kept[0])));

  logic [24:0] rounded_q;
  logic [10:0] rounded_exponent_q;
  logic        rounded_sign_q;
  logic        rounded_zero_q;
  logic        rounded_inf_q;
  logic        rounded_nan_q;

  // biased exponent = Ea + Eb - 127, one more for a product of 48 bits
  always_ff @(posedge clk) begin
    if (stage_valid_q[7]) begin
      rounded_q          <= product_rounded;
      rounded_exponent_q <= 11'({2'd0, product_exponent_q} - 11'd127 + 11'(product_top));
      rounded_sign_q     <= product_sign_6_q;
      rounded_zero_q     <= product_zero_6_q;
      rounded_inf_q      <= product_inf_6_q;
      rounded_nan_q      <= product_nan_6_q;
    end
  end

  // stage 8: pack
  logic [10:0] product_exponent;
  logic [31:0] product;

  assign product_exponent = 11'(rounded_exponent_q + 11'(rounded_q[24]));

  always_comb begin
    if (rounded_nan_q) begin
      product = FP_QNAN;
    end else if (rounded_inf_q) begin
      product = {rounded_sign_q, FP_INF_MAG};
    end else if (rounded_zero_q | product_exponent[10] | (product_exponent == 11'd0)) begin
      product = {rounded_sign_q, 31'd0};
    end else if (product_exponent > 11'd254) begin
      product = {rounded_sign_q, FP_INF_MAG};
    end else begin
      product = {rounded_sign_q, product_exponent[7:0], rounded_q[22:0]};
    end
  end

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
    if (stage_valid_q[8]) begin
      position_q   <= product;
      limit_q      <= last_real;
      last_index_q <= 9'(count_clamped - 10'd2);
    end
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
    if (stage_valid_q[9]) begin
      if (position_nan | position_low) begin
        clamped_q <= 32'd0;
      end else if (position_high) begin
        clamped_q <= limit_q;
      end else begin
        clamped_q <= position_q;
      end
      clamp_last_index_q <= last_index_q;
    end
  end

  // ==========================================================================
  // Floor, fraction and record addresses (stage 10)
  // ==========================================================================
  // clamped_q lies in [0, 511], so its exponent is at most 127 + 8.
  logic        below_one;
  logic [3:0]  shift;
  logic [8:0]  floor_value;
  logic        at_last;
  logic [22:0] fraction_bits;
  logic [4:0]  lead_zeros;
  logic [31:0] fraction;
  logic [8:0]  base;
  logic [8:0]  floor_address;
  logic [7:0]  floor_even_row;
  logic [8:0]  last_address;
  logic [7:0]  last_even_row;
  logic [8:0]  address;
  logic [7:0]  even_row;

  assign below_one     = (clamped_q[30:23] < 8'd127);
  assign shift         = 4'(clamped_q[30:23] - 8'd127);
  assign floor_value   = below_one ? 9'd0 : ({1'b1, clamped_q[22:15]} >> (4'd8 - shift));
  assign at_last       = (floor_value > clamp_last_index_q);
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
      fraction = FP_ONE;
    end else if (below_one) begin
      fraction = clamped_q;
    end else if (fraction_bits == 23'd0) begin
      fraction = 32'd0;
    end else begin
      fraction = {1'b0, 8'(8'd126 - 8'(lead_zeros)), 23'(fraction_bits << (lead_zeros + 5'd1))};
    end
  end

  // Both candidate addresses are formed while the comparison decides
  // between them, and the even row (a + 1) >> 1 has its own adder.
  assign base           = base_q[stage_entry_q[10]];
  assign floor_address  = base + floor_value;
  assign floor_even_row = 8'((10'(base) + 10'(floor_value) + 10'd1) >> 1);
  assign last_address   = base + clamp_last_index_q;
  assign last_even_row  = 8'((10'(base) + 10'(clamp_last_index_q) + 10'd1) >> 1);
  assign address        = at_last ? last_address : floor_address;
  assign even_row       = at_last ? last_even_row : floor_even_row;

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
