// Codeword and table folds

module sfe_fold (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         stall,

  // Beat entering the pipeline
  input  logic         issue,
  input  logic         round_fold,
  input  logic [8:0]   issue_index,
  input  logic [511:0] beat,

  // Challenge broadcast
  input  logic [127:0] challenge,
  input  logic         challenge_load,

  // Multiplier operands and products
  output logic [127:0] code_sum,
  output logic [127:0] table_challenge,
  output logic [127:0] table_sum,
  input  logic [127:0] code_product,
  input  logic [127:0] table_product,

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

  logic         second_clk;
  logic         third_clk;
  logic         challenge_clk;
  logic [255:0] second_even_q;
  logic [255:0] third_even_q;
  logic [127:0] challenge_q;

  assign advance = !stall;
  assign fold_issue = issue && round_fold;

  // Pre-adds
  assign code_sum = beat[127:0] ^ beat[255:128];
  assign table_sum = beat[383:256] ^ beat[511:384];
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
    second_even_q <= {beat[383:256], beat[127:0]};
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
  assign result_valid = third_valid_q;
  assign result_index = third_index_q;
  assign busy = second_valid_q || third_valid_q;

endmodule
