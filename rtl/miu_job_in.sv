// ============================================================================
// miu_job_in.sv  Job port two-entry skid buffer
// ============================================================================

module miu_job_in (
  input  logic         clk,
  input  logic         reset,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [383:0] job_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [362:0] out_job
);

  logic         head_full_q;
  logic         spare_full_q;
  logic         ready_q;
  logic [362:0] head_q;
  logic [362:0] spare_q;

  logic push;
  logic pop;
  logic head_full_next;
  logic spare_full_next;

  // Port handshake
  assign job_ready = ready_q & ~reset;
  assign push      = job_valid & job_ready;
  assign pop       = head_full_q & out_ready;

  // Occupancy
  assign head_full_next  = spare_full_q | push | (head_full_q & ~pop);
  assign spare_full_next = spare_full_q ? ~pop : (head_full_q & ~pop & push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_full_q  <= 1'b0;
      spare_full_q <= 1'b0;
      ready_q      <= 1'b1;
    end else begin
      head_full_q  <= head_full_next;
      spare_full_q <= spare_full_next;
      ready_q      <= ~spare_full_next;
    end
  end

  // The head loads whenever it is free or being emptied, whether or not a
  // job is offered, so that its enable comes from registered state and
  // out_ready alone. The late port valid reaches only head_full_q: through
  // the head's clock gate, whose copies are clocked ahead of their
  // registers, it had missed setup by 140 ps. Bits 383:363 are reserved.
  logic head_load;

  assign head_load = ~head_full_q | pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= spare_full_q ? spare_q : job_data[362:0];
    end
    if (head_full_q & ~spare_full_q & ~pop) begin
      spare_q <= job_data[362:0];
    end
  end

  assign out_valid = head_full_q;
  assign out_job   = head_q;

endmodule
