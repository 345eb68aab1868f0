// Round polynomial accumulator

module sfe_round_poly #(
  parameter int MULTIPLIERS = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic                          stall,

  // Round state
  input  logic                          round_clear,
  input  logic                          round_zero,
  input  logic                          round_poly,
  input  logic                          issue_done,

  // Round 0 table and weight pairs
  input  logic                          issue,
  input  logic                          issue_parity,
  input  logic [255:0]                  beat_pair,

  // Folded table and weight elements
  input  logic                          result_valid,
  input  logic [1:0]                    result_position,
  input  logic [127:0]                  table_result,
  input  logic                          fold_busy,
  input  logic                          fold_next,

  // Multiplier pool, with the operands and choice of the next cycle
  output logic [383:0]                  product_a_next,
  output logic [383:0]                  product_b_next,
  output logic [3*MULTIPLIERS-1:0]      product_select_next,
  output logic [3*MULTIPLIERS-1:0]      product_select,
  input  logic [128*MULTIPLIERS-1:0]    product,

  // North polynomial port
  output logic                          north_poly_valid,
  output logic [383:0]                  north_poly_data,
  input  logic                          north_poly_ready,
  output logic                          poly_taken
);

  logic                        advance;
  logic                        pair_even;
  logic                        pair_odd;
  logic                        folded_valid_q;
  logic [1:0]                  folded_position_q;
  logic                        take_f0;
  logic                        take_f1;
  logic                        take_e0;
  logic                        push_zero;
  logic                        push_rest;
  logic [2:0]                  push;
  logic [2:0]                  pending_q;
  logic [2:0]                  issued;
  logic [2:0]                  pending_next;
  wire  [MULTIPLIERS-1:0]      free;
  logic [3*MULTIPLIERS-1:0]    select_d;
  logic [3*MULTIPLIERS-1:0]    select_q;
  logic [3*MULTIPLIERS-1:0]    second_kind_q;
  logic [3*MULTIPLIERS-1:0]    third_kind_q;
  logic [383:0]                sum;
  logic [2:0]                  accumulate;
  logic                        quiet;
  logic                        emit;
  logic                        emitted_q;
  logic                        valid_q;
  logic                        taken_q;

  logic                        folded_clk;
  logic [127:0]                folded_q;
  logic                        f0_clk;
  logic                        f1_clk;
  logic                        e0_clk;
  logic [127:0]                f0_q;
  logic [127:0]                f1_q;
  logic [127:0]                e0_q;
  logic                        operand_zero_clk;
  logic                        operand_rest_clk;
  logic [255:0]                zero_operands_d;
  logic [511:0]                rest_operands_d;
  logic [255:0]                zero_operands_q;
  logic [511:0]                rest_operands_q;
  logic [255:0]                zero_operands_next;
  logic [511:0]                rest_operands_next;
  wire  [383:0]                accumulator_q;
  logic                        output_clk;
  logic [383:0]                output_q;

  assign advance = !stall;
  assign pair_even = round_zero && issue && !issue_parity;
  assign pair_odd = round_zero && issue && issue_parity;

  // Folded element register
  sfe_clock_gate u_gate_folded (
    .clk         (clk),
    .enable      (advance && result_valid && round_poly),
    .test_enable (test_enable),
    .gated_clk   (folded_clk)
  );

  always_ff @(posedge folded_clk) begin
    folded_q <= table_result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      folded_valid_q <= 1'b0;
      folded_position_q <= '0;
    end else if (advance) begin
      folded_valid_q <= result_valid && round_poly;
      folded_position_q <= result_position;
    end
  end

  // Hold the elements of a folded group, or the table pair of round 0
  assign take_f0 = advance && (pair_even || (folded_valid_q && folded_position_q == 2'd0));
  assign take_e0 = advance && folded_valid_q && folded_position_q == 2'd1;
  assign take_f1 = advance && (pair_even || (folded_valid_q && folded_position_q == 2'd2));

  sfe_clock_gate u_gate_f0 (
    .clk         (clk),
    .enable      (take_f0),
    .test_enable (test_enable),
    .gated_clk   (f0_clk)
  );

  sfe_clock_gate u_gate_f1 (
    .clk         (clk),
    .enable      (take_f1),
    .test_enable (test_enable),
    .gated_clk   (f1_clk)
  );

  sfe_clock_gate u_gate_e0 (
    .clk         (clk),
    .enable      (take_e0),
    .test_enable (test_enable),
    .gated_clk   (e0_clk)
  );

  always_ff @(posedge f0_clk) begin
    f0_q <= round_zero ? beat_pair[127:0] : folded_q;
  end

  always_ff @(posedge f1_clk) begin
    f1_q <= round_zero ? beat_pair[255:128] : folded_q;
  end

  always_ff @(posedge e0_clk) begin
    e0_q <= folded_q;
  end

  // Operands of the three products of a group
  assign push_zero = advance && (pair_odd || (folded_valid_q && folded_position_q == 2'd1));
  assign push_rest = advance && (pair_odd || (folded_valid_q && folded_position_q == 2'd3));
  assign push = {push_rest, push_rest, push_zero};

  sfe_clock_gate u_gate_operand_zero (
    .clk         (clk),
    .enable      (push_zero),
    .test_enable (test_enable),
    .gated_clk   (operand_zero_clk)
  );

  sfe_clock_gate u_gate_operand_rest (
    .clk         (clk),
    .enable      (push_rest),
    .test_enable (test_enable),
    .gated_clk   (operand_rest_clk)
  );

  assign zero_operands_d[127:0] = f0_q;
  assign zero_operands_d[255:128] = round_zero ? beat_pair[127:0] : folded_q;
  assign rest_operands_d[127:0] = f1_q;
  assign rest_operands_d[255:128] = round_zero ? beat_pair[255:128] : folded_q;
  assign rest_operands_d[383:256] = f0_q ^ f1_q;
  assign rest_operands_d[511:384] = round_zero ? beat_pair[127:0] ^ beat_pair[255:128] : e0_q ^ folded_q;

  always_ff @(posedge operand_zero_clk) begin
    zero_operands_q <= zero_operands_d;
  end

  always_ff @(posedge operand_rest_clk) begin
    rest_operands_q <= rest_operands_d;
  end

  // A product can be chosen in the cycle that pushes it, before its operands are held
  assign zero_operands_next = push_zero ? zero_operands_d : zero_operands_q;
  assign rest_operands_next = push_rest ? rest_operands_d : rest_operands_q;

  // Give pending products to the multipliers free in the next cycle
  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : free_unit
    if (unit < 2) begin : folding
      assign free[unit] = !fold_next;
    end else begin : products_only
      assign free[unit] = 1'b1;
    end
  end

  always_comb begin
    issued = '0;
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      issued = issued | select_q[3*unit +: 3];
    end
  end

  assign pending_next = (pending_q & ~issued) | push;

  // M2 is preferred at three multipliers so that M0 and M1 stay with the folds
  always_comb begin
    logic [MULTIPLIERS-1:0] taken;
    logic                   placed;
    int                     unit;
    select_d = '0;
    taken = '0;
    for (int kind = 0; kind < 3; kind++) begin
      placed = 1'b0;
      for (int choice = 0; choice < MULTIPLIERS; choice++) begin
        unit = (MULTIPLIERS == 3) ? (choice + 2) % 3 : choice;
        if (pending_next[kind] && !placed && free[unit] && !taken[unit]) begin
          select_d[3*unit + kind] = 1'b1;
          taken[unit] = 1'b1;
          placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
      select_q <= '0;
      second_kind_q <= '0;
      third_kind_q <= '0;
    end else if (advance) begin
      pending_q <= pending_next;
      select_q <= select_d;
      second_kind_q <= select_q;
      third_kind_q <= second_kind_q;
    end
  end

  // Accumulate each product in its own sum
  always_comb begin
    sum = '0;
    accumulate = '0;
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (third_kind_q[3*unit + kind]) begin
          sum[128*kind +: 128] = sum[128*kind +: 128] | product[128*unit +: 128];
          accumulate[kind] = 1'b1;
        end
      end
    end
  end

  for (genvar kind = 0; kind < 3; kind++) begin : accumulator
    logic         accumulator_clk;
    logic [127:0] total_q;

    sfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (round_clear || (advance && accumulate[kind])),
      .test_enable (test_enable),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      total_q <= round_clear ? 128'd0 : total_q ^ sum[128*kind +: 128];
    end

    assign accumulator_q[128*kind +: 128] = total_q;
  end

  // Present the polynomial once the round's last product is in
  assign quiet = issue_done && !fold_busy && !folded_valid_q && (pending_q == 3'd0)
              && (select_q == '0) && (second_kind_q == '0) && (third_kind_q == '0);
  assign emit = advance && round_poly && quiet && !emitted_q;

  sfe_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= accumulator_q;
  end

  // The ready arrives late in the cycle, so the transfer is registered for round control
  always_ff @(posedge clk) begin
    if (reset) begin
      emitted_q <= 1'b0;
      valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      if (round_clear) begin
        emitted_q <= 1'b0;
      end else if (emit) begin
        emitted_q <= 1'b1;
      end
      if (emit) begin
        valid_q <= 1'b1;
      end else if (north_poly_ready) begin
        valid_q <= 1'b0;
      end
      taken_q <= valid_q && north_poly_ready;
    end
  end

  assign product_a_next = {rest_operands_next[383:256], rest_operands_next[127:0], zero_operands_next[127:0]};
  assign product_b_next = {rest_operands_next[511:384], rest_operands_next[255:128], zero_operands_next[255:128]};
  assign product_select_next = select_d;
  assign product_select = select_q;
  assign north_poly_valid = valid_q;
  assign north_poly_data = output_q;
  assign poly_taken = taken_q;

endmodule
