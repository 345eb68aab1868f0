// Two-flop synchronizer

module sfe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  // Sample twice in the destination domain
  always_ff @(posedge clk) begin
    first_q <= d;
    second_q <= first_q;
  end

  assign q = second_q;

endmodule
