// ============================================================================
// tb_miu_rcp.sv  Vector testbench of the reciprocal unit
// ============================================================================
module tb_miu_rcp;

  localparam int LATENCY = 10;

  logic        clk = 1'b0;
  logic        rst;
  logic        start;
  logic        op_rsqrt;
  logic [31:0] x;
  logic [31:0] result;

  miu_rcp dut (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .op_rsqrt (op_rsqrt),
    .x        (x),
    .result   (result)
  );

  always #5 clk = ~clk;

  // vector file
  logic        vector_rsqrt [$];
  logic [31:0] vector_x [$];
  logic [31:0] vector_result [$];

  task automatic load(input string path);
    int file;
    int fields;
    int line_number;
    string line;
    logic [31:0] values [3];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", values[0], values[1], values[2]);
      if (fields != 3) begin
        $fatal(1, "%s:%0d: cannot parse '%s'", path, line_number, line);
      end
      vector_rsqrt.push_back(values[0][0]);
      vector_x.push_back(values[1]);
      vector_result.push_back(values[2]);
    end
    $fclose(file);
    if (vector_x.size() == 0) begin
      $fatal(1, "%s holds no vectors", path);
    end
  endtask

  // Operation n is presented spacing + (n mod 4) cycles after the previous
  // one, with garbage on x and op_rsqrt between operations, and its result
  // is checked in the cycle LATENCY cycles after it was presented.
  int errors = 0;
  int checked = 0;

  initial begin
    string path;
    int count;
    int limit;
    int next_vector;
    int next_start;
    int start_cycle [$];
    int start_vector [$];
    int spacing;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 6;
    end
    load(path);
    count = vector_x.size();
    if ($value$plusargs("limit=%d", limit) && limit < count) begin
      count = limit;
    end
    rst = 1'b1;
    start = 1'b0;
    op_rsqrt = 1'b0;
    x = 32'd0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    next_vector = 0;
    next_start = 2;
    for (int cycle = 0; checked < count; cycle++) begin
      if (next_vector < count && cycle == next_start) begin
        start = 1'b1;
        op_rsqrt = vector_rsqrt[next_vector];
        x = vector_x[next_vector];
        start_cycle.push_back(cycle);
        start_vector.push_back(next_vector);
        next_start = cycle + spacing + next_vector % 4;
        next_vector++;
      end else begin
        start = 1'b0;
        op_rsqrt = cycle[0];
        x = {cycle[15:0], ~cycle[15:0]};
      end
      @(negedge clk);
      if (start_cycle.size() != 0 && cycle == start_cycle[0] + LATENCY) begin
        int index;
        index = start_vector.pop_front();
        void'(start_cycle.pop_front());
        checked++;
        if (result !== vector_result[index]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH vector %0d %s(%08x): got %08x expected %08x", index,
                     vector_rsqrt[index] ? "rsqrt" : "rcp", vector_x[index], result, vector_result[index]);
          end
        end
      end
      @(posedge clk);
      #1;
    end
    $display("miu_rcp: %0d vectors checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked != count) begin
      $fatal(1, "miu_rcp FAIL");
    end
    $display("miu_rcp PASS");
    $finish;
  end

endmodule
