// Next value of a saturating accumulate: sum plus a narrower signed product, clipped to the
// sum's range, written as one add so that synthesis chooses the adder's form
module tfe_accumulate #(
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
