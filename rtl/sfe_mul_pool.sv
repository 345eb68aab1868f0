// Multiplier pool

module sfe_mul_pool #(
  parameter int MULTIPLIERS = 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         stall,

  // Fold operands for M0 and M1
  input  logic                         fold_select,
  input  logic [127:0]                 code_a,
  input  logic [127:0]                 code_b,
  input  logic [127:0]                 table_a,
  input  logic [127:0]                 table_b,

  // Polynomial products, one-hot choice per multiplier
  input  logic [383:0]                 product_a,
  input  logic [383:0]                 product_b,
  input  logic [3*MULTIPLIERS-1:0]     product_select,

  // Products, valid two cycles after their operands
  output wire  [128*MULTIPLIERS-1:0]   product
);

  logic advance;

  assign advance = !stall;

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : multiplier
    logic [2:0]   choice;
    logic         fold_here;
    logic         first_active;
    logic         second_active_q;
    logic         multiplier_clk;
    logic [127:0] operand_a;
    logic [127:0] operand_b;
    logic [127:0] chosen_a;
    logic [127:0] chosen_b;

    // Pick the polynomial product given to this multiplier
    assign choice = product_select[3*unit +: 3];
    assign chosen_a = ({128{choice[0]}} & product_a[127:0])
                    | ({128{choice[1]}} & product_a[255:128])
                    | ({128{choice[2]}} & product_a[383:256]);
    assign chosen_b = ({128{choice[0]}} & product_b[127:0])
                    | ({128{choice[1]}} & product_b[255:128])
                    | ({128{choice[2]}} & product_b[383:256]);

    if (unit == 0) begin : code_fold
      assign fold_here = fold_select;
      assign operand_a = fold_select ? code_a : chosen_a;
      assign operand_b = fold_select ? code_b : chosen_b;
    end else if (unit == 1) begin : table_fold
      assign fold_here = fold_select;
      assign operand_a = fold_select ? table_a : chosen_a;
      assign operand_b = fold_select ? table_b : chosen_b;
    end else begin : products_only
      assign fold_here = 1'b0;
      assign operand_a = chosen_a;
      assign operand_b = chosen_b;
    end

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
      .a   (operand_a),
      .b   (operand_b),
      .p   (product[128*unit +: 128])
    );
  end

endmodule
