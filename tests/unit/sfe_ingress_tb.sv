// Ingress buffer unit testbench

module sfe_ingress_tb;
  import sfe_pkg::*;

  localparam int TARGET_BEATS = 100000;
  localparam int MIN_ENTRY_READS = 20;
  localparam longint IDLE_LIMIT = 1000;
  localparam int PROGRESS_JOBS = 20;

  logic                     clk;
  logic                     reset;
  logic                     west_valid;
  logic [511:0]             west_data;
  logic                     west_credit;
  logic                     west_link_up;
  logic                     link_up_next;
  logic                     round_start;
  logic                     next_streamed;
  logic [30:0]              next_beats;
  logic                     round_streamed;
  logic                     round_paced;
  logic                     credit_due;
  logic                     issue;
  logic [SELECT_COPIES-1:0] issue_odd_select;
  logic                     buffer_expected_next;
  logic [511:0]             next_beat;
  logic [127:0]             code_even_data;
  logic [127:0]             code_odd_data;
  logic [127:0]             table_data;
  logic [127:0]             weight_data;
  logic                     writeback_stall;
  logic                     leaf_stall;
  logic                     stall_next;
  logic [STALL_COPIES-1:0]  stall;

  // Round control as the bench models it
  logic        run_q;
  logic        paced_q;
  logic        issue_q;
  logic [30:0] remaining_q;
  logic [2:0]  slot_q;
  logic        issue_load;
  logic        issue_d;
  logic        advance;

  // Fabric and east side
  int          send_percent;
  int          east_percent;
  int          east_left;
  logic        east_now;
  logic        east_last;
  longint      credit_cycles [$];
  logic [511:0] sent_data [$];
  longint      sent_cycles [$];

  // Operand register of the next issue
  logic [511:0] operand;
  longint      operand_cycle;

  // Scoreboard
  longint      cycle;
  longint      last_take_cycle;
  int          credits_total;
  int          arrived_total;
  int          popped_total;
  int          round_credits;
  int          round_beats;
  int          compared;
  int          port_reads;
  int          entry_reads [4];
  int          depth_seen [5];
  int          east_cycles;
  int          beat_stall_cycles;
  int          jobs;
  int          rounds;
  int          paced_rounds;
  int          failed;
  logic        expected_stall_q;
  logic [31:0] random_state;

  sfe_ingress u_ingress (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (1'b0),
    .west_valid           (west_valid),
    .west_data            (west_data),
    .west_credit          (west_credit),
    .west_link_up         (west_link_up),
    .link_up_next         (link_up_next),
    .round_start          (round_start),
    .next_streamed        (next_streamed),
    .next_beats           (next_beats),
    .round_streamed       (round_streamed),
    .round_paced          (round_paced),
    .credit_due           (credit_due),
    .issue                (issue),
    .issue_odd_select     (issue_odd_select),
    .buffer_expected_next (buffer_expected_next),
    .next_beat            (next_beat),
    .capture_even         (1'b0),
    .capture_odd          (1'b0),
    .code_even_data       (code_even_data),
    .code_odd_data        (code_odd_data),
    .table_data           (table_data),
    .weight_data          (weight_data),
    .writeback_stall      (writeback_stall),
    .leaf_stall           (leaf_stall),
    .stall_next           (stall_next),
    .stall                (stall)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32*word +: 32] = draw(32'hffff_ffff);
    end
    return beat;
  endfunction

  function automatic logic [127:0] random_word();
    return {draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff)};
  endfunction

  // Print the verdict and stop
  function automatic void finish_test(bit complete);
    bit entries_read;
    entries_read = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      if (complete && entry_reads[entry] < MIN_ENTRY_READS) begin
        entries_read = 1'b0;
        $display("FAIL entry %0d read %0d times, fewer than %0d", entry, entry_reads[entry], MIN_ENTRY_READS);
      end
    end
    $display("%0d jobs, %0d rounds (%0d paced), %0d cycles", jobs, rounds, paced_rounds, cycle);
    $display("%0d beats sent, %0d compared, %0d failed", arrived_total, compared, failed);
    $display("reads from the port %0d, from entries 0 to 3: %0d %0d %0d %0d", port_reads,
             entry_reads[0], entry_reads[1], entry_reads[2], entry_reads[3]);
    $display("cycles with 0 to 4 beats buffered: %0d %0d %0d %0d %0d", depth_seen[0], depth_seen[1],
             depth_seen[2], depth_seen[3], depth_seen[4]);
    $display("frozen cycles: %0d for the east side, %0d for a missing beat", east_cycles, beat_stall_cycles);
    if (complete && failed == 0 && compared > 0 && compared == arrived_total && entries_read) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL");
      $fatal(1, "unit test of sfe_ingress failed");
    end
  endfunction

  function automatic void fail(string message);
    failed++;
    if (failed <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    if (failed >= 100) begin
      finish_test(1'b0);
    end
  endfunction

  // Drive one cycle's inputs at the falling edge, then check the outputs and step the models
  task automatic step(bit start, int beats, bit paced);
    bit          last_issued;
    logic [2:0]  slot_after;
    bit          valid;
    bit          pop;
    bit          stored_left;
    logic        expected_stall_next;
    int          count;
    logic [511:0] beat;

    @(negedge clk);

    // Model the issue sequence of a streamed round
    advance = !stall[STALL_INGRESS];
    last_issued = issue_q ? (remaining_q == 31'd1) : (remaining_q == 31'd0);
    slot_after = (slot_q == 3'd5) ? 3'd0 : slot_q + 3'd1;
    issue_d = run_q && !last_issued && (!paced_q || slot_after < 3'd4);
    issue_load = advance ? issue_d : issue_q;

    round_start = start;
    next_streamed = start ? 1'b1 : 1'(draw(2));
    next_beats = start ? 31'(beats) : 31'(draw(32'hffff_ffff));
    round_streamed = 1'b1;
    round_paced = paced_q;
    issue = issue_q;
    buffer_expected_next = advance ? issue_d : issue_q;
    credit_due = advance && run_q && paced_q && (slot_after >= 3'd2);

    // Freeze the east side in bursts
    if (east_left > 0) begin
      east_now = 1'b1;
      east_left--;
    end else if (int'(draw(100)) < east_percent) begin
      east_now = 1'b1;
      east_left = int'(draw(5));
    end else begin
      east_now = 1'b0;
    end
    case (draw(3))
      0: {writeback_stall, leaf_stall} = {east_now, 1'b0};
      1: {writeback_stall, leaf_stall} = {1'b0, east_now};
      default: {writeback_stall, leaf_stall} = {east_now, east_now};
    endcase

    // Send a beat on a credit that is at least two cycles old
    valid = 1'b0;
    beat = random_beat();
    if (credit_cycles.size() > 0 && credit_cycles[0] <= cycle - 2 && int'(draw(100)) < send_percent) begin
      valid = 1'b1;
      void'(credit_cycles.pop_front());
      sent_data.push_back(beat);
      sent_cycles.push_back(cycle);
    end
    west_valid = valid;
    west_data = beat;

    // Fill the unused on-chip inputs with junk
    issue_odd_select = SELECT_COPIES'(draw(32'hffff_ffff));
    code_even_data = random_word();
    code_odd_data = random_word();
    table_data = random_word();
    weight_data = random_word();

    #1;

    // Check the credit rules
    if (west_credit) begin
      credits_total++;
      round_credits++;
      if (!west_link_up) begin
        fail("credit while the link is down");
      end
      if (east_last) begin
        fail("credit in a cycle frozen for the east side");
      end
      if (round_credits > round_beats) begin
        fail($sformatf("credit %0d of a round of %0d beats", round_credits, round_beats));
      end
      if (credits_total - popped_total > 4) begin
        fail($sformatf("%0d credits outstanding or buffered", credits_total - popped_total));
      end
      credit_cycles.push_back(cycle);
    end

    // Check the stall register and the stall of the next cycle
    for (int copy = 0; copy < STALL_COPIES; copy++) begin
      if (stall[copy] !== expected_stall_q) begin
        fail($sformatf("stall copy %0d is %b, expected %b", copy, stall[copy], expected_stall_q));
      end
    end
    count = arrived_total - popped_total;
    pop = issue_q && advance;
    stored_left = count > int'(pop);
    expected_stall_next = (buffer_expected_next && !stored_left && !valid) || east_now;
    if (stall_next !== expected_stall_next) begin
      fail($sformatf("stall_next is %b, expected %b", stall_next, expected_stall_next));
    end
    if (count >= 0 && count <= 4) begin
      depth_seen[count]++;
    end else begin
      fail($sformatf("%0d beats buffered", count));
    end
    if (expected_stall_q) begin
      if (east_last) begin
        east_cycles++;
      end else begin
        beat_stall_cycles++;
      end
    end

    // Compare the beat that the pipeline takes
    if (pop) begin
      if (sent_data.size() == 0) begin
        fail("beat taken before it was sent");
      end else begin
        if (operand !== sent_data[0]) begin
          fail($sformatf("beat %0d differs", popped_total));
          if (failed <= 10) begin
            $display("  got      %h", operand);
            $display("  expected %h", sent_data[0]);
          end
        end
        // Count a beat that arrived before its last load as read from its entry, which is the
        // beat's number modulo 4 because every arrival takes the next entry
        if (operand_cycle > sent_cycles[0]) begin
          entry_reads[popped_total % 4]++;
        end else begin
          port_reads++;
        end
        void'(sent_data.pop_front());
        void'(sent_cycles.pop_front());
      end
      compared++;
      popped_total++;
      last_take_cycle = cycle;
    end

    // Load the operand register as the pipeline does. It takes next_beat in the cycle before an
    // issue and again in every frozen cycle until the issue moves.
    if (issue_load) begin
      operand = next_beat;
      operand_cycle = cycle;
    end
    if (valid) begin
      arrived_total++;
    end

    // Step the round control model
    if (start) begin
      if (round_credits != round_beats) begin
        fail($sformatf("%0d credits for a round of %0d beats", round_credits, round_beats));
      end
      run_q = 1'b1;
      paced_q = paced;
      issue_q = 1'b0;
      remaining_q = 31'(beats);
      slot_q = 3'd5;
      round_credits = 0;
      round_beats = beats;
    end else begin
      if (run_q && remaining_q == 31'd0) begin
        run_q = 1'b0;
      end
      if (advance) begin
        remaining_q = remaining_q - 31'(issue_q);
        issue_q = issue_d;
        slot_q = slot_after;
      end
    end
    expected_stall_q = expected_stall_next;
    east_last = east_now;

    if (cycle - last_take_cycle > IDLE_LIMIT) begin
      fail($sformatf("time-out, no beat taken for %0d cycles", IDLE_LIMIT));
      finish_test(1'b0);
    end
    cycle++;
  endtask

  // Run one streamed round to its last issue
  task automatic run_round(int beats, bit paced);
    send_percent = (draw(3) == 0) ? 100 : 30 + int'(draw(70));
    east_percent = (draw(4) == 0) ? 0 : 2 + int'(draw(15));
    last_take_cycle = cycle;
    step(1'b1, beats, paced);
    while (run_q) begin
      step(1'b0, 0, 1'b0);
    end
    rounds++;
    if (paced) begin
      paced_rounds++;
    end
  endtask

  initial begin
    int length;
    int multipliers;

    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'h1d87_2c45;
    end
    if (random_state == 0) begin
      random_state = 32'h1d87_2c45;
    end
    $display("seed %0d", random_state);

    cycle = 0;
    last_take_cycle = 0;
    credits_total = 0;
    arrived_total = 0;
    popped_total = 0;
    round_credits = 0;
    round_beats = 0;
    compared = 0;
    port_reads = 0;
    entry_reads = '{default: 0};
    depth_seen = '{default: 0};
    east_cycles = 0;
    beat_stall_cycles = 0;
    jobs = 0;
    rounds = 0;
    paced_rounds = 0;
    failed = 0;
    run_q = 1'b0;
    paced_q = 1'b0;
    issue_q = 1'b0;
    remaining_q = '0;
    slot_q = '0;
    east_left = 0;
    east_now = 1'b0;
    east_last = 1'b0;
    send_percent = 100;
    east_percent = 0;
    expected_stall_q = 1'b0;
    operand = '0;
    operand_cycle = 0;

    reset = 1'b1;
    link_up_next = 1'b0;
    west_valid = 1'b0;
    west_data = '0;
    round_start = 1'b0;
    next_streamed = 1'b0;
    next_beats = '0;
    round_streamed = 1'b1;
    round_paced = 1'b0;
    credit_due = 1'b0;
    issue = 1'b0;
    issue_odd_select = '0;
    buffer_expected_next = 1'b0;
    code_even_data = '0;
    code_odd_data = '0;
    table_data = '0;
    weight_data = '0;
    writeback_stall = 1'b0;
    leaf_stall = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    reset = 1'b0;

    // Bring the link up, which must grant no credit before it rises
    repeat (8) begin
      step(1'b0, 0, 1'b0);
    end
    link_up_next = 1'b1;
    repeat (2) begin
      step(1'b0, 0, 1'b0);
    end
    if (!west_link_up) begin
      fail("link did not come up");
      finish_test(1'b0);
    end

    // Run jobs of halving streamed rounds, paced after round 0 at two multipliers
    while (arrived_total < TARGET_BEATS) begin
      length = 2 + int'(draw(6));
      multipliers = 2 + int'(draw(2));
      for (int round_index = 0; round_index <= length; round_index++) begin
        run_round(1 << (round_index == 0 ? length : length + 1 - round_index),
                  multipliers == 2 && round_index > 0);
        repeat (1 + draw(10)) begin
          step(1'b0, 0, 1'b0);
        end
      end
      jobs++;
      if (jobs % PROGRESS_JOBS == 0) begin
        $display("job %0d: %0d beats compared, entry reads %0d %0d %0d %0d, %0d failed", jobs, compared,
                 entry_reads[0], entry_reads[1], entry_reads[2], entry_reads[3], failed);
      end
    end

    // Let a stray credit of the last round show
    repeat (10) begin
      step(1'b0, 0, 1'b0);
    end
    if (round_credits != round_beats) begin
      fail($sformatf("%0d credits for a round of %0d beats", round_credits, round_beats));
    end
    if (credit_cycles.size() != 0 || sent_data.size() != 0) begin
      fail($sformatf("%0d credits unused and %0d beats not taken at the end", credit_cycles.size(),
                     sent_data.size()));
    end
    finish_test(1'b1);
  end

endmodule
