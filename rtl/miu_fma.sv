// ============================================================================
// miu_fma.sv  FP32 fused multiply-add pipe
// ============================================================================
module miu_fma
  import miu_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [2:0]  op,
  input  logic        neg_p,
  input  logic        neg_c,
  output logic [31:0] result
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic [2:0]  op_q;
  logic        neg_p_q;
  logic        neg_c_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
    op_q <= op;
    neg_p_q <= neg_p;
    neg_c_q <= neg_c;
  end

  // ==========================================================================
  // Stage 1: operand decode, product array, addend alignment
  // ==========================================================================
  // input flush
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;
  logic [31:0] c_flushed;

  assign a_flushed = (a_q[30:23] == 8'd0) ? {a_q[31], 31'd0} : a_q;
  assign b_flushed = (b_q[30:23] == 8'd0) ? {b_q[31], 31'd0} : b_q;
  assign c_flushed = (c_q[30:23] == 8'd0) ? {c_q[31], 31'd0} : c_q;

  // operand substitution
  logic        op_mul;
  logic        op_add;
  logic        op_arithmetic;
  logic [31:0] x_a;
  logic [31:0] x_b;
  logic [31:0] x_c;

  assign op_mul = op_q == FMA_OP_MUL;
  assign op_add = op_q == FMA_OP_ADD;
  assign op_arithmetic = (op_q == FMA_OP_FMA) | op_mul | op_add;
  assign x_a = {a_flushed[31] ^ neg_p_q, a_flushed[30:0]};
  assign x_b = op_add ? FP_ONE : b_flushed;
  assign x_c = op_mul ? FP_NEG_ZERO : {c_flushed[31] ^ neg_c_q, c_flushed[30:0]};

  // operand classes
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic inf_a;
  logic inf_b;
  logic inf_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;

  assign zero_a = x_a[30:23] == 8'd0;
  assign zero_b = x_b[30:23] == 8'd0;
  assign zero_c = x_c[30:23] == 8'd0;
  assign inf_a = x_a[30:0] == FP_INF_MAG;
  assign inf_b = x_b[30:0] == FP_INF_MAG;
  assign inf_c = x_c[30:0] == FP_INF_MAG;
  assign nan_a = (x_a[30:23] == 8'hFF) & (x_a[22:0] != 23'd0);
  assign nan_b = (x_b[30:23] == 8'hFF) & (x_b[22:0] != 23'd0);
  assign nan_c = (x_c[30:23] == 8'hFF) & (x_c[22:0] != 23'd0);

  // significands
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        product_sign;
  logic        subtract;

  assign mantissa_a = {~zero_a, x_a[22:0]};
  assign mantissa_b = {~zero_b, x_b[22:0]};
  assign mantissa_c = {~zero_c, x_c[22:0]};
  assign product_sign = x_a[31] ^ x_b[31];
  assign subtract = product_sign ^ x_c[31];

  // product array, 24 rows reduced to two by seven levels of 3:2 counters
  localparam int TREE_LEVELS = 7;

  function automatic int tree_rows(input int level);
    int rows;
    rows = 24;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [47:0] partial_product [0:23];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  for (genvar row = 0; row < 24; row++) begin : g_partial_product
    assign partial_product[row] = ({24'd0, mantissa_a} << row) & {48{mantissa_b[row]}};
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
    localparam int ROWS = tree_rows(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = tree_rows(level + 1);
    logic [47:0] rows_in [0:ROWS-1];
    logic [47:0] rows_out [0:NEXT_ROWS-1];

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
      assign rows_out[2*group+1] = {majority[46:0], 1'b0};
    end

    for (genvar row = 0; row < ROWS % 3; row++) begin : g_pass
      assign rows_out[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end
  end

  assign product_sum = g_tree[TREE_LEVELS-1].rows_out[0];
  assign product_carry = g_tree[TREE_LEVELS-1].rows_out[1];

  // Addend alignment. The addend starts with its lsb at window bit 50, two
  // bits above the product, and moves right by shift = Ea + Eb - Ec - 100.
  // A negative shift (addend far above the product) is clamped to zero and
  // the addend then sets the exponent, which leaves the rounding unchanged
  // because the product stays below the round bit.
  logic [10:0] exponent_a;
  logic [10:0] exponent_b;
  logic [10:0] exponent_c;
  logic [10:0] exponent_sum;
  logic [10:0] shift_sum_1;
  logic [9:0]  shift_majority_1;
  logic [10:0] shift_sum_2;
  logic [9:0]  shift_majority_2;
  logic [10:0] shift_signed;
  logic        shift_clamp;
  logic [6:0]  shift_amount;
  logic [73:0] addend_window;
  logic [23:0] sticky_mask;
  logic        addend_sticky;
  logic [74:0] addend_term;
  logic        carry_in;
  logic [10:0] exponent_product;
  logic [10:0] exponent_addend;
  logic [10:0] exponent_base;

  // -99 in 11 bits, so that shift = Ea + Eb + ~Ec + EXPONENT_OFFSET
  localparam logic [10:0] EXPONENT_OFFSET = 11'h79D;

  assign exponent_a = {3'd0, x_a[30:23]};
  assign exponent_b = {3'd0, x_b[30:23]};
  assign exponent_c = {3'd0, x_c[30:23]};
  assign exponent_sum = 11'(prefix_add(80'(exponent_a), 80'(exponent_b), 1'b0));

  // shift amount by two 3:2 counters and a carry tree
  assign shift_sum_1 = exponent_a ^ exponent_b ^ ~exponent_c;
  assign shift_majority_1 = (exponent_a[9:0] & exponent_b[9:0])
                          | (exponent_a[9:0] & ~exponent_c[9:0])
                          | (exponent_b[9:0] & ~exponent_c[9:0]);
  assign shift_sum_2 = shift_sum_1 ^ {shift_majority_1, 1'b0} ^ EXPONENT_OFFSET;
  assign shift_majority_2 = (shift_sum_1[9:0] & {shift_majority_1[8:0], 1'b0})
                          | (shift_sum_1[9:0] & EXPONENT_OFFSET[9:0])
                          | ({shift_majority_1[8:0], 1'b0} & EXPONENT_OFFSET[9:0]);
  assign shift_signed = 11'(prefix_add(80'(shift_sum_2), 80'({shift_majority_2, 1'b0}), 1'b0));
  assign shift_clamp = shift_signed[10] & ~zero_c;
  assign shift_amount = shift_signed[10] ? 7'd0 : ((shift_signed[9:7] != 3'd0) ? 7'd127 : shift_signed[6:0]);
  assign addend_window = {mantissa_c, 50'd0} >> shift_amount;

  for (genvar i = 0; i < 24; i++) begin : g_sticky_mask
    assign sticky_mask[i] = shift_amount > 7'(50 + i);
  end

  assign addend_sticky = |(mantissa_c & sticky_mask);
  assign addend_term = subtract ? ~{1'b0, addend_window} : {1'b0, addend_window};
  assign carry_in = subtract & ~addend_sticky;
  // one above the result exponent for a leading one at window bit 74
  assign exponent_product = 11'(prefix_add(80'(exponent_sum), 80'(EXPONENT_OFFSET), 1'b1));
  assign exponent_addend = 11'(prefix_add(80'(exponent_c), 80'd2, 1'b0));
  assign exponent_base = shift_clamp ? exponent_addend : exponent_product;

  // special results and the compare operations
  logic        product_zero;
  logic        product_inf;
  logic        invalid;
  logic [31:0] arithmetic_special;
  logic        arithmetic_bypass;

  assign product_zero = zero_a | zero_b;
  assign product_inf = inf_a | inf_b;
  assign invalid = nan_a | nan_b | nan_c | (inf_a & zero_b) | (inf_b & zero_a) | (product_inf & inf_c & subtract);
  assign arithmetic_bypass = invalid | product_inf | inf_c | product_zero;

  always_comb begin
    if (invalid) begin
      arithmetic_special = FP_QNAN;
    end else if (product_inf) begin
      arithmetic_special = {product_sign, FP_INF_MAG};
    end else if (inf_c | ~zero_c) begin
      arithmetic_special = x_c;
    end else begin
      arithmetic_special = {product_sign & x_c[31], 31'd0};
    end
  end

  logic        nan_a_compare;
  logic        nan_b_compare;
  logic [31:0] order_a;
  logic [31:0] order_b;
  logic [31:0] order_b_inverted;
  logic [80:0] order_difference;
  logic        a_below_b;
  logic        both_zero;
  logic [31:0] compare_result;

  assign nan_a_compare = (a_flushed[30:23] == 8'hFF) & (a_flushed[22:0] != 23'd0);
  assign nan_b_compare = (b_flushed[30:23] == 8'hFF) & (b_flushed[22:0] != 23'd0);
  assign order_a = a_flushed[31] ? ~a_flushed : {1'b1, a_flushed[30:0]};
  assign order_b = b_flushed[31] ? ~b_flushed : {1'b1, b_flushed[30:0]};
  assign order_b_inverted = ~order_b;
  assign order_difference = prefix_add(80'(order_a), 80'(order_b_inverted), 1'b1);
  assign a_below_b = ~order_difference[32];
  assign both_zero = (a_flushed[30:0] == 31'd0) & (b_flushed[30:0] == 31'd0);

  always_comb begin
    case (op_q)
      FMA_OP_MIN: begin
        if (nan_a_compare & nan_b_compare) begin
          compare_result = FP_QNAN;
        end else if (nan_a_compare) begin
          compare_result = b_flushed;
        end else if (nan_b_compare | a_below_b) begin
          compare_result = a_flushed;
        end else begin
          compare_result = b_flushed;
        end
      end
      FMA_OP_MAX: begin
        if (nan_a_compare & nan_b_compare) begin
          compare_result = FP_QNAN;
        end else if (nan_a_compare) begin
          compare_result = b_flushed;
        end else if (nan_b_compare | ~a_below_b) begin
          compare_result = a_flushed;
        end else begin
          compare_result = b_flushed;
        end
      end
      default: begin
        if (~nan_a_compare & ~nan_b_compare & (a_below_b | both_zero | (a_flushed == b_flushed))) begin
          compare_result = FP_ONE;
        end else begin
          compare_result = 32'd0;
        end
      end
    endcase
  end

  // stage 1 register
  logic [47:0] product_sum_q;
  logic [47:0] product_carry_q;
  logic [74:0] addend_q;
  logic        carry_in_q;
  logic        sticky_1_q;
  logic        product_sign_1_q;
  logic [10:0] exponent_1_q;
  logic        bypass_1_q;
  logic [31:0] bypass_value_1_q;

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    addend_q <= addend_term;
    carry_in_q <= carry_in;
    sticky_1_q <= addend_sticky;
    product_sign_1_q <= product_sign;
    exponent_1_q <= exponent_base;
    bypass_1_q <= ~op_arithmetic | arithmetic_bypass;
    bypass_value_1_q <= op_arithmetic ? arithmetic_special : compare_result;
  end

  // ==========================================================================
  // Stage 2: three-input add, magnitude, leading zeros
  // ==========================================================================
  logic [74:0] merge_sum;
  logic [74:0] merge_carry;
  logic [73:0] merge_majority;
  logic [159:0] compound;
  logic [74:0] total_plain;
  logic [74:0] total_plus_one;
  logic        negative;
  logic [74:0] magnitude;
  logic        sign_2;
  logic [6:0]  leading;

  assign merge_sum = {27'd0, product_sum_q} ^ {27'd0, product_carry_q} ^ addend_q;
  assign merge_majority = ({26'd0, product_sum_q} & {26'd0, product_carry_q})
                        | ({26'd0, product_sum_q} & addend_q[73:0])
                        | ({26'd0, product_carry_q} & addend_q[73:0]);
  assign merge_carry = {merge_majority, 1'b0};
  assign compound = compound_add(80'(merge_sum), 80'(merge_carry));
  assign total_plain = compound[74:0];
  assign total_plus_one = compound[PREFIX_WIDTH+74:PREFIX_WIDTH];

  // A negative difference can only occur without sticky bits, so the
  // magnitude is then the complement of the sum without carry in.
  assign negative = carry_in_q & total_plus_one[74];

  always_comb begin
    if (negative) begin
      magnitude = ~total_plain;
    end else if (carry_in_q) begin
      magnitude = total_plus_one;
    end else begin
      magnitude = total_plain;
    end
  end

  assign sign_2 = product_sign_1_q ^ negative;
  assign leading = leading_zeros({magnitude, 1'b1, 52'd0});

  // coarse normalization by the count's upper bits
  logic [74:0] coarse;
  logic        exact_zero;

  assign coarse = magnitude << {leading[6:4], 4'd0};
  assign exact_zero = magnitude == 75'd0;

  // stage 2 register
  logic [74:0] coarse_q;
  logic [6:0]  leading_q;
  logic        exact_zero_q;
  logic        sticky_2_q;
  logic        sign_2_q;
  logic [10:0] exponent_2_q;
  logic        bypass_2_q;
  logic [31:0] bypass_value_2_q;

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    leading_q <= leading;
    exact_zero_q <= exact_zero;
    sticky_2_q <= sticky_1_q;
    sign_2_q <= sign_2;
    exponent_2_q <= exponent_1_q;
    bypass_2_q <= bypass_1_q;
    bypass_value_2_q <= bypass_value_1_q;
  end

  // ==========================================================================
  // Stage 3: normalize, round, pack
  // ==========================================================================
  logic [74:0] normalized;
  logic [49:0] sticky_window;
  logic [23:0] kept;
  logic [24:0] kept_plus_one;
  logic        round_bit;
  logic        sticky_3;
  logic        increment;
  logic [24:0] rounded;
  logic [6:0]  leading_inverted;
  logic [159:0] exponent_compound;
  logic [10:0] exponent_plain;
  logic [10:0] exponent_carry;
  logic [10:0] exponent_final;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_result;

  assign normalized = coarse_q << leading_q[3:0];
  assign kept = normalized[74:51];
  assign round_bit = normalized[50];
  assign kept_plus_one = 25'(prefix_add(80'(kept), 80'd0, 1'b1));

  // The sticky bits are the magnitude bits that land below the round bit,
  // found from the count in parallel with the shift.
  for (genvar i = 0; i < 50; i++) begin : g_sticky_window
    if (i < 35) begin : g_always
      assign sticky_window[i] = coarse_q[i];
    end else begin : g_shifted
      assign sticky_window[i] = coarse_q[i] & (leading_q[3:0] <= 4'(49 - i));
    end
  end

  assign sticky_3 = (sticky_window != 50'd0) | sticky_2_q;
  assign increment = round_bit & (sticky_3 | kept[0]);
  assign rounded = increment ? kept_plus_one : {1'b0, kept};

  // exponent without and with the rounding carry
  assign leading_inverted = ~leading_q;
  assign exponent_compound = compound_add(80'(exponent_2_q), {73'h1FF_FFFF_FFFF_FFFF_FFFF, leading_inverted});
  assign exponent_plain = exponent_compound[10:0];
  assign exponent_carry = exponent_compound[PREFIX_WIDTH+10:PREFIX_WIDTH];
  assign exponent_final = rounded[24] ? exponent_carry : exponent_plain;

  // range checks of both exponents ahead of the rounding carry
  logic underflow_plain;
  logic underflow_carry;
  logic overflow_plain;
  logic overflow_carry;

  assign underflow_plain = exponent_plain[10] | (exponent_plain == 11'd0);
  assign underflow_carry = exponent_carry[10] | (exponent_carry == 11'd0);
  assign overflow_plain = ~exponent_plain[10] & ((exponent_plain[9:8] != 2'b00) | (exponent_plain[7:0] == 8'hFF));
  assign overflow_carry = ~exponent_carry[10] & ((exponent_carry[9:8] != 2'b00) | (exponent_carry[7:0] == 8'hFF));
  assign underflow = rounded[24] ? underflow_carry : underflow_plain;
  assign overflow = rounded[24] ? overflow_carry : overflow_plain;

  always_comb begin
    if (bypass_2_q) begin
      packed_result = bypass_value_2_q;
    end else if (exact_zero_q) begin
      packed_result = 32'd0;
    end else if (underflow) begin
      packed_result = {sign_2_q, 31'd0};
    end else if (overflow) begin
      packed_result = {sign_2_q, FP_INF_MAG};
    end else begin
      packed_result = {sign_2_q, exponent_final[7:0], rounded[22:0]};
    end
  end

  // stage 3 register
  logic [31:0] result_q;

  always_ff @(posedge clk) begin
    result_q <= packed_result;
  end

  // ==========================================================================
  // Stage 4: output
  // ==========================================================================
  assign result = result_q;

endmodule
