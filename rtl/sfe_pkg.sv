// Engine-wide constants

package sfe_pkg;

  // Copies of the stall register, one for each unit
  localparam int STALL_COPIES = 8;
  localparam int STALL_INGRESS = 0;
  localparam int STALL_TWIDDLE = 1;
  localparam int STALL_FOLD = 2;
  localparam int STALL_POOL = 3;
  localparam int STALL_POLY = 4;
  localparam int STALL_LEAF = 5;
  localparam int STALL_WRITEBACK = 6;
  localparam int STALL_CONTROL = 7;

  // Copies of the on-chip beat half select, each serving 512 / SELECT_COPIES beat bits. The
  // speed grade halves each copy's load.
`ifdef SFE_SPEED_GRADE_1G2
  localparam int SELECT_COPIES = 16;
`else
  localparam int SELECT_COPIES = 8;
`endif

  // On-chip memory order
  localparam int MEMORY_CODE_EVEN = 0;
  localparam int MEMORY_CODE_ODD = 1;
  localparam int MEMORY_TABLE = 2;
  localparam int MEMORY_WEIGHT = 3;

endpackage
