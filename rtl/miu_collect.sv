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
  // Registers of this unit that reset put the reset inside their load
  // enable, so that synthesis can gate their clock.
  logic [11:0] link_valid_q;

  always_ff @(posedge clk) begin
    if (reset | (up_valid != link_valid_q)) begin
      link_valid_q <= reset ? '0 : up_valid;
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  // grant_q is the up_grant pulse (cycle g). The result beats are on up_data
  // in cycles g+1 and g+2 and in the lane registers in g+2 and g+3, marked
  // by beat_0_q and beat_1_q. A tile granted in g is left out in g+1, when
  // its link still shows the up_valid from before the grant.
  logic [11:0] grant_q;
  logic [11:0] grant_1_q;
  logic [11:0] grant_2_q;
  logic        beat_0_q;
  logic        beat_1_q;
  logic [11:0] grant_pointer_q;
  logic [2:0]  fifo_count_q;

  logic [2:0]  in_flight;
  logic        room;
  logic [11:0] request;
  logic [11:0] request_above;
  logic [11:0] candidates;
  logic [11:0] grant_next;

  assign in_flight     = 3'(grant_1_q != '0) + 3'(beat_0_q) + 3'(beat_1_q);
  assign room          = (fifo_count_q + in_flight) < 3'd4;
  assign request       = link_valid_q & ~grant_1_q;
  assign request_above = request & grant_pointer_q;
  assign candidates    = (request_above != '0) ? request_above : request;
  assign grant_next    = (room & (grant_q == '0)) ? (candidates & (~candidates + 12'd1)) : '0;

  // The grant pipeline shifts only while it holds a grant.
  logic grant_busy;

  assign grant_busy = (grant_next != '0) | (grant_q != '0) | (grant_1_q != '0) | (grant_2_q != '0)
                    | beat_0_q | beat_1_q;

  always_ff @(posedge clk) begin
    if (reset | grant_busy) begin
      if (reset) begin
        grant_q   <= '0;
        grant_1_q <= '0;
        grant_2_q <= '0;
        beat_0_q  <= 1'b0;
        beat_1_q  <= 1'b0;
      end else begin
        grant_q   <= grant_next;
        grant_1_q <= grant_q;
        grant_2_q <= grant_1_q;
        beat_0_q  <= (grant_1_q != '0);
        beat_1_q  <= beat_0_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (grant_next != '0)) begin
      grant_pointer_q <= reset ? '1 : ~((grant_next << 1) - 12'd1);
    end
  end

  assign up_grant = grant_q;

  // ==========================================================================
  // Lane registers
  // ==========================================================================
  // A tile drives zeros on up_data unless it sends a granted beat, and grants
  // are at least two cycles apart, so the three uplinks of a quadrant are
  // ORed into one register. It loads only while a beat of its quadrant is on
  // up_data, and lane_hold_q selects it in the cycle after.
  logic [11:0]  beat_due;
  logic [3:0]   lane_load;
  logic [3:0]   lane_hold_q;
  logic [127:0] lane_q [4];

  assign beat_due = grant_1_q | grant_2_q;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane_load[n] = |beat_due[3*n +: 3];

    always_ff @(posedge clk) begin
      if (lane_load[n]) begin
        lane_q[n] <= up_data[384*n +: 128] | up_data[384*n + 128 +: 128] | up_data[384*n + 256 +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_hold_q <= '0;
    end else begin
      lane_hold_q <= lane_load;
    end
  end

  // ==========================================================================
  // Result assembly
  // ==========================================================================
  logic [127:0] beat;
  logic [127:0] low_q;

  always_comb begin
    beat = '0;
    for (int n = 0; n < 4; n++) begin
      beat = beat | (lane_q[n] & {128{lane_hold_q[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (beat_0_q) begin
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
  assign complete  = beat_1_q;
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
