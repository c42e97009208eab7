// ============================================================================
// miu_tile_rx.sv  tile downlink receiver and slot state
// ============================================================================
module miu_tile_rx (
  input  logic         clk,
  input  logic         rst,

  input  logic         dn_valid,
  input  logic [127:0] dn_data,
  output logic         dn_credit,

  output logic         fill_valid,
  output logic         fill_slot,
  output logic [3:0]   fill_beat,
  output logic [127:0] fill_data,

  output logic         ready_any,
  output logic         ready_slot,
  input  logic         start,
  input  logic         release_valid,
  input  logic         release_slot,

  input  logic         entry_reserved,
  output logic         gate_enable
);

  localparam logic [3:0] LAST_BEAT = 4'd10;

  // ==========================================================================
  // Downlink register
  // ==========================================================================
  logic         downlink_valid_q;
  logic [127:0] downlink_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      downlink_valid_q <= 1'b0;
    end else begin
      downlink_valid_q <= dn_valid;
    end
    if (dn_valid) begin
      downlink_data_q <= dn_data;
    end
  end

  // ==========================================================================
  // Slot fill
  // ==========================================================================
  logic [3:0] beat_q;
  logic       fill_slot_q;
  logic [1:0] slot_busy_q;
  logic [1:0] slot_ready_q;
  logic       older_q;
  logic       first_beat;
  logic       last_beat;
  logic       free_slot;

  assign first_beat = downlink_valid_q && (beat_q == 4'd0);
  assign last_beat  = downlink_valid_q && (beat_q == LAST_BEAT);
  assign free_slot  = slot_busy_q[0];
  assign fill_slot  = first_beat ? free_slot : fill_slot_q;

  assign fill_valid = downlink_valid_q;
  assign fill_beat  = beat_q;
  assign fill_data  = downlink_data_q;

  // oldest full slot starts first
  assign ready_any  = |slot_ready_q;
  assign ready_slot = (&slot_ready_q) ? older_q : slot_ready_q[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q       <= 4'd0;
      fill_slot_q  <= 1'b0;
      slot_busy_q  <= 2'b00;
      slot_ready_q <= 2'b00;
      older_q      <= 1'b0;
    end else begin
      if (downlink_valid_q) begin
        beat_q      <= last_beat ? 4'd0 : beat_q + 4'd1;
        fill_slot_q <= fill_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (first_beat && fill_slot == s[0]) begin
          slot_busy_q[s] <= 1'b1;
        end else if (release_valid && release_slot == s[0]) begin
          slot_busy_q[s] <= 1'b0;
        end
        if (last_beat && fill_slot == s[0]) begin
          slot_ready_q[s] <= 1'b1;
        end else if (start && ready_slot == s[0]) begin
          slot_ready_q[s] <= 1'b0;
        end
      end
      if (last_beat) begin
        older_q <= (slot_ready_q[~fill_slot] && !(start && ready_slot != fill_slot)) ? ~fill_slot : fill_slot;
      end
    end
  end

  // ==========================================================================
  // Credit and root gate enable
  // ==========================================================================
  // Both flops run on the ungated clock, so a credit pulse always ends and
  // the gate reopens for the next downlink beat.
  logic dn_credit_q;
  logic gate_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dn_credit_q   <= 1'b0;
      gate_enable_q <= 1'b1;
    end else begin
      dn_credit_q   <= release_valid;
      gate_enable_q <= dn_valid || downlink_valid_q || (|slot_busy_q) || entry_reserved;
    end
  end

  assign dn_credit   = dn_credit_q;
  assign gate_enable = gate_enable_q;

  // ==========================================================================
  // Credit and slot consistency
  // ==========================================================================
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
    if (reset_mark_q == RESET_MARK && !rst) begin
      assert (!(first_beat && (&slot_busy_q)));
      assert (!(start && !ready_any));
      assert (!(release_valid && (!slot_busy_q[release_slot] || slot_ready_q[release_slot])));
      assert (!(downlink_valid_q && !first_beat && !slot_busy_q[fill_slot_q]));
    end
  end

endmodule
