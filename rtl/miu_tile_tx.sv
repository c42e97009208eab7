// ============================================================================
// miu_tile_tx.sv  tile result buffer and uplink transmitter
// ============================================================================
module miu_tile_tx
  import miu_schedule_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                rst,

  input  logic                reserve,
  output logic                entry_free,
  output logic                entry_index,
  output logic                entry_reserved,

  input  logic [UNITS*32-1:0] unit_result,
  input  logic [UNITS-1:0]    field_write,
  input  logic [UNITS*3-1:0]  field,
  input  logic [UNITS-1:0]    field_entry,
  input  logic                tag_write,
  input  logic                tag_entry,
  input  logic [23:0]         tag,
  input  logic                complete,
  input  logic                complete_entry,

  input  logic                up_grant,
  output logic                up_valid,
  output logic [127:0]        up_data
);

  // ==========================================================================
  // Result buffer
  // ==========================================================================
  // The hit flag is taken from bit 29 of the CMPLE result, because that
  // result is either 1.0 or +0.0.
  localparam int HIT_BIT = 29;

  function automatic int field_width(int index);
    return (index == FIELD_HIT) ? 1 : 32;
  endfunction

  logic [1:0][255:0] result_word;
  logic [23:0]  tag_q [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [FIELDS-1:0][31:0] value;

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      localparam logic [UNITS-1:0] WRITERS = field_writers(FMA_PIPES, f);
      localparam int FIRST = lowest_unit(WRITERS);
      localparam int WIDTH = field_width(f);
      localparam int SOURCE_LSB = (WIDTH == 1) ? HIT_BIT : 0;
      logic             enable;
      logic [WIDTH-1:0] data;
      logic [WIDTH-1:0] stored;

      always_comb begin
        enable = 1'b0;
        data   = unit_result[FIRST*32 + SOURCE_LSB +: WIDTH];
        for (int u = 0; u < UNITS; u++) begin
          if (WRITERS[u] && field_write[u] && field[u*3 +: 3] == 3'(f) && field_entry[u] == e[0]) begin
            enable = 1'b1;
            data   = unit_result[u*32 + SOURCE_LSB +: WIDTH];
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        if (enable) begin
          stored <= data;
        end
      end

      assign value[f] = 32'(stored);
    end

    always_ff @(posedge gated_clk) begin
      if (tag_write && tag_entry == e[0]) begin
        tag_q[e] <= tag;
      end
    end

    assign result_word[e] = {value[FIELD_DZ], value[FIELD_DY], value[FIELD_DX],
                             value[FIELD_OZ], value[FIELD_OY], value[FIELD_OX],
                             value[FIELD_TNEAR], 7'd0, value[FIELD_HIT][0], tag_q[e]};
  end

  // ==========================================================================
  // Entry state and uplink
  // ==========================================================================
  // Entries are reserved, completed, granted and freed in job order. The
  // entry is freed when its second beat loads the output register.
  logic [1:0]   reserved_q;
  logic [1:0]   complete_q;
  logic [1:0]   complete_next;
  logic         alloc_q;
  logic         send_q;
  logic         second_q;
  logic         second_entry_q;
  logic         up_valid_q;
  logic [127:0] up_data_q;
  logic [255:0] send_word;
  logic [255:0] second_word;

  assign send_word      = result_word[send_q];
  assign second_word    = result_word[second_entry_q];
  assign entry_free     = !reserved_q[alloc_q];
  assign entry_index    = alloc_q;
  assign entry_reserved = |reserved_q;

  always_comb begin
    complete_next = complete_q;
    if (complete) begin
      complete_next[complete_entry] = 1'b1;
    end
    if (up_grant) begin
      complete_next[send_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 2'b00;
      complete_q <= 2'b00;
      alloc_q    <= 1'b0;
      send_q     <= 1'b0;
      second_q   <= 1'b0;
      up_valid_q <= 1'b0;
      up_data_q  <= '0;
    end else begin
      complete_q <= complete_next;
      up_valid_q <= |complete_next;
      if (reserve) begin
        reserved_q[alloc_q] <= 1'b1;
        alloc_q <= ~alloc_q;
      end
      if (up_grant) begin
        up_data_q      <= send_word[127:0];
        second_q       <= 1'b1;
        second_entry_q <= send_q;
        send_q         <= ~send_q;
      end else if (second_q) begin
        up_data_q                  <= second_word[255:128];
        second_q                   <= 1'b0;
        reserved_q[second_entry_q] <= 1'b0;
      end else begin
        up_data_q <= '0;
      end
    end
  end

  assign up_valid = up_valid_q;
  assign up_data  = up_data_q;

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
      assert (!(reserve && reserved_q[alloc_q]));
      assert (!(up_grant && !complete_q[send_q]));
      assert (!(up_grant && second_q));
      assert (!(complete && !reserved_q[complete_entry]));
    end
  end

endmodule
