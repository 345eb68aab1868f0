// Twiddle generator unit testbench

module sfe_twiddle_tb;

  localparam int MAX_WORDS = 16384;
  localparam logic [127:0] UNSET = {4{32'hd1e5_0bad}};
  localparam logic [31:0] KIND_WRITE = 32'd1;
  localparam logic [31:0] KIND_ROUND = 32'd2;
  localparam logic [31:0] KIND_END = 32'd3;
  localparam int PROGRESS_WALKS = 25;

  logic         clk;
  logic         reset;
  logic         stall;
  logic         prime_load;
  logic         prime_read;
  logic [8:0]   base;
  logic [127:0] challenge;
  logic         challenge_load;
  logic         issue;
  logic         increment_write;
  logic [8:0]   increment_address;
  logic [127:0] increment_data;

  logic [1:0]   basis_enable;
  logic [7:0]   basis_address;
  logic         basis_write;
  logic [127:0] basis_write_data;
  logic [127:0] basis_low_data;
  logic [127:0] basis_high_data;
  logic [127:0] twiddle_plus_challenge_next;

  logic [127:0] words [MAX_WORDS];
  string vector_file;
  int position;
  int writes;
  int walks;
  int issue_checks;
  int hold_checks;
  int failed;
  int expected_writes;
  int expected_walks;
  int expected_issues;
  logic [31:0] random_state;

  sfe_twiddle u_twiddle (
    .clk                         (clk),
    .reset                       (reset),
    .test_enable                 (1'b0),
    .stall                       (stall),
    .prime_load                  (prime_load),
    .prime_read                  (prime_read),
    .base                        (base),
    .challenge                   (challenge),
    .challenge_load              (challenge_load),
    .issue                       (issue),
    .increment_write             (increment_write),
    .increment_address           (increment_address),
    .increment_data              (increment_data),
    .basis_enable                (basis_enable),
    .basis_address               (basis_address),
    .basis_write                 (basis_write),
    .basis_write_data            (basis_write_data),
    .basis_low_data              (basis_low_data),
    .basis_high_data             (basis_high_data),
    .twiddle_plus_challenge_next (twiddle_plus_challenge_next)
  );

  // Basis store as the top level wires it
  sfe_sram u_basis_lo (
    .clk          (clk),
    .enable       (basis_enable[0]),
    .test_enable  (1'b0),
    .address      (basis_address),
    .write_enable (basis_write),
    .write_data   (basis_write_data),
    .read_data    (basis_low_data)
  );

  sfe_sram u_basis_hi (
    .clk          (clk),
    .enable       (basis_enable[1]),
    .test_enable  (1'b0),
    .address      (basis_address),
    .write_enable (basis_write),
    .write_data   (basis_write_data),
    .read_data    (basis_high_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Draw the next stall and gap decision
  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  function automatic logic [127:0] junk();
    return {draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff)};
  endfunction

  // Print the verdict and stop
  function automatic void finish_test(bit complete);
    $display("%0d writes, %0d walks, %0d issue comparisons, %0d hold comparisons, %0d failed",
             writes, walks, issue_checks, hold_checks, failed);
    if (complete && failed == 0 && issue_checks > 0 && issue_checks == expected_issues
        && walks == expected_walks && writes == expected_writes) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL");
      $fatal(1, "unit test of sfe_twiddle failed");
    end
  endfunction

  function automatic logic [127:0] next_word();
    logic [127:0] word;
    if (position >= MAX_WORDS || words[position] === UNSET) begin
      $display("ERROR %s ends at word %0d before its end record", vector_file, position);
      finish_test(1'b0);
    end
    word = words[position];
    position++;
    return word;
  endfunction

  // Return every input to idle at the start of a cycle, with junk on the unused data
  task automatic next_cycle();
    @(negedge clk);
    prime_load = 1'b0;
    prime_read = 1'b0;
    challenge_load = 1'b0;
    challenge = junk();
    issue = 1'b0;
    stall = draw(4) == 0;
    increment_write = 1'b0;
    increment_address = 9'(draw(512));
    increment_data = junk();
  endtask

  // Compare the operand of the next issue once the inputs have settled
  task automatic check(logic [127:0] expected, bit on_issue, int walk, int index);
    #1;
    if (on_issue) begin
      issue_checks++;
    end else begin
      hold_checks++;
    end
    if (twiddle_plus_challenge_next !== expected) begin
      failed++;
      if (failed <= 10) begin
        if (on_issue) begin
          $display("FAIL walk %0d base %0d twiddle %0d on its issue", walk, base, index);
        end else begin
          $display("FAIL walk %0d base %0d twiddle %0d held", walk, base, index);
        end
        $display("  got      %h", twiddle_plus_challenge_next);
        $display("  expected %h", expected);
      end
    end
  endtask

  // Write one increment word over the ring port
  task automatic write_word(logic [8:0] address, logic [127:0] data);
    next_cycle();
    increment_write = 1'b1;
    increment_address = address;
    increment_data = data;
    writes++;
    repeat (draw(2) == 0 ? draw(3) : 0) begin
      next_cycle();
    end
  endtask

  // Prime at the base and walk the issues with stalls and gaps
  task automatic walk_round(logic [8:0] walk_base, int issues, bit load);
    logic [127:0] expected [];
    logic [127:0] new_challenge;
    int unsigned load_cycle;

    new_challenge = next_word();
    expected = new[issues + 1];
    foreach (expected[i]) begin
      expected[i] = next_word();
    end

    // Let the last write land, then hold the base for the whole walk
    repeat (2) begin
      next_cycle();
    end
    base = walk_base;

    // Load the challenge before the prime, with prime_load or with prime_read
    load_cycle = draw(3);
    if (load && load_cycle == 0) begin
      next_cycle();
      challenge_load = 1'b1;
      challenge = new_challenge;
    end
    next_cycle();
    prime_load = 1'b1;
    if (load && load_cycle == 1) begin
      challenge_load = 1'b1;
      challenge = new_challenge;
    end
    next_cycle();
    prime_read = 1'b1;
    if (load && load_cycle == 2) begin
      challenge_load = 1'b1;
      challenge = new_challenge;
    end

    repeat (1 + draw(3)) begin
      next_cycle();
      check(expected[0], 1'b0, walks, 0);
    end

    for (int index = 0; index < issues; index++) begin
      // Gap without an issue
      if (draw(4) == 0) begin
        repeat (1 + draw(3)) begin
          next_cycle();
          check(expected[index], 1'b0, walks, index);
        end
      end

      // Issue held through stalls
      if (draw(4) == 0) begin
        repeat (1 + draw(2)) begin
          next_cycle();
          issue = 1'b1;
          stall = 1'b1;
          check(expected[index], 1'b0, walks, index);
        end
      end

      next_cycle();
      issue = 1'b1;
      stall = 1'b0;
      check(expected[index + 1], 1'b1, walks, index + 1);
    end

    next_cycle();
    check(expected[issues], 1'b0, walks, issues);
    walks++;
  endtask

  initial begin
    logic [127:0] header;
    int handle;
    bit done;

    writes = 0;
    walks = 0;
    issue_checks = 0;
    hold_checks = 0;
    failed = 0;
    expected_writes = -1;
    expected_walks = -1;
    expected_issues = -1;
    random_state = 32'h2545_f491;
    reset = 1'b1;
    stall = 1'b0;
    prime_load = 1'b0;
    prime_read = 1'b0;
    base = '0;
    challenge = '0;
    challenge_load = 1'b0;
    issue = 1'b0;
    increment_write = 1'b0;
    increment_address = '0;
    increment_data = '0;

    // Load the vectors, marking unwritten words to catch a short file
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/unit/twiddle_vectors.hex";
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", vector_file);
      finish_test(1'b0);
    end
    $fclose(handle);
    foreach (words[i]) begin
      words[i] = UNSET;
    end
    $readmemh(vector_file, words);
    if (words[0] === UNSET) begin
      $display("ERROR no vectors in %s", vector_file);
      finish_test(1'b0);
    end
    $display("loaded %s", vector_file);

    repeat (3) begin
      @(negedge clk);
    end
    reset = 1'b0;

    // Run the records in file order
    position = 0;
    done = 1'b0;
    while (!done) begin
      header = next_word();
      case (header[127:96])
        KIND_WRITE: begin
          write_word(header[72:64], next_word());
          if (writes % 512 == 0) begin
            $display("wrote %0d increment words", writes);
          end
        end
        KIND_ROUND: begin
          walk_round(header[72:64], int'(header[63:32]), header[0]);
          if (walks % PROGRESS_WALKS == 0) begin
            $display("walk %0d: base %0d, %0d issues so far, %0d failed", walks, header[72:64], issue_checks, failed);
          end
        end
        KIND_END: begin
          expected_writes = int'(header[95:64]);
          expected_walks = int'(header[63:32]);
          expected_issues = int'(header[31:0]);
          done = 1'b1;
        end
        default: begin
          $display("ERROR unknown record %h at word %0d of %s", header, position - 1, vector_file);
          finish_test(1'b0);
        end
      endcase
    end

    if (position < MAX_WORDS && words[position] !== UNSET) begin
      $display("ERROR %s continues after its end record at word %0d", vector_file, position);
      finish_test(1'b0);
    end
    if (writes != expected_writes || walks != expected_walks || issue_checks != expected_issues) begin
      $display("ERROR end record expects %0d writes, %0d walks and %0d issues", expected_writes, expected_walks,
               expected_issues);
    end
    finish_test(1'b1);
  end

endmodule
