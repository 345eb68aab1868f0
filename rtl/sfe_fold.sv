// Codeword and table folds

module sfe_fold (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         stall,

  // Beat of the next issue, and the issue itself
  input  logic         issue_load,
  input  logic [511:0] next_beat,
  input  logic         issue,
  input  logic         round_fold,
  input  logic [8:0]   issue_index,

  // Challenge broadcast
  input  logic [127:0] challenge,
  input  logic         challenge_load,

  // Multiplier operands of the next issue, and products
  output logic [127:0] code_sum_next,
  output logic [127:0] table_challenge,
  output logic [127:0] table_sum_next,
  input  logic [127:0] code_product,
  input  logic [127:0] table_product,

  // Table lanes of the issued beat, for round 0
  output logic [255:0] issued_pair,

  // Folded results in the third stage
  output logic         result_valid,
  output logic [8:0]   result_index,
  output logic [127:0] code_result,
  output logic [127:0] table_result,
  output logic         busy
);

  logic         advance;
  logic         fold_issue;
  logic         second_valid_q;
  logic         third_valid_q;
  logic [8:0]   second_index_q;
  logic [8:0]   third_index_q;

  logic         first_clk;
  logic         second_clk;
  logic         third_clk;
  logic         challenge_clk;
  logic [255:0] first_even_q;
  logic [255:0] second_even_q;
  logic [255:0] third_even_q;
  logic [127:0] challenge_q;

  assign advance = !stall;
  assign fold_issue = issue && round_fold;

  // Pre-adds, registered in front of the multipliers
  assign code_sum_next = next_beat[127:0] ^ next_beat[255:128];
  assign table_sum_next = next_beat[383:256] ^ next_beat[511:384];
  assign table_challenge = challenge_q;

  // Challenge copy beside the table multiplier
  sfe_clock_gate u_gate_challenge (
    .clk         (clk),
    .enable      (challenge_load),
    .test_enable (test_enable),
    .gated_clk   (challenge_clk)
  );

  always_ff @(posedge challenge_clk) begin
    challenge_q <= challenge;
  end

  // Take the even elements with the operands. Round 0 has no codeword, so its lane holds the
  // odd table element instead, for the polynomial.
  sfe_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_even_q <= {next_beat[383:256], round_fold ? next_beat[127:0] : next_beat[511:384]};
  end

  // Carry the even elements beside the multipliers
  sfe_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (advance && fold_issue),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  sfe_clock_gate u_gate_third (
    .clk         (clk),
    .enable      (advance && second_valid_q),
    .test_enable (test_enable),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge second_clk) begin
    second_even_q <= first_even_q;
  end

  always_ff @(posedge third_clk) begin
    third_even_q <= second_even_q;
  end

  // Stage tags
  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid_q <= 1'b0;
      third_valid_q <= 1'b0;
      second_index_q <= '0;
      third_index_q <= '0;
    end else if (advance) begin
      second_valid_q <= fold_issue;
      third_valid_q <= second_valid_q;
      second_index_q <= issue_index;
      third_index_q <= second_index_q;
    end
  end

  // Post-adds
  assign code_result = third_even_q[127:0] ^ code_product;
  assign table_result = third_even_q[255:128] ^ table_product;
  assign issued_pair = {first_even_q[127:0], first_even_q[255:128]};
  assign result_valid = third_valid_q;
  assign result_index = third_index_q;
  assign busy = second_valid_q || third_valid_q;

endmodule
