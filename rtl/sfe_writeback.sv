// Write-back register and credits

module sfe_writeback
  import sfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              stall,
  input  logic              stall_next,
  input  logic              link_up_next,

  // Folded results in the third stage
  input  logic              result_valid,
  input  logic              result_parity,
  input  logic [127:0]      code_result,
  input  logic [127:0]      table_result,
  input  logic              round_writes,

  // East write-back port
  output logic              east_wb_valid,
  output logic [255:0]      east_wb_data,
  input  logic              east_wb_credit,
  output logic              east_link_up,

  // Stall term and occupancy
  output logic              writeback_stall,
  output logic              full,

  // On-chip memory write data
  output logic [3:0][127:0] memory_write_data
);

  logic        advance;
  logic        link_up_q;
  logic        valid_q;
  logic        full_q;
  logic        full_next;
  logic        credit_in;
  logic [4:0]  credits_q;
`ifndef SFE_SPEED_GRADE_1G2
  logic        out_of_credits;
`endif
  logic [4:0]  credits_after;

  logic        register_clk;
  logic [255:0] register_q;
  logic        even_clk;
  logic        odd_clk;
  logic [255:0] even_data_q;
  logic [255:0] odd_data_q;

  assign advance = !stall;
  assign credit_in = east_wb_credit && link_up_q;

  // Result register at the east edge
  sfe_clock_gate u_gate_register (
    .clk         (clk),
    .enable      (advance && result_valid),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_q <= {table_result, code_result};
  end

  // A result waits in the register until a cycle that moves
  assign full_next = advance ? result_valid : full_q;

  // Count credits a cycle ahead, so that the stall is never one result late
`ifdef SFE_SPEED_GRADE_1G2
  // The credit arrives late at the east edge, so it passes one gate of its own
  sfe_credit_stall u_credit_stall (
    .waiting (full_next && (credits_q == {4'd0, valid_q})),
    .linked  (link_up_q),
    .credit  (east_wb_credit),
    .stall   (writeback_stall)
  );
`else
  assign out_of_credits = (credits_q == {4'd0, valid_q}) && !credit_in;
  assign writeback_stall = full_next && out_of_credits;
`endif
  assign credits_after = credits_q + {4'd0, credit_in} - {4'd0, valid_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
      valid_q <= 1'b0;
      credits_q <= '0;
    end else begin
      full_q <= full_next;
      valid_q <= full_next && !stall_next;
      credits_q <= credits_after;
    end
  end

  // East link-up register, kept apart from its west and north twins
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up_next;
    end
  end

  // Memory write data, by beat parity
  sfe_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (advance && result_valid && round_writes && !result_parity),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  sfe_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (advance && result_valid && round_writes && result_parity),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data_q <= {table_result, code_result};
  end

  always_ff @(posedge odd_clk) begin
    odd_data_q <= {table_result, code_result};
  end

  assign east_wb_valid = valid_q;
  assign east_wb_data = register_q;
  assign east_link_up = link_up_q;
  assign full = full_q;
  assign memory_write_data[MEMORY_CODE_EVEN] = even_data_q[127:0];
  assign memory_write_data[MEMORY_TABLE] = even_data_q[255:128];
  assign memory_write_data[MEMORY_CODE_ODD] = odd_data_q[127:0];
  assign memory_write_data[MEMORY_WEIGHT] = odd_data_q[255:128];

endmodule
