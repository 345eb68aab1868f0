// Multiplier pool

module sfe_mul_pool #(
  parameter int MULTIPLIERS = 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         stall,

  // Fold operands of the next issue for M0 and M1, and the issue itself
  input  logic                         fold_load,
  input  logic [127:0]                 code_a_next,
  input  logic [127:0]                 code_b_next,
  input  logic [127:0]                 table_a_next,
  input  logic [127:0]                 table_b_next,
  input  logic                         fold_select,

  // Polynomial products of the next cycle, one-hot choice per multiplier, and this cycle's choice
  input  logic [383:0]                 product_a_next,
  input  logic [383:0]                 product_b_next,
  input  logic [3*MULTIPLIERS-1:0]     product_select_next,
  input  logic [3*MULTIPLIERS-1:0]     product_select,

  // Products, valid two cycles after their operands
  output wire  [128*MULTIPLIERS-1:0]   product
);

  logic advance;

  assign advance = !stall;

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : multiplier
    logic [2:0]   choice;
    logic [2:0]   choice_next;
    logic         fold_here;
    logic         fold_load_here;
    logic         first_active;
    logic         second_active_q;
    logic         operand_clk;
    logic         multiplier_clk;
    logic [127:0] chosen_a;
    logic [127:0] chosen_b;
    logic [127:0] operand_a_q;
    logic [127:0] operand_b_q;

    // Pick the polynomial product given to this multiplier in the next cycle
    assign choice = product_select[3*unit +: 3];
    assign choice_next = advance ? product_select_next[3*unit +: 3] : 3'd0;
    assign chosen_a = ({128{choice_next[0]}} & product_a_next[127:0])
                    | ({128{choice_next[1]}} & product_a_next[255:128])
                    | ({128{choice_next[2]}} & product_a_next[383:256]);
    assign chosen_b = ({128{choice_next[0]}} & product_b_next[127:0])
                    | ({128{choice_next[1]}} & product_b_next[255:128])
                    | ({128{choice_next[2]}} & product_b_next[383:256]);

    // Register the operands, so that the first stage starts from flops
    if (unit == 0) begin : code_fold
      assign fold_here = fold_select;
      assign fold_load_here = fold_load;

      always_ff @(posedge operand_clk) begin
        operand_a_q <= fold_load ? code_a_next : chosen_a;
        operand_b_q <= fold_load ? code_b_next : chosen_b;
      end
    end else if (unit == 1) begin : table_fold
      assign fold_here = fold_select;
      assign fold_load_here = fold_load;

      always_ff @(posedge operand_clk) begin
        operand_a_q <= fold_load ? table_a_next : chosen_a;
        operand_b_q <= fold_load ? table_b_next : chosen_b;
      end
    end else begin : products_only
      assign fold_here = 1'b0;
      assign fold_load_here = 1'b0;

      always_ff @(posedge operand_clk) begin
        operand_a_q <= chosen_a;
        operand_b_q <= chosen_b;
      end
    end

    sfe_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (fold_load_here || (choice_next != 3'd0)),
      .test_enable (test_enable),
      .gated_clk   (operand_clk)
    );

    // Clock the ranks only while an operation is inside
    assign first_active = fold_here || (choice != 3'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        second_active_q <= 1'b0;
      end else if (advance) begin
        second_active_q <= first_active;
      end
    end

    sfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && (first_active || second_active_q)),
      .test_enable (test_enable),
      .gated_clk   (multiplier_clk)
    );

    sfe_tower_mul u_tower_mul (
      .clk (multiplier_clk),
      .a   (operand_a_q),
      .b   (operand_b_q),
      .p   (product[128*unit +: 128])
    );
  end

endmodule
