// ============================================================================
// miu_collect.sv  Uplink grants, result FIFO and result port
// ============================================================================

module miu_collect (
  input  logic          clk,
  input  logic          reset,

  input  logic [11:0]   up_valid,
  input  logic [1535:0] up_data,
  output logic [11:0]   up_grant,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data
);

  // ==========================================================================
  // Link registers
  // ==========================================================================
  logic [11:0]  link_valid_q;
  logic [127:0] link_data_q [12];

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid_q <= '0;
    end else begin
      link_valid_q <= up_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      link_data_q[t] <= up_data[128*t +: 128];
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  // grant_q is the up_grant pulse (cycle g). The result beats reach the link
  // registers in cycles g+2 and g+3, marked by grant_2_q and grant_3_q. A
  // tile granted in g is left out in g+1, when its link still shows the
  // up_valid from before the grant.
  logic [11:0] grant_q;
  logic [11:0] grant_1_q;
  logic [11:0] grant_2_q;
  logic [11:0] grant_3_q;
  logic [11:0] grant_pointer_q;
  logic [2:0]  fifo_count_q;

  logic [2:0]  in_flight;
  logic        room;
  logic [11:0] request;
  logic [11:0] request_above;
  logic [11:0] candidates;
  logic [11:0] grant_next;

  assign in_flight     = 3'(grant_1_q != '0) + 3'(grant_2_q != '0) + 3'(grant_3_q != '0);
  assign room          = (fifo_count_q + in_flight) < 3'd4;
  assign request       = link_valid_q & ~grant_1_q;
  assign request_above = request & grant_pointer_q;
  assign candidates    = (request_above != '0) ? request_above : request;
  assign grant_next    = (room & (grant_q == '0)) ? (candidates & (~candidates + 12'd1)) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q         <= '0;
      grant_1_q       <= '0;
      grant_2_q       <= '0;
      grant_3_q       <= '0;
      grant_pointer_q <= '1;
    end else begin
      grant_q   <= grant_next;
      grant_1_q <= grant_q;
      grant_2_q <= grant_1_q;
      grant_3_q <= grant_2_q;
      if (grant_next != '0) begin
        grant_pointer_q <= ~((grant_next << 1) - 12'd1);
      end
    end
  end

  assign up_grant = grant_q;

  // ==========================================================================
  // Result assembly
  // ==========================================================================
  // Grants are at least two cycles apart, so grant_2_q and grant_3_q never
  // select two tiles at once.
  logic [11:0]  select;
  logic [127:0] beat;
  logic [127:0] low_q;

  assign select = grant_2_q | grant_3_q;

  always_comb begin
    beat = '0;
    for (int t = 0; t < 12; t++) begin
      beat = beat | (link_data_q[t] & {128{select[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (grant_2_q != '0) begin
      low_q <= beat;
    end
  end

  // ==========================================================================
  // Result FIFO
  // ==========================================================================
  // A result that finds the FIFO empty and the port free goes straight to
  // the output register, one cycle sooner.
  logic [255:0] fifo_q [4];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [255:0] result;
  logic         complete;
  logic         port_free;
  logic         bypass;
  logic         push;
  logic         pop;
  logic         out_valid_q;
  logic [255:0] out_data_q;

  assign result    = {beat, low_q};
  assign complete  = (grant_3_q != '0);
  assign port_free = ~out_valid_q | res_ready;
  assign bypass    = complete & (fifo_count_q == 3'd0) & port_free;
  assign push      = complete & ~bypass;
  assign pop       = (fifo_count_q != 3'd0) & port_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      fifo_count_q    <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_pointer_q] <= result;
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else if (pop | bypass) begin
      out_valid_q <= 1'b1;
    end else if (res_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= fifo_q[read_pointer_q];
    end else if (bypass) begin
      out_data_q <= result;
    end
  end

  assign res_valid = out_valid_q & ~reset;
  assign res_data  = out_data_q;

endmodule
