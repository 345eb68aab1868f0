// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_sim_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam real RING_PERIOD = 10.0;
  // Power-up order of the specification, section Resets: both resets low
  // from power-up, core_rst_n low until ring_rst_n has been low for 4 ring
  // cycles, then released in either order (+order=core_first or ring_first).
  // +order=early_core releases core_rst_n after 4 core cycles instead, which
  // the specification does not allow.
  localparam int RESET_RING_CYCLES = 4;
  localparam int RESET_CORE_CYCLES = 4;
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
    string order;
    failed = 0;

    // Pick the release order
    if ($test$plusargs("order=ring_first")) begin
      order = "ring_first";
    end else if ($test$plusargs("order=early_core")) begin
      order = "early_core";
    end else if ($test$plusargs("order=core_first")) begin
      order = "core_first";
    end else begin
      $display("FOURSTATE FAIL: no known +order= given");
      $finish;
    end

    // Both resets low from power-up, each released at its minimum length
    if (order == "core_first") begin
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      checking = 1;
      @(negedge core_clk);
      core_rst_n = 1;
      $display("%t: core_rst_n released", $time);
      @(negedge ring_clk);
      ring_rst_n = 1;
      $display("%t: ring_rst_n released", $time);
    end else if (order == "ring_first") begin
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      checking = 1;
      @(negedge ring_clk);
      ring_rst_n = 1;
      $display("%t: ring_rst_n released", $time);
      @(negedge core_clk);
      core_rst_n = 1;
      $display("%t: core_rst_n released", $time);
    end else begin
      fork
        begin
          repeat (RESET_CORE_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1;
          $display("%t: core_rst_n released", $time);
        end
        begin
          repeat (RESET_RING_CYCLES) @(posedge ring_clk);
          checking = 1;
          @(negedge ring_clk);
          ring_rst_n = 1;
          $display("%t: ring_rst_n released", $time);
        end
      join
    end
    $display("%t: order %s, both resets released; checked from the end of their minimum length", $time, order);
    repeat (CHECKED_CORE_CYCLES) @(posedge core_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        $display("%s unknown in %0d of %0d samples", names[index], unknown[index], cycles);
        failed++;
      end
    end
    if (failed) begin
      $display("FOURSTATE FAIL: %0d control outputs unknown after reset (order %s)", failed, order);
    end else begin
      $display("FOURSTATE PASS: %0d control outputs known in all %0d samples (order %s)", CONTROLS, cycles, order);
    end
    $finish;
  end

endmodule
