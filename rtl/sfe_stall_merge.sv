// Stall of the next cycle

// Only the speed grade sfe_1g2 uses this module
`ifdef SFE_SPEED_GRADE_1G2
module sfe_stall_merge (
  input  logic       early,
  input  logic [1:0] east,
  output logic       stall
);

  assign stall = early || (east != 2'd0);

endmodule
`endif
