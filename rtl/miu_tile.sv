// ============================================================================
// miu_tile.sv  instance-transform tile
// ============================================================================
module miu_tile
  import miu_schedule_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dn_valid,
  input  logic [127:0] dn_data,
  output logic         dn_credit,
  output logic         up_valid,
  output logic [127:0] up_data,
  input  logic         up_grant,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;

  assign rst = !rst_n;

  // chains are stitched at scan insertion
  assign scan_out = '0;

  // ==========================================================================
  // Ungated clock domain
  // ==========================================================================
  logic         gate_enable;
  logic         gated_clk;
  logic         fill_valid;
  logic         fill_slot;
  logic [3:0]   fill_beat;
  logic [127:0] fill_data;
  logic         ready_any;
  logic         ready_slot;
  logic         start;
  logic         release_valid;
  logic         release_slot;
  logic         entry_free;
  logic         entry_index;
  logic         entry_reserved;

  miu_tile_rx u_rx (
    .clk            (clk),
    .rst            (rst),
    .dn_valid       (dn_valid),
    .dn_data        (dn_data),
    .dn_credit      (dn_credit),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .ready_any      (ready_any),
    .ready_slot     (ready_slot),
    .start          (start),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .entry_reserved (entry_reserved),
    .gate_enable    (gate_enable)
  );

  miu_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  fma_issue_t [2:0]           fma_row;
  rcp_issue_t                 rcp_row;
  logic                       rcp_start;
  logic                       input_slot;
  logic [UNITS-1:0]           work_write;
  logic [UNITS*WORK_BITS-1:0] work_index;
  logic [UNITS-1:0]           field_write;
  logic [UNITS*3-1:0]         field;
  logic [UNITS-1:0]           field_entry;
  logic                       tag_write;
  logic                       tag_entry;
  logic                       complete;
  logic                       complete_entry;

  miu_tile_seq #(
    .FMA_PIPES (FMA_PIPES)
  ) u_seq (
    .clk            (gated_clk),
    .rst            (rst),
    .ready_any      (ready_any),
    .ready_slot     (ready_slot),
    .entry_free     (entry_free),
    .entry_index    (entry_index),
    .start          (start),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .input_slot     (input_slot),
    .fma_row        (fma_row),
    .rcp_row        (rcp_row),
    .rcp_start      (rcp_start),
    .work_write     (work_write),
    .work_index     (work_index),
    .field_write    (field_write),
    .field          (field),
    .field_entry    (field_entry),
    .tag_write      (tag_write),
    .tag_entry      (tag_entry),
    .complete       (complete),
    .complete_entry (complete_entry)
  );

  // ==========================================================================
  // Operand file and units
  // ==========================================================================
  logic [2:0][31:0]    operand_a;
  logic [2:0][31:0]    operand_b;
  logic [2:0][31:0]    operand_c;
  logic [31:0]         operand_x;
  logic [23:0]         tag;
  logic [UNITS*32-1:0] unit_result;

  miu_opfile #(
    .FMA_PIPES (FMA_PIPES)
  ) u_opfile (
    .clk         (gated_clk),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .input_slot  (input_slot),
    .fma_row     (fma_row),
    .rcp_row     (rcp_row),
    .unit_result (unit_result),
    .work_write  (work_write),
    .work_index  (work_index),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .operand_c   (operand_c),
    .operand_x   (operand_x),
    .tag         (tag)
  );

  for (genvar p = 0; p < 3; p++) begin : g_pipe
    if (p < FMA_PIPES) begin : g_fma
      miu_fma u_fma (
        .clk    (gated_clk),
        .a      (operand_a[p]),
        .b      (operand_b[p]),
        .c      (operand_c[p]),
        .op     (fma_row[p].opcode),
        .neg_p  (fma_row[p].neg_p),
        .neg_c  (fma_row[p].neg_c),
        .result (unit_result[p*32 +: 32])
      );
    end else begin : g_absent
      assign unit_result[p*32 +: 32] = '0;
    end
  end

  miu_rcp u_rcp (
    .clk      (gated_clk),
    .rst      (rst),
    .start    (rcp_start),
    .op_rsqrt (rcp_row.rsqrt),
    .x        (operand_x),
    .result   (unit_result[RCP_UNIT*32 +: 32])
  );

  // ==========================================================================
  // Result buffer and uplink
  // ==========================================================================
  miu_tile_tx #(
    .FMA_PIPES (FMA_PIPES)
  ) u_tx (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (rst),
    .reserve        (start),
    .entry_free     (entry_free),
    .entry_index    (entry_index),
    .entry_reserved (entry_reserved),
    .unit_result    (unit_result),
    .field_write    (field_write),
    .field          (field),
    .field_entry    (field_entry),
    .tag_write      (tag_write),
    .tag_entry      (tag_entry),
    .tag            (tag),
    .complete       (complete),
    .complete_entry (complete_entry),
    .up_grant       (up_grant),
    .up_valid       (up_valid),
    .up_data        (up_data)
  );

endmodule
