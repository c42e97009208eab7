// ============================================================================
// tb_miu_fma.sv  Vector testbench of the FMA pipe
// ============================================================================
module tb_miu_fma;

  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [2:0]  op;
  logic        neg_p;
  logic        neg_c;
  logic [31:0] result;

  miu_fma dut (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .op     (op),
    .neg_p  (neg_p),
    .neg_c  (neg_c),
    .result (result)
  );

  always #5 clk = ~clk;

  // vector file
  logic [2:0]  vector_op [$];
  logic        vector_neg_p [$];
  logic        vector_neg_c [$];
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic [31:0] vector_result [$];

  task automatic load(input string path);
    int file;
    int fields;
    int line_number;
    string line;
    logic [31:0] values [7];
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
      fields = $sscanf(line, "%h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6]);
      if (fields != 7) begin
        $fatal(1, "%s:%0d: cannot parse '%s'", path, line_number, line);
      end
      vector_op.push_back(values[0][2:0]);
      vector_neg_p.push_back(values[1][0]);
      vector_neg_c.push_back(values[2][0]);
      vector_a.push_back(values[3]);
      vector_b.push_back(values[4]);
      vector_c.push_back(values[5]);
      vector_result.push_back(values[6]);
    end
    $fclose(file);
    if (vector_a.size() == 0) begin
      $fatal(1, "%s holds no vectors", path);
    end
  endtask

  // drive one vector per cycle, check each result in cycle s + LATENCY
  int errors = 0;
  int checked = 0;

  initial begin
    string path;
    int count;
    int limit;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    load(path);
    count = vector_a.size();
    if ($value$plusargs("limit=%d", limit) && limit < count) begin
      count = limit;
    end
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      if (cycle < count) begin
        op = vector_op[cycle];
        neg_p = vector_neg_p[cycle];
        neg_c = vector_neg_c[cycle];
        a = vector_a[cycle];
        b = vector_b[cycle];
        c = vector_c[cycle];
      end else begin
        op = 3'd0;
        neg_p = 1'b0;
        neg_c = 1'b0;
        a = 32'd0;
        b = 32'd0;
        c = 32'd0;
      end
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;
        index = cycle - LATENCY;
        checked++;
        if (result !== vector_result[index]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH vector %0d op %0d neg_p %0d neg_c %0d a %08x b %08x c %08x: got %08x expected %08x",
                     index, vector_op[index], vector_neg_p[index], vector_neg_c[index],
                     vector_a[index], vector_b[index], vector_c[index], result, vector_result[index]);
          end
        end
      end
      @(posedge clk);
      #1;
    end
    $display("miu_fma: %0d vectors checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked != count) begin
      $fatal(1, "miu_fma FAIL");
    end
    $display("miu_fma PASS");
    $finish;
  end

endmodule
