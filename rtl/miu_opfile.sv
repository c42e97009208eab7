// ============================================================================
// miu_opfile.sv  input slots, working registers and operand muxes
// ============================================================================
module miu_opfile
  import miu_schedule_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic                       clk,

  input  logic                       fill_valid,
  input  logic                       fill_slot,
  input  logic [3:0]                 fill_beat,
  input  logic [127:0]               fill_data,
  input  logic                       input_slot,

  input  fma_issue_t [2:0]           fma_row,
  input  rcp_issue_t                 rcp_row,

  input  logic [UNITS*32-1:0]        unit_result,
  input  logic [UNITS-1:0]           work_write,
  input  logic [UNITS*WORK_BITS-1:0] work_index,

  output logic [2:0][31:0]           operand_a,
  output logic [2:0][31:0]           operand_b,
  output logic [2:0][31:0]           operand_c,
  output logic [31:0]                operand_x,
  output logic [23:0]                tag
);

  localparam int INPUT_WORDS = 41;
  localparam int WORK_REGS   = work_registers(FMA_PIPES);

  // ==========================================================================
  // Input slots
  // ==========================================================================
  logic [31:0] slot_word [2][INPUT_WORDS];
  logic [31:0] input_word [INPUT_WORDS];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar w = 0; w < INPUT_WORDS; w++) begin : g_word
      localparam int WIDTH = (w == INPUT_WORDS - 1) ? 24 : 32;
      logic [WIDTH-1:0] stored;

      always_ff @(posedge clk) begin
        if (fill_valid && fill_slot == s[0] && fill_beat == 4'(w / 4)) begin
          stored <= fill_data[32*(w%4) +: WIDTH];
        end
      end

      assign slot_word[s][w] = 32'(stored);
    end
  end

  for (genvar w = 0; w < INPUT_WORDS; w++) begin : g_input
    assign input_word[w] = input_slot ? slot_word[1][w] : slot_word[0][w];
  end

  assign tag = input_word[INPUT_WORDS-1][23:0];

  // ==========================================================================
  // Working registers
  // ==========================================================================
  logic [31:0] work [WORK_REGS];

  for (genvar r = 0; r < WORK_REGS; r++) begin : g_work
    localparam logic [UNITS-1:0] WRITERS = register_writers(FMA_PIPES, r);
    localparam int FIRST = lowest_unit(WRITERS);
    logic        enable;
    logic [31:0] data;

    always_comb begin
      enable = 1'b0;
      data   = unit_result[FIRST*32 +: 32];
      for (int u = 0; u < UNITS; u++) begin
        if (WRITERS[u] && work_write[u] && work_index[u*WORK_BITS +: WORK_BITS] == WORK_BITS'(r)) begin
          enable = 1'b1;
          data   = unit_result[u*32 +: 32];
        end
      end
    end

    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (enable) begin
        value <= data;
      end
    end

    assign work[r] = value;
  end

  // ==========================================================================
  // Operand muxes
  // ==========================================================================
  // Each port muxes only the sources that the schedule reads through it.
  logic [PORTS-1:0][31:0]            port_value;
  logic [PORTS-1:0][SELECT_BITS-1:0] port_select;

  for (genvar p = 0; p < 3; p++) begin : g_select
    assign port_select[3*p]     = fma_row[p].select_a;
    assign port_select[3*p + 1] = fma_row[p].select_b;
    assign port_select[3*p + 2] = fma_row[p].select_c;
  end
  assign port_select[RCP_PORT] = rcp_row.select_x;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int COUNT = port_sources(FMA_PIPES, port);
    if (COUNT == 0) begin : g_idle
      assign port_value[port] = '0;
    end else begin : g_mux
      localparam int BITS = index_bits(COUNT);
      logic [31:0] choice [2**BITS];
      for (genvar i = 0; i < 2**BITS; i++) begin : g_choice
        if (i < COUNT) begin : g_source
          localparam logic [$bits(source_t)-1:0] SOURCE = port_source(FMA_PIPES, port, i);
          localparam logic [1:0]  KIND  = SOURCE[33:32];
          localparam logic [31:0] VALUE = SOURCE[31:0];
          if (KIND == SOURCE_INPUT) begin : g_in
            assign choice[i] = input_word[VALUE];
          end else if (KIND == SOURCE_WORK) begin : g_reg
            assign choice[i] = work[VALUE];
          end else begin : g_constant
            assign choice[i] = VALUE;
          end
        end else begin : g_spare
          assign choice[i] = choice[0];
        end
      end
      assign port_value[port] = choice[port_select[port][BITS-1:0]];
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_operand
    assign operand_a[p] = port_value[3*p];
    assign operand_b[p] = port_value[3*p + 1];
    assign operand_c[p] = port_value[3*p + 2];
  end
  assign operand_x = port_value[RCP_PORT];

endmodule
