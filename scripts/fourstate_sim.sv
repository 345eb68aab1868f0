// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_sim_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int CHECKED_CORE_CYCLES = 200;
  localparam int CONTROLS = 18;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  `include "sfe_held_inputs.svh"

  // Control outputs, one bit each
  wire [CONTROLS-1:0] control = {
    west_credit, west_link_up,
    east_wb_valid, east_leaf_valid, east_link_up,
    north_poly_valid, north_chal_ready, north_link_up,
    ring_out_valid,
    scan_out
  };
  string names [CONTROLS] = '{
    "west_credit", "west_link_up",
    "east_wb_valid", "east_leaf_valid", "east_link_up",
    "north_poly_valid", "north_chal_ready", "north_link_up",
    "ring_out_valid",
    "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };
  int unknown [CONTROLS];

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Sample the control outputs at each falling core clock edge once both
  // resets have been held for their minimum length
  bit checking = 0;
  int cycles = 0;
  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[CONTROLS - 1 - index] !== 1'b0 && control[CONTROLS - 1 - index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            $display("%t: %s is %b", $time, names[index], control[CONTROLS - 1 - index]);
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    int failed;
    failed = 0;

    // Hold both resets past their minimum length in both clocks
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    checking = 1;
    $display("%t: both resets held for %0d ring cycles, checking from here", $time, RESET_RING_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    $display("%t: both resets released", $time);
    repeat (CHECKED_CORE_CYCLES) @(posedge core_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        $display("%s unknown in %0d of %0d samples", names[index], unknown[index], cycles);
        failed++;
      end
    end
    if (failed) begin
      $display("FOURSTATE FAIL: %0d control outputs unknown after reset", failed);
    end else begin
      $display("FOURSTATE PASS: %0d control outputs known in all %0d samples", CONTROLS, cycles);
    end
    $finish;
  end

endmodule
