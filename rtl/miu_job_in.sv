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

  // Data registers load without looking at job_valid, so the late port
  // valid only steers the occupancy flops. Bits 383:363 are reserved.
  always_ff @(posedge clk) begin
    if (~head_full_q | pop) begin
      head_q <= spare_full_q ? spare_q : job_data[362:0];
    end
    if (head_full_q & ~spare_full_q & ~pop) begin
      spare_q <= job_data[362:0];
    end
  end

  assign out_valid = head_full_q;
  assign out_job   = head_q;

endmodule
