// ============================================================================
// miu_reset_ctrl.sv  Hub reset register and stretch counter
// ============================================================================

module miu_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic hub_reset,
  output logic tile_rst_n
);

  logic       request_q;
  logic [3:0] stretch_q;
  logic       hub_reset_q;
  logic       tile_reset_q;

  // hub_reset_q holds rst_req | (stretch != 0) of the same cycle. It is
  // computed one cycle ahead so that the reset tree starts at a single flop.
  always_ff @(posedge clk) begin
    request_q    <= ~rst_n;
    hub_reset_q  <= ~rst_n | request_q | (stretch_q > 4'd1);
    tile_reset_q <= request_q | (stretch_q > 4'd3);
    if (request_q) begin
      stretch_q <= 4'd8;
    end else if (stretch_q != 4'd0) begin
      stretch_q <= stretch_q - 4'd1;
    end
  end

  assign hub_reset  = hub_reset_q;
  assign tile_rst_n = ~tile_reset_q;

endmodule
