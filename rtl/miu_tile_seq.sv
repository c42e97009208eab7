// ============================================================================
// miu_tile_seq.sv  tile frame counter, job stages and schedule rows
// ============================================================================
module miu_tile_seq
  import miu_schedule_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    ready_any,
  input  logic                    ready_slot,
  input  logic                    entry_free,
  input  logic                    entry_index,
  output logic                    start,
  output logic                    release_valid,
  output logic                    release_slot,
  output logic                    input_slot,

  output fma_issue_t [2:0]        fma_row,
  output rcp_issue_t              rcp_row,
  output logic                    rcp_start,

  output logic [UNITS-1:0]        work_write,
  output logic [UNITS*WORK_BITS-1:0] work_index,
  output logic [UNITS-1:0]        field_write,
  output logic [UNITS*3-1:0]      field,
  output logic [UNITS-1:0]        field_entry,

  output logic                    tag_write,
  output logic                    tag_entry,
  output logic                    complete,
  output logic                    complete_entry
);

  localparam int II            = initiation_interval(FMA_PIPES);
  localparam int STAGES        = stage_count(FMA_PIPES);
  localparam int LAST_STAGE    = STAGES - 1;
  localparam int FRAME_BITS    = index_bits(II);
  localparam int DONE_CYCLE    = (job_length(FMA_PIPES) - 1) % II;
  localparam int RELEASE_CYCLE = slot_release(FMA_PIPES) - 1;

  // ==========================================================================
  // Frame and job stages
  // ==========================================================================
  logic [FRAME_BITS-1:0] frame_q;
  logic [FRAME_BITS-1:0] frame_next;
  logic [STAGES-1:0]     stage_valid_q;
  logic [STAGES-1:0]     stage_entry_q;
  logic                  slot_q;
  logic [STAGES-1:0]     valid_after;
  logic                  frame_end;
  logic                  done;
  logic                  busy_after;
  logic                  advance;

  assign frame_end = frame_q == FRAME_BITS'(II - 1);
  assign done      = stage_valid_q[LAST_STAGE] && frame_q == FRAME_BITS'(DONE_CYCLE);

  always_comb begin
    valid_after = stage_valid_q;
    valid_after[LAST_STAGE] = stage_valid_q[LAST_STAGE] && !done;
  end

  // A busy tile starts a job only at a frame boundary, so that the jobs in
  // flight stay exactly one frame apart and share the table without conflict.
  assign busy_after = |valid_after;
  assign start      = ready_any && entry_free && (frame_end || !busy_after);
  assign advance    = start || frame_end;

  always_comb begin
    if (start || (busy_after && frame_end)) begin
      frame_next = '0;
    end else if (busy_after) begin
      frame_next = frame_q + 1'b1;
    end else begin
      frame_next = frame_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q       <= '0;
      stage_valid_q <= '0;
    end else begin
      frame_q <= frame_next;
      if (advance) begin
        stage_valid_q <= {valid_after[STAGES-2:0], start};
      end else begin
        stage_valid_q <= valid_after;
      end
    end
    if (advance) begin
      stage_entry_q <= {stage_entry_q[STAGES-2:0], entry_index};
    end
    if (start) begin
      slot_q <= ready_slot;
    end
  end

  // ==========================================================================
  // Schedule rows
  // ==========================================================================
  // Rows are looked up one cycle ahead so that the operand selects and the
  // write decode start from flops.
  fma_issue_t [2:0]       fma_row_q;
  rcp_issue_t             rcp_row_q;
  unit_write_t [UNITS-1:0] write_row_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      fma_row_q[p] <= (p < FMA_PIPES) ? fma_issue(FMA_PIPES, int'(frame_next), p) : '0;
    end
    rcp_row_q <= rcp_issue(FMA_PIPES, int'(frame_next));
    for (int u = 0; u < UNITS; u++) begin
      write_row_q[u] <= unit_write(FMA_PIPES, int'(frame_next), u);
    end
  end

  assign fma_row = fma_row_q;
  assign rcp_row = rcp_row_q;

  // ==========================================================================
  // Unit writes and job events
  // ==========================================================================
  logic [3:0] stage_valid_wide;
  logic [3:0] stage_entry_wide;

  assign stage_valid_wide = 4'(stage_valid_q);
  assign stage_entry_wide = 4'(stage_entry_q);

  assign rcp_start = rcp_row_q.valid && stage_valid_wide[rcp_row_q.stage];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      work_write[u]  = write_row_q[u].work_valid && stage_valid_wide[write_row_q[u].stage];
      field_write[u] = write_row_q[u].field_valid && stage_valid_wide[write_row_q[u].stage];
      field_entry[u] = stage_entry_wide[write_row_q[u].stage];
      work_index[u*WORK_BITS +: WORK_BITS] = write_row_q[u].work_index;
      field[u*3 +: 3] = write_row_q[u].field;
    end
  end

  assign release_valid  = stage_valid_q[0] && frame_q == FRAME_BITS'(RELEASE_CYCLE);
  assign release_slot   = slot_q;
  assign input_slot     = slot_q;
  assign tag_write      = stage_valid_q[0] && frame_q == '0;
  assign tag_entry      = stage_entry_q[0];
  assign complete       = done;
  assign complete_entry = stage_entry_q[LAST_STAGE];

  // ==========================================================================
  // Issue checks
  // ==========================================================================
  // Each job in flight asks for the units its own job cycle needs. Two jobs
  // one frame apart must never ask for more than the tile has (DR-06).
  int fma_asked;
  int rcp_asked;

  always_comb begin
    fma_asked = 0;
    rcp_asked = 0;
    for (int k = 0; k < STAGES; k++) begin
      if (stage_valid_q[k]) begin
        fma_asked += fma_demand(FMA_PIPES, k * II + int'(frame_q));
        rcp_asked += rcp_demand(FMA_PIPES, k * II + int'(frame_q));
      end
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
    if (reset_mark_q == RESET_MARK && !rst) begin
      assert (fma_asked <= FMA_PIPES);
      assert (rcp_asked <= 1);
      assert (!(frame_end && valid_after[LAST_STAGE]));
      assert (!(start && stage_valid_q[0] && !frame_end));
    end
  end

endmodule
