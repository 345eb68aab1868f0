// Twiddle generator

module sfe_twiddle (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         stall,

  // Round start
  input  logic         prime_load,
  input  logic         prime_read,
  input  logic [8:0]   base,
  input  logic [127:0] challenge,
  input  logic         challenge_load,

  // Beat issue in folding rounds
  input  logic         issue,

  // Increment write from the ring
  input  logic         increment_write,
  input  logic [8:0]   increment_address,
  input  logic [127:0] increment_data,

  // Basis store
  output logic [1:0]   basis_enable,
  output logic [7:0]   basis_address,
  output logic         basis_write,
  output logic [127:0] basis_write_data,
  input  logic [127:0] basis_low_data,
  input  logic [127:0] basis_high_data,

  // Codeword multiplier operand of the next issue
  output logic [127:0] twiddle_plus_challenge_next
);

  logic         advance;
  logic         step;
  logic [8:0]   address_q;
  logic         read_high_q;
  logic         write_q;
  logic [29:0]  lookahead_q;
  logic [4:0]   trailing_ones;
  logic [8:0]   next_address;
  logic [127:0] increment;
  logic         read_now;

  logic         twiddle_clk;
  logic [127:0] twiddle_q;
  logic [127:0] twiddle_next;
  logic         challenge_clk;
  logic [127:0] challenge_q;
  logic         write_data_clk;
  logic [127:0] write_data_q;

  assign advance = !stall;
  assign step = advance && issue;

  // Trailing ones of the lookahead position pick the next increment
  always_comb begin
    trailing_ones = 5'd0;
    for (int bit_index = 29; bit_index >= 0; bit_index--) begin
      if (!lookahead_q[bit_index]) begin
        trailing_ones = 5'(bit_index);
      end
    end
  end

  assign next_address = base + {4'd0, trailing_ones};

`ifdef SFE_SPEED_GRADE_1G2
  // Read two increments ahead of their use and register the older one, so
  // that the memory's read time ends at increment_q and not at the
  // multiplier's operand. The prime load reads the base's increment
  // straight from the base, and the prime read registers it.
  logic [8:0]   read_address;
  logic [127:0] increment_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_q <= '0;
      read_high_q <= 1'b0;
      write_q <= 1'b0;
      lookahead_q <= '0;
    end else begin
      write_q <= increment_write;
      if (increment_write) begin
        address_q <= increment_address;
      end else if (prime_load) begin
        address_q <= base + 9'd1;
        lookahead_q <= 30'd2;
        read_high_q <= base[8];
      end else if (prime_read || step) begin
        address_q <= next_address;
        lookahead_q <= lookahead_q + 30'd1;
        read_high_q <= address_q[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime_read || step) begin
      increment_q <= read_high_q ? basis_high_data : basis_low_data;
    end
  end

  assign read_now = prime_load || prime_read || step;
  assign read_address = prime_load ? base : address_q;
  assign basis_enable[0] = (read_now || write_q) && !read_address[8];
  assign basis_enable[1] = (read_now || write_q) && read_address[8];
  assign basis_address = read_address[7:0];
  assign increment = increment_q;
`else
  // Read one increment ahead of its use
  always_ff @(posedge clk) begin
    if (reset) begin
      address_q <= '0;
      read_high_q <= 1'b0;
      write_q <= 1'b0;
      lookahead_q <= '0;
    end else begin
      write_q <= increment_write;
      if (increment_write) begin
        address_q <= increment_address;
      end else if (prime_load) begin
        address_q <= base;
        lookahead_q <= 30'd1;
      end else if (prime_read || step) begin
        address_q <= next_address;
        lookahead_q <= lookahead_q + 30'd1;
        read_high_q <= address_q[8];
      end
    end
  end

  assign read_now = prime_read || step;
  assign basis_enable[0] = (read_now || write_q) && !address_q[8];
  assign basis_enable[1] = (read_now || write_q) && address_q[8];
  assign basis_address = address_q[7:0];
  assign increment = read_high_q ? basis_high_data : basis_low_data;
`endif

  assign basis_write = write_q;
  assign basis_write_data = write_data_q;

  // Increment data from the ring command
  sfe_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (increment_write),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= increment_data;
  end

  // Twiddle of the next position
  assign twiddle_next = prime_load ? 128'd0 : (step ? twiddle_q ^ increment : twiddle_q);

  sfe_clock_gate u_gate_twiddle (
    .clk         (clk),
    .enable      (prime_load || step),
    .test_enable (test_enable),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twiddle_q <= twiddle_next;
  end

  // Challenge copy beside the twiddle adder
  sfe_clock_gate u_gate_challenge (
    .clk         (clk),
    .enable      (challenge_load),
    .test_enable (test_enable),
    .gated_clk   (challenge_clk)
  );

  always_ff @(posedge challenge_clk) begin
    challenge_q <= challenge;
  end

  assign twiddle_plus_challenge_next = twiddle_next ^ challenge_q;

endmodule
