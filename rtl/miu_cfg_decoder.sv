// ============================================================================
// miu_cfg_decoder.sv  Configuration chain decoder and forwarder
// ============================================================================

module miu_cfg_decoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         cfg_in_valid,
  input  logic         cfg_in_sop,
  input  logic [63:0]  cfg_in_data,

  output logic         cfg_out_valid,
  output logic         cfg_out_sop,
  output logic [63:0]  cfg_out_data,

  output logic [11:0]  tile_enable,
  output logic         write_valid,
  output logic [8:0]   write_address,
  output logic [511:0] write_data
);

  localparam logic [3:0] OPCODE_KEYFRAME_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_TILE_ENABLE    = 4'd2;

  // ==========================================================================
  // Chain registers
  // ==========================================================================
  logic        in_valid_q;
  logic        in_sop_q;
  logic [63:0] in_data_q;
  logic        middle_valid_q;
  logic        middle_sop_q;
  logic [63:0] middle_data_q;
  logic        out_valid_q;
  logic        out_sop_q;
  logic [63:0] out_data_q;

  logic        forward;
  logic [63:0] forward_data;

  always_ff @(posedge clk) begin
    in_valid_q     <= cfg_in_valid & ~reset;
    middle_valid_q <= forward & ~reset;
    out_valid_q    <= middle_valid_q & ~reset;
  end

  // Each stage loads only a valid beat, so sop and data hold the last beat
  // sent while cfg_out_valid is low.
  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      in_sop_q  <= cfg_in_sop;
      in_data_q <= cfg_in_data;
    end
    if (forward) begin
      middle_sop_q  <= in_sop_q;
      middle_data_q <= forward_data;
    end
    if (middle_valid_q) begin
      out_sop_q  <= middle_sop_q;
      out_data_q <= middle_data_q;
    end
  end

  assign cfg_out_valid = out_valid_q & ~reset;
  assign cfg_out_sop   = out_sop_q;
  assign cfg_out_data  = out_data_q;

  // ==========================================================================
  // Header decode
  // ==========================================================================
  logic       header;
  logic       beat;
  logic [5:0] hop;
  logic       broadcast;
  logic [3:0] opcode;
  logic       consume;

  assign header    = in_valid_q & in_sop_q;
  assign beat      = in_valid_q & ~in_sop_q;
  assign hop       = in_data_q[5:0];
  assign broadcast = in_data_q[6];
  assign opcode    = in_data_q[11:8];
  assign consume   = broadcast | (hop == 6'd0);

  // ==========================================================================
  // Packet state
  // ==========================================================================
  logic       open_q;
  logic       forward_q;
  logic       collect_q;
  logic [2:0] beat_count_q;
  logic       last_beat;

  assign last_beat = beat & open_q & collect_q & (beat_count_q == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q    <= 1'b0;
      forward_q <= 1'b0;
      collect_q <= 1'b0;
    end else if (header) begin
      open_q    <= 1'b1;
      forward_q <= ~consume | broadcast;
      collect_q <= consume & (opcode == OPCODE_KEYFRAME_WRITE);
    end else if (last_beat) begin
      collect_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      beat_count_q  <= 3'd0;
      write_address <= in_data_q[20:12];
    end else if (beat & open_q & collect_q) begin
      beat_count_q <= beat_count_q + 3'd1;
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================
  // Only a routed header is rewritten, and hop is nonzero there, so the
  // decrement never borrows out of bits 5:0.
  assign forward      = header ? (~consume | broadcast) : (beat & open_q & forward_q);
  assign forward_data = (header & ~consume) ? {in_data_q[63:6], 6'(hop - 6'd1)} : in_data_q;

  // ==========================================================================
  // Actions
  // ==========================================================================
  logic [11:0] enable_q;
  logic        write_q;
  logic [63:0] record_q [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 12'hFFF;
    end else if (header & consume & (opcode == OPCODE_TILE_ENABLE)) begin
      enable_q <= in_data_q[43:32];
    end
  end

  // The write pulse has no reset term, because a write decoded in the cycle
  // before a reset edge must still reach the store. Decode is idle during
  // reset, so the pulse is low from the second reset cycle on.
  always_ff @(posedge clk) begin
    write_q <= last_beat & ~reset;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (beat & open_q & collect_q & (beat_count_q == 3'(k))) begin
        record_q[k] <= in_data_q;
      end
    end
  end

  assign tile_enable = enable_q;
  assign write_valid = write_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_data[64*k +: 64] = record_q[k];
    end
  end

endmodule
