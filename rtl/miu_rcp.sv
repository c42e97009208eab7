// ============================================================================
// miu_rcp.sv  FP32 reciprocal and reciprocal square root unit
// ============================================================================
module miu_rcp
  import miu_fp_pkg::*;
  import miu_rcp_seed_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        op_rsqrt,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // ==========================================================================
  // Input register and step tracking
  // ==========================================================================
  // step_q[k] is set in the k-th cycle after an operation was presented.
  // Every datapath register loads only in its own step, and the input
  // register only on start, so an operation finds its operands unchanged
  // until the next one arrives six or more cycles later.
  logic [31:0] x_q;
  logic        op_rsqrt_q;
  logic [9:1]  step_q;

  always_ff @(posedge clk) begin
    if (start) begin
      x_q <= x;
      op_rsqrt_q <= op_rsqrt;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[8:1], start};
    end
  end

  // The checks wait for the first reset. A one-bit flag would start set in
  // half of all random power-up states, so reset loads a 16-bit mark instead.
  localparam logic [15:0] RESET_MARK = 16'hC3A5;

  logic [15:0] reset_mark_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark_q <= RESET_MARK;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_mark_q == RESET_MARK && !rst && start) begin
      assert (step_q[5:1] == 5'd0);
    end
  end

  // ==========================================================================
  // Operand decode
  // ==========================================================================
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] mantissa;
  logic        parity;
  logic [6:0]  seed_index;
  logic [11:0] offset;

  assign sign = x_q[31];
  assign exponent = x_q[30:23];
  assign fraction = x_q[22:0];
  assign mantissa = {1'b1, fraction};
  assign parity = op_rsqrt_q & ~exponent[0];
  assign seed_index = op_rsqrt_q ? {1'b1, parity, fraction[22:18]} : {1'b0, fraction[22:17]};
  assign offset = op_rsqrt_q ? fraction[17:6] : fraction[16:5];

  // ==========================================================================
  // Step 1: seed table
  // ==========================================================================
  logic [19:0] seed_a_q;
  logic [11:0] seed_b_q;
  logic [11:0] offset_q;

  always_ff @(posedge clk) begin
    if (step_q[1]) begin
      {seed_a_q, seed_b_q} <= seed_line(seed_index);
      offset_q <= offset;
    end
  end

  // ==========================================================================
  // Step 2: seed interpolation
  // ==========================================================================
  // y0 = A - floor(B * offset / 1024) is formed as ({A, 10'h3FF} - B * offset)
  // >> 10, with the product negated in carry-save form (~sum + ~carry + 2).
  localparam int SEED_LEVELS = 5;

  function automatic int seed_rows(input int level);
    int rows;
    rows = 12;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [23:0] seed_partial [0:11];

  for (genvar row = 0; row < 12; row++) begin : g_seed_partial
    assign seed_partial[row] = ({12'd0, seed_b_q} << row) & {24{offset_q[row]}};
  end

  for (genvar level = 0; level < SEED_LEVELS; level++) begin : g_seed_tree
    localparam int ROWS = seed_rows(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = seed_rows(level + 1);
    logic [23:0] rows_in [0:ROWS-1];
    logic [23:0] rows_out [0:NEXT_ROWS-1];

    for (genvar row = 0; row < ROWS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign rows_in[row] = seed_partial[row];
      end else begin : g_next
        assign rows_in[row] = g_seed_tree[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      logic [23:0] majority;
      assign majority = (rows_in[3*group] & rows_in[3*group+1])
                      | (rows_in[3*group] & rows_in[3*group+2])
                      | (rows_in[3*group+1] & rows_in[3*group+2]);
      assign rows_out[2*group] = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
      assign rows_out[2*group+1] = {majority[22:0], 1'b0};
    end

    for (genvar row = 0; row < ROWS % 3; row++) begin : g_pass
      assign rows_out[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end
  end

  logic [30:0] seed_sum_inverted;
  logic [30:0] seed_carry_inverted;
  logic [30:0] seed_line_term;
  logic [30:0] seed_merge_sum;
  logic [30:0] seed_merge_majority;
  logic [30:0] seed_value;
  logic [19:0] y0;

  assign seed_sum_inverted = ~{7'd0, g_seed_tree[SEED_LEVELS-1].rows_out[0]};
  assign seed_carry_inverted = ~{7'd0, g_seed_tree[SEED_LEVELS-1].rows_out[1]};
  assign seed_line_term = {1'b0, seed_a_q, 10'h3FF};
  assign seed_merge_sum = seed_sum_inverted ^ seed_carry_inverted ^ seed_line_term;
  assign seed_merge_majority = (seed_sum_inverted & seed_carry_inverted)
                             | (seed_sum_inverted & seed_line_term)
                             | (seed_carry_inverted & seed_line_term);
  assign seed_value = 31'(prefix_add(80'(seed_merge_sum), 80'({seed_merge_majority[29:0], 1'b1}), 1'b1));
  assign y0 = seed_value[29:10];

  logic [19:0] y0_q;

  always_ff @(posedge clk) begin
    if (step_q[2]) begin
      y0_q <= y0;
    end
  end

  // ==========================================================================
  // Steps 3 to 8: three passes through the shared multiplier
  // ==========================================================================
  // Each pass forms multiplicand * y0 + addend in two cycles (array, then
  // carry tree) with the multiplicand and addend chosen by the pass:
  //   pass 1 (step 3)  M * y0                             RSQRT only
  //   pass 2 (step 5)  2^k - (M or u') * y0, as ~x * y0 + (2^k | y0)
  //   pass 3 (step 7)  delta * y0 + (y0 << j) + round constant
  // Passes of two operations never meet because operations are at least
  // six cycles apart.
  logic [55:0] product_q;
  logic [29:0] first_product;
  logic [30:0] first_shifted;
  logic [31:0] delta;
  logic [31:0] multiplicand;
  logic [55:0] addend;
  logic        held_rsqrt_q;

  assign first_product = product_q[43:14];
  assign first_shifted = parity ? {first_product, 1'b0} : {1'b0, first_product};
  assign delta = held_rsqrt_q ? product_q[46:15] : product_q[40:9];

  always_comb begin
    if (step_q[3]) begin
      multiplicand = {8'd0, mantissa};
      addend = 56'd0;
    end else if (step_q[5]) begin
      multiplicand = op_rsqrt_q ? ~{1'b0, first_shifted} : ~{8'd0, mantissa};
      addend = op_rsqrt_q ? {7'd1, 29'd0, y0_q} : {13'd1, 23'd0, y0_q};
    end else begin
      multiplicand = delta;
      addend = held_rsqrt_q ? {1'b0, y0_q, 4'd0, 1'b1, 30'd0} : {2'b0, y0_q, 4'd0, 1'b1, 29'd0};
    end
  end

  // Signed multiplicand rows carry an inverted sign bit, and the constant
  // row -(2^51 - 2^31) removes the offsets, so no row is sign-extended.
  localparam int PRODUCT_ROWS = 22;
  localparam int PRODUCT_LEVELS = 7;
  localparam logic [55:0] SIGN_CORRECTION = 56'hF8_0000_8000_0000;

  function automatic int product_rows(input int level);
    int rows;
    rows = PRODUCT_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [55:0] product_partial [0:PRODUCT_ROWS-1];

  for (genvar row = 0; row < 20; row++) begin : g_product_partial
    logic [31:0] selected;
    assign selected = multiplicand & {32{y0_q[row]}};
    assign product_partial[row] = {24'd0, ~selected[31], selected[30:0]} << row;
  end

  assign product_partial[20] = SIGN_CORRECTION;
  assign product_partial[21] = addend;

  for (genvar level = 0; level < PRODUCT_LEVELS; level++) begin : g_product_tree
    localparam int ROWS = product_rows(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = product_rows(level + 1);
    logic [55:0] rows_in [0:ROWS-1];
    logic [55:0] rows_out [0:NEXT_ROWS-1];

    for (genvar row = 0; row < ROWS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign rows_in[row] = product_partial[row];
      end else begin : g_next
        assign rows_in[row] = g_product_tree[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      logic [55:0] majority;
      assign majority = (rows_in[3*group] & rows_in[3*group+1])
                      | (rows_in[3*group] & rows_in[3*group+2])
                      | (rows_in[3*group+1] & rows_in[3*group+2]);
      assign rows_out[2*group] = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
      assign rows_out[2*group+1] = {majority[54:0], 1'b0};
    end

    for (genvar row = 0; row < ROWS % 3; row++) begin : g_pass
      assign rows_out[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end
  end

  logic [55:0] product_sum_q;
  logic [55:0] product_carry_q;

  always_ff @(posedge clk) begin
    if (step_q[3] | step_q[5] | step_q[7]) begin
      product_sum_q <= g_product_tree[PRODUCT_LEVELS-1].rows_out[0];
      product_carry_q <= g_product_tree[PRODUCT_LEVELS-1].rows_out[1];
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[4] | step_q[6] | step_q[8]) begin
      product_q <= 56'(prefix_add(80'(product_sum_q), 80'(product_carry_q), 1'b0));
    end
  end

  // ==========================================================================
  // Result exponent and special cases (held from step 6)
  // ==========================================================================
  logic        zero_in;
  logic        inf_in;
  logic        nan_in;
  logic        invalid;
  logic        special;
  logic [31:0] special_value;
  logic [8:0]  biased;
  logic [8:0]  rcp_biased;
  logic [8:0]  rsqrt_biased;
  logic [8:0]  unbiased;

  assign zero_in = exponent == 8'd0;
  assign inf_in = (exponent == 8'hFF) & (fraction == 23'd0);
  assign nan_in = (exponent == 8'hFF) & (fraction != 23'd0);
  assign invalid = nan_in | (op_rsqrt_q & sign & ~zero_in);
  assign special = invalid | zero_in | inf_in;

  always_comb begin
    if (invalid) begin
      special_value = FP_QNAN;
    end else if (zero_in) begin
      special_value = {sign, FP_INF_MAG};
    end else begin
      special_value = {sign, 31'd0};
    end
  end

  // rcp 253 - E, rsqrt 126 - floor((E - 127) / 2), for a result in [0.5, 1)
  assign rcp_biased = 9'd253 - {1'b0, exponent};
  assign unbiased = {1'b0, exponent} - 9'd127;
  assign rsqrt_biased = 9'd126 - {unbiased[8], unbiased[8:1]};
  assign biased = op_rsqrt_q ? rsqrt_biased : rcp_biased;

  logic        held_sign_q;
  logic        held_special_q;
  logic [31:0] held_special_value_q;
  logic [8:0]  held_biased_q;

  always_ff @(posedge clk) begin
    if (step_q[6]) begin
      held_rsqrt_q <= op_rsqrt_q;
      held_sign_q <= sign;
      held_special_q <= special;
      held_special_value_q <= special_value;
      held_biased_q <= biased;
    end
  end

  // ==========================================================================
  // Step 9: pack
  // ==========================================================================
  logic [24:0] kept;
  logic [8:0]  biased_final;
  logic [31:0] packed_result;
  logic [31:0] result_q;

  assign kept = held_rsqrt_q ? product_q[55:31] : product_q[54:30];
  assign biased_final = held_biased_q + {8'd0, kept[24]};

  always_comb begin
    if (held_special_q) begin
      packed_result = held_special_value_q;
    end else if (biased_final[8] | (biased_final == 9'd0)) begin
      packed_result = {held_sign_q, 31'd0};
    end else begin
      packed_result = {held_sign_q, biased_final[7:0], kept[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[9]) begin
      result_q <= packed_result;
    end
  end

  assign result = result_q;

endmodule
