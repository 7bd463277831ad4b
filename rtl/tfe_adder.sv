// Parallel-prefix adder (Sklansky), log2(WIDTH) levels of carry merge
module tfe_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit generate and propagate, the carry in folded into bit 0
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS + 1];
  logic [WIDTH-1:0] group_propagate [LEVELS + 1];

  assign half_sum = a ^ b;

  always_comb begin
    group_generate[0]     = a & b;
    group_generate[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);
    group_propagate[0]    = half_sum;
  end

  // Merge levels
  // At level l, a bit in the upper half of its block of 2^(l+1) bits takes the group of the last
  // bit of the lower half, so after the last level every bit holds the carry out of bits 0 to i.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (((position >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((position >> level) << level) - 1;

        assign group_generate[level + 1][position] = group_generate[level][position]
                                                   | (group_propagate[level][position] & group_generate[level][SOURCE]);
        assign group_propagate[level + 1][position] = group_propagate[level][position]
                                                    & group_propagate[level][SOURCE];
      end else begin : g_pass
        assign group_generate[level + 1][position]  = group_generate[level][position];
        assign group_propagate[level + 1][position] = group_propagate[level][position];
      end
    end
  end

  // Sum bits
  assign sum       = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
