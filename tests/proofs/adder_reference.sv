// Release 2.0's arithmetic, the reference for the prefix adder and the split accumulate

// Saturating accumulate as the 2.0 lane wrote it
module tfe_accumulate_reference #(
  parameter int SUM_WIDTH     = 30,
  parameter int PRODUCT_WIDTH = 19
) (
  input  logic [SUM_WIDTH-1:0]     sum,
  input  logic [PRODUCT_WIDTH-1:0] product,
  output logic [SUM_WIDTH-1:0]     next
);

  localparam logic [SUM_WIDTH-1:0] MOST  = {1'b0, {(SUM_WIDTH - 1){1'b1}}};
  localparam logic [SUM_WIDTH-1:0] LEAST = {1'b1, {(SUM_WIDTH - 1){1'b0}}};

  logic signed [SUM_WIDTH:0] total;

  assign total = (SUM_WIDTH + 1)'(signed'(sum)) + (SUM_WIDTH + 1)'(signed'(product));

  always_comb begin
    next = total[SUM_WIDTH-1:0];
    if (total[SUM_WIDTH] != total[SUM_WIDTH-1]) begin
      next = total[SUM_WIDTH] ? LEAST : MOST;
    end
  end

endmodule

// Plain add with carry, as the 2.0 phase accumulator
module tfe_adder_reference #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  assign {carry_out, sum} = (WIDTH + 1)'(a) + (WIDTH + 1)'(b) + (WIDTH + 1)'(carry_in);

endmodule
