// Tower field multiplier

module sfe_tower_mul (
  input  logic         clk,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic [127:0] p
);

  localparam int LEVELS = 7;

  // The register ranks hold the products of levels 3 and 6 (648 and 192 bits). The last
  // cycle keeps only the top recombination because the consumer's post-add and a long wire follow it.
  localparam int FIRST_CUT = 3;
  localparam int SECOND_CUT = 6;

  // Multiply an element of the given level by X_(level-1)
  function automatic logic [63:0] times_x(logic [63:0] value, int level);
    logic [63:0] result;
    logic [63:0] part;
    logic [63:0] low_mask;
    int half;

    // Start from the top bit at level 0 and widen one level per step
    result = value >> (2 ** level - 1);
    for (int step = 1; step <= level; step++) begin
      half = 2 ** (step - 1);
      low_mask = (64'd1 << half) - 64'd1;
      part = value >> (2 ** level - 2 ** step);
      result = (part >> half) | (((part ^ result) & low_mask) << half);
    end
    return result;
  endfunction

  // Select the bits of x that sum to one bit of x*X_(level-1)
  function automatic logic [63:0] times_x_row(int level, int row);
    logic [63:0] mask;
    mask = '0;
    for (int column = 0; column < 2 ** level; column++) begin
      mask[column] = |(times_x(64'd1 << column, level) & (64'd1 << row));
    end
    return mask;
  endfunction

  // Split operands into low, high and middle terms
  for (genvar level = LEVELS; level >= 0; level--) begin : split
    localparam int WIDTH = 2 ** level;
    localparam int COUNT = 3 ** (LEVELS - level);

    logic [COUNT*WIDTH-1:0] a_term;
    logic [COUNT*WIDTH-1:0] b_term;

    if (level == LEVELS) begin : operand
      assign a_term = a;
      assign b_term = b;
    end else begin : halves
      for (genvar index = 0; index < COUNT / 3; index++) begin : node
        localparam int PARENT = 2 * WIDTH * index;

        logic [WIDTH-1:0] a_low;
        logic [WIDTH-1:0] a_high;
        logic [WIDTH-1:0] b_low;
        logic [WIDTH-1:0] b_high;

        assign a_low = split[level+1].a_term[PARENT+:WIDTH];
        assign a_high = split[level+1].a_term[PARENT+WIDTH+:WIDTH];
        assign b_low = split[level+1].b_term[PARENT+:WIDTH];
        assign b_high = split[level+1].b_term[PARENT+WIDTH+:WIDTH];

        assign a_term[3*index*WIDTH+:WIDTH] = a_low;
        assign a_term[(3*index+1)*WIDTH+:WIDTH] = a_high;
        assign a_term[(3*index+2)*WIDTH+:WIDTH] = a_low ^ a_high;
        assign b_term[3*index*WIDTH+:WIDTH] = b_low;
        assign b_term[(3*index+1)*WIDTH+:WIDTH] = b_high;
        assign b_term[(3*index+2)*WIDTH+:WIDTH] = b_low ^ b_high;
      end
    end
  end

  // Recombine products level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : merge
    localparam int WIDTH = 2 ** level;
    localparam int COUNT = 3 ** (LEVELS - level);

    logic [COUNT*WIDTH-1:0] sum;
    logic [COUNT*WIDTH-1:0] product;

    if (level == 0) begin : bits
      assign sum = split[0].a_term & split[0].b_term;
    end else begin : halves
      localparam int HALF = WIDTH / 2;

      for (genvar index = 0; index < COUNT; index++) begin : node
        logic [HALF-1:0] low_product;
        logic [HALF-1:0] high_product;
        logic [HALF-1:0] middle_product;
        logic [HALF-1:0] low;
        logic [HALF-1:0] high;

        assign low_product = merge[level-1].product[3*index*HALF+:HALF];
        assign high_product = merge[level-1].product[(3*index+1)*HALF+:HALF];
        assign middle_product = merge[level-1].product[(3*index+2)*HALF+:HALF];

        assign low = low_product ^ high_product;

        // X_(-1) = 1 makes the high product cancel at level 1.
        if (level == 1) begin : base
          assign high = middle_product ^ low_product;
        end else begin : shift
          logic [HALF-1:0] shifted;

          for (genvar row = 0; row < HALF; row++) begin : shifted_bit
            localparam logic [63:0] MASK = times_x_row(level - 1, row);

            assign shifted[row] = ^(high_product & MASK[HALF-1:0]);
          end

          // Add the shifted product last because its XOR tree is the deepest
          assign high = shifted ^ (middle_product ^ low);
        end

        assign sum[index*WIDTH+:WIDTH] = {high, low};
      end
    end

    if (level == FIRST_CUT || level == SECOND_CUT) begin : rank
      always_ff @(posedge clk) begin
        product <= sum;
      end
    end else begin : through
      assign product = sum;
    end
  end

  assign p = merge[LEVELS].product;

endmodule
