// Tower multiplier unit testbench

module sfe_tower_mul_tb;

  localparam int MAX_VECTORS = 4096;
  localparam int LATENCY = 2;
  localparam logic [127:0] UNSET = {4{32'hd1e5_0bad}};

  logic clk;
  logic [127:0] a;
  logic [127:0] b;
  logic [127:0] p;

  logic [127:0] words [3*MAX_VECTORS+2];
  string vector_file;
  int vector_count;
  int passed;
  int failed;

  sfe_tower_mul dut (
    .clk(clk),
    .a(a),
    .b(b),
    .p(p)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Compare one product with the model
  task automatic check(int index);
    logic [127:0] expected;
    expected = words[3*index+3];
    if (p === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL vector %0d: a %h b %h", index, words[3*index+1], words[3*index+2]);
        $display("  got      %h", p);
        $display("  expected %h", expected);
      end
    end
  endtask

  // Print the verdict and stop
  task automatic finish_test();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0 && passed == vector_count) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL");
      $fatal(1, "unit test of sfe_tower_mul failed");
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    a = '0;
    b = '0;

    // Load the vectors, marking unwritten words to catch a short file
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/tower_mul.hex";
    end
    foreach (words[i]) begin
      words[i] = UNSET;
    end
    $readmemh(vector_file, words);
    vector_count = int'(words[0]);
    if (words[0] == UNSET || vector_count < 1 || vector_count > MAX_VECTORS) begin
      $display("ERROR no usable vector count in %s", vector_file);
      finish_test();
    end
    for (int i = 1; i <= 3 * vector_count; i++) begin
      if (words[i] == UNSET) begin
        $display("ERROR %s ends at word %0d, %0d words expected", vector_file, i, 3 * vector_count + 1);
        finish_test();
      end
    end
    if (words[3*vector_count+1] != UNSET) begin
      $display("ERROR %s holds more than %0d vectors", vector_file, vector_count);
      finish_test();
    end
    $display("loaded %0d vectors from %s", vector_count, vector_file);

    // Issue a pair every cycle and check each product two cycles later
    for (int cycle = 0; cycle < vector_count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      if (cycle < vector_count) begin
        a = words[3*cycle+1];
        b = words[3*cycle+2];
      end
      if (cycle > 0 && cycle % 100 == 0) begin
        $display("cycle %0d: %0d passed, %0d failed", cycle, passed, failed);
      end
    end

    finish_test();
  end

endmodule
