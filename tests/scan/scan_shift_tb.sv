// ============================================================================
// scan_shift_tb.sv  Scan shift bench for stitched netlists
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 16,
  parameter int PROBES = 1,
  parameter int CYCLES = 1100
);

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [PROBES-1:0] probe;
  logic [31:0]       state = 32'h1234_5678;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .probe    (probe)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // xorshift32
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Each line gives the cycle, scan_in, scan_out and the probed flops. The
  // outputs are sampled after scan_in has settled and before the next edge,
  // so a chain without flops shows a delay of zero.
  initial begin
    void'($value$plusargs("seed=%h", state));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        state      = next_state(state);
        scan_in[c] = state[31];
      end
      #1;
      $display("S %0d %b %b %b", cycle, scan_in, scan_out, probe);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
