// Single-port memory with its own clock gate

module sfe_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         test_enable,
  input  logic [7:0]   address,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic memory_clk;

  // Give the macro an edge only in cycles that access it
  sfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  // Keep the chip enable high because the gated clock alone selects the cycle
  fakeram_256x128 u_mem (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (memory_clk),
    .ce_in   (1'b1)
  );

endmodule
