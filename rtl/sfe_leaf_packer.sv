// Merkle leaf packer

module sfe_leaf_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         stall,
  input  logic         stall_next,
  input  logic         link_up,

  // Round state
  input  logic         round_clear,
  input  logic [4:0]   round_index,
  input  logic         round_half_leaf,

  // Folded codeword elements in the third stage
  input  logic         result_valid,
  input  logic [1:0]   result_position,
  input  logic [127:0] code_result,

  // East leaf port
  output logic         east_leaf_valid,
  output logic [511:0] east_leaf_data,
  output logic [39:0]  east_leaf_tag,
  input  logic         east_leaf_credit,

  // Stall term and occupancy
  output logic         leaf_stall,
  output logic         full
);

  logic        advance;
  logic        complete;
  logic        full_q;
  logic        full_next;
  logic        valid_q;
  logic        credit_in;
  logic [4:0]  credits_q;
`ifndef SFE_SPEED_GRADE_1G2
  logic        out_of_credits;
`endif
  logic [4:0]  credits_after;
  logic [31:0] leaf_index_q;
  wire  [3:0]  lane_load;
  logic        upper_zero;

  wire  [511:0] lane_q;
  logic              tag_clk;
  logic [39:0]       tag_q;

  assign advance = !stall;
  assign credit_in = east_leaf_credit && link_up;

  // A half leaf closes after two elements with its upper lanes zero
  assign upper_zero = round_half_leaf && (result_position == 2'd1);
  assign complete = result_valid && ((result_position == 2'd3) || upper_zero);

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic         lane_clk;
    logic [127:0] element_q;

    if (lane < 2) begin : lower
      assign lane_load[lane] = result_valid && (result_position == 2'(lane));
    end else begin : upper
      assign lane_load[lane] = result_valid && ((result_position == 2'(lane)) || upper_zero);
    end

    sfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && lane_load[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      element_q <= (lane >= 2 && upper_zero) ? 128'd0 : code_result;
    end

    assign lane_q[128*lane +: 128] = element_q;
  end

  // Round and leaf index tag
  sfe_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (advance && complete),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q <= {3'd0, round_index, leaf_index_q};
  end

  // A leaf waits in the register until a cycle that moves
  assign full_next = advance ? complete : full_q;
`ifdef SFE_SPEED_GRADE_1G2
  // The credit arrives late at the east edge, so it passes one gate of its own
  sfe_credit_stall u_credit_stall (
    .waiting (full_next && (credits_q == {4'd0, valid_q})),
    .linked  (link_up),
    .credit  (east_leaf_credit),
    .stall   (leaf_stall)
  );
`else
  assign out_of_credits = (credits_q == {4'd0, valid_q}) && !credit_in;
  assign leaf_stall = full_next && out_of_credits;
`endif
  assign credits_after = credits_q + {4'd0, credit_in} - {4'd0, valid_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
      valid_q <= 1'b0;
      credits_q <= '0;
      leaf_index_q <= '0;
    end else begin
      full_q <= full_next;
      valid_q <= full_next && !stall_next;
      credits_q <= credits_after;
      if (round_clear) begin
        leaf_index_q <= '0;
      end else if (advance && complete) begin
        leaf_index_q <= leaf_index_q + 32'd1;
      end
    end
  end

  assign east_leaf_valid = valid_q;
  assign east_leaf_data = lane_q;
  assign east_leaf_tag = tag_q;
  assign full = full_q;

endmodule
