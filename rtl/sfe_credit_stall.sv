// Stall for want of an east credit

// Only the speed grade sfe_1g2 uses this module
`ifdef SFE_SPEED_GRADE_1G2
module sfe_credit_stall (
  input  logic waiting,
  input  logic linked,
  input  logic credit,
  output logic stall
);

  assign stall = waiting && !(credit && linked);

endmodule
`endif
