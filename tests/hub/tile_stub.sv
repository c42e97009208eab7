// ============================================================================
// tile_stub.sv  Behavioural miu_tile for hub smoke benches
// ============================================================================

// Keeps the tile's link protocol (two slots, credits, level up_valid, two
// result beats after up_grant) but returns a fold of the downlink beats
// instead of the real result.
module miu_tile #(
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

  typedef struct {
    longint       release_cycle;
    longint       done_cycle;
    logic [255:0] result;
  } job_t;

  longint       now;
  int           beat_count;
  int           slots_used;
  logic [127:0] beats [11];
  logic [127:0] record_fold;
  job_t         running [$];
  logic [255:0] complete [$];
  logic [255:0] sending;
  int           send_phase;
  longint       last_done;

  assign scan_out = scan_in & {16{scan_en}};

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  always @(posedge clk) begin
    now <= now + 1;
    if (!rst_n) begin
      beat_count <= 0;
      slots_used <= 0;
      running.delete();
      complete.delete();
      send_phase <= 0;
      last_done  <= 0;
      dn_credit  <= 1'b0;
      up_valid   <= 1'b0;
      up_data    <= '0;
    end else begin
      // downlink
      if (dn_valid) begin
        if (beat_count == 0) begin
          if (slots_used == 2) begin
            $error("tile %m: job beat with both slots full");
            $stop;
          end
          slots_used <= slots_used + 1;
        end
        beats[beat_count] = dn_data;
        if (beat_count == 10) begin
          job_t job;
          record_fold = '0;
          for (int k = 0; k < 8; k++) begin
            record_fold = record_fold ^ beats[k];
          end
          job.result = {record_fold, beats[9][127:96], beats[8][63:0], 8'd0, beats[10][23:0]};
          if (hub_tb.slow_tiles) begin
            job.release_cycle = now + longint'(pick(60, 160));
          end else begin
            job.release_cycle = now + longint'(pick(4, 30));
          end
          job.done_cycle = job.release_cycle + longint'(pick(1, 40));
          if (job.done_cycle <= last_done) begin
            job.done_cycle = last_done + 1;
          end
          last_done <= job.done_cycle;
          running.push_back(job);
          beat_count <= 0;
        end else begin
          beat_count <= beat_count + 1;
        end
      end

      // slot release, at most one credit per cycle
      dn_credit <= 1'b0;
      for (int k = 0; k < running.size(); k++) begin
        if (running[k].release_cycle <= now && running[k].release_cycle >= 0) begin
          running[k].release_cycle = -1;
          dn_credit  <= 1'b1;
          slots_used <= slots_used - 1 + ((dn_valid && beat_count == 0) ? 1 : 0);
          break;
        end
      end

      // completion
      if (running.size() > 0 && running[0].release_cycle < 0 && running[0].done_cycle <= now) begin
        complete.push_back(running[0].result);
        void'(running.pop_front());
      end

      // uplink
      if (up_grant) begin
        if (complete.size() == 0 || send_phase != 0) begin
          $error("tile %m: up_grant without a complete result");
          $stop;
        end
        sending = complete.pop_front();
        up_data    <= sending[127:0];
        send_phase <= 1;
      end else if (send_phase == 1) begin
        up_data    <= sending[255:128];
        send_phase <= 0;
      end else begin
        up_data <= '0;
      end
      up_valid <= (complete.size() != 0);
    end
  end

endmodule
