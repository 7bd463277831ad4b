// Add with carry, written as the operator so that synthesis chooses the adder's form
module tfe_adder #(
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
