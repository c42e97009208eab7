// ============================================================================
// miu_fp_pkg.sv  FP32 opcodes and arithmetic helper functions
// ============================================================================
package miu_fp_pkg;

  // ==========================================================================
  // FMA-pipe opcodes
  // ==========================================================================
  localparam logic [2:0] FMA_OP_FMA   = 3'd0;
  localparam logic [2:0] FMA_OP_MUL   = 3'd1;
  localparam logic [2:0] FMA_OP_ADD   = 3'd2;
  localparam logic [2:0] FMA_OP_MIN   = 3'd3;
  localparam logic [2:0] FMA_OP_MAX   = 3'd4;
  localparam logic [2:0] FMA_OP_CMPLE = 3'd5;

  // ==========================================================================
  // FP32 constants
  // ==========================================================================
  localparam logic [31:0] FP_QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP_ONE      = 32'h3F80_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [30:0] FP_INF_MAG  = 31'h7F80_0000;

  // ==========================================================================
  // Prefix adder
  // ==========================================================================
  // Every adder, incrementer and magnitude comparator of the arithmetic units
  // goes through this Han-Carlson carry tree, because the default synthesis
  // mapping of '+' and '<' is a ripple chain. Narrower operands are
  // zero-extended, and the unused upper columns are removed by constant
  // propagation.
  localparam int PREFIX_WIDTH = 80;

  typedef struct packed {
    logic [PREFIX_WIDTH-1:0] generate_out;
    logic [PREFIX_WIDTH-1:0] propagate_out;
  } prefix_t;

  function automatic prefix_t prefix_tree(input logic [PREFIX_WIDTH-1:0] generate_in,
                                          input logic [PREFIX_WIDTH-1:0] propagate_in);
    logic [PREFIX_WIDTH-1:0] group_generate;
    logic [PREFIX_WIDTH-1:0] group_propagate;
    logic [PREFIX_WIDTH-1:0] next_generate;
    logic [PREFIX_WIDTH-1:0] next_propagate;
    prefix_t tree;
    group_generate = generate_in;
    group_propagate = propagate_in;

    // odd columns take in their even neighbour
    for (int i = 1; i < PREFIX_WIDTH; i += 2) begin
      group_generate[i] = generate_in[i] | (propagate_in[i] & generate_in[i-1]);
      group_propagate[i] = propagate_in[i] & propagate_in[i-1];
    end

    // Kogge-Stone over the odd columns
    for (int distance = 2; distance < PREFIX_WIDTH; distance = distance * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = distance + 1; i < PREFIX_WIDTH; i += 2) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end

    // even columns from the odd column below
    for (int i = 2; i < PREFIX_WIDTH; i += 2) begin
      group_generate[i] = generate_in[i] | (propagate_in[i] & group_generate[i-1]);
      group_propagate[i] = propagate_in[i] & group_propagate[i-1];
    end

    tree.generate_out = group_generate;
    tree.propagate_out = group_propagate;
    return tree;
  endfunction

  // Sum and carry out, a + b + carry_in
  function automatic logic [PREFIX_WIDTH:0] prefix_add(input logic [PREFIX_WIDTH-1:0] a,
                                                       input logic [PREFIX_WIDTH-1:0] b,
                                                       input logic carry_in);
    logic [PREFIX_WIDTH-1:0] bit_generate;
    logic [PREFIX_WIDTH-1:0] bit_propagate;
    logic [PREFIX_WIDTH-1:0] group_generate;
    logic [PREFIX_WIDTH-1:0] group_propagate;
    logic [PREFIX_WIDTH:0] carry;
    prefix_t tree;
    bit_generate = a & b;
    bit_propagate = a ^ b;
    tree = prefix_tree(bit_generate, bit_propagate);
    group_generate = tree.generate_out;
    group_propagate = tree.propagate_out;
    carry = {group_generate | (group_propagate & {PREFIX_WIDTH{carry_in}}), carry_in};
    return {carry[PREFIX_WIDTH], bit_propagate ^ carry[PREFIX_WIDTH-1:0]};
  endfunction

  // a + b and a + b + 1 from one carry tree
  function automatic logic [2*PREFIX_WIDTH-1:0] compound_add(input logic [PREFIX_WIDTH-1:0] a,
                                                             input logic [PREFIX_WIDTH-1:0] b);
    logic [PREFIX_WIDTH-1:0] bit_propagate;
    logic [PREFIX_WIDTH-1:0] carry_zero;
    logic [PREFIX_WIDTH-1:0] carry_one;
    logic [PREFIX_WIDTH-1:0] group_generate;
    logic [PREFIX_WIDTH-1:0] group_propagate;
    prefix_t tree;
    bit_propagate = a ^ b;
    tree = prefix_tree(a & b, bit_propagate);
    group_generate = tree.generate_out;
    group_propagate = tree.propagate_out;
    carry_zero = {group_generate[PREFIX_WIDTH-2:0], 1'b0};
    carry_one = {group_generate[PREFIX_WIDTH-2:0] | group_propagate[PREFIX_WIDTH-2:0], 1'b1};
    return {bit_propagate ^ carry_one, bit_propagate ^ carry_zero};
  endfunction

  // ==========================================================================
  // Leading-zero count
  // ==========================================================================
  // Count of a 128-bit vector by a tree of (all zero, count) pairs. The caller
  // places its operand at the top and a one below it, to bound the count.
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic all_zero [0:127];
    logic [6:0] count [0:127];
    for (int i = 0; i < 128; i++) begin
      all_zero[i] = ~value[127-i];
      count[i] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (all_zero[2*node]) begin
          count[node] = count[2*node+1] | (7'd1 << level);
        end else begin
          count[node] = count[2*node];
        end
        all_zero[node] = all_zero[2*node] & all_zero[2*node+1];
      end
    end
    return count[0];
  endfunction

endpackage
