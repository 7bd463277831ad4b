// Next value of a saturating accumulate: sum plus a narrower signed product.
// The low part, as wide as the product, adds in a prefix adder. The high part of the sum is
// taken as it is, incremented or decremented, by the low carry and the product's sign, and the
// overflow of each choice is decided from the sum alone, so only the select waits for the carry.
module tfe_accumulate #(
  parameter int SUM_WIDTH     = 30,
  parameter int PRODUCT_WIDTH = 19
) (
  input  logic [SUM_WIDTH-1:0]     sum,
  input  logic [PRODUCT_WIDTH-1:0] product,
  output logic [SUM_WIDTH-1:0]     next
);

  localparam int HIGH_WIDTH = SUM_WIDTH - PRODUCT_WIDTH;
  localparam logic [SUM_WIDTH-1:0] MOST  = {1'b0, {(SUM_WIDTH - 1){1'b1}}};
  localparam logic [SUM_WIDTH-1:0] LEAST = {1'b1, {(SUM_WIDTH - 1){1'b0}}};

  // Low part
  logic [PRODUCT_WIDTH-1:0] low;
  logic                     low_carry;

  tfe_adder #(
    .WIDTH (PRODUCT_WIDTH)
  ) u_low_adder (
    .a         (sum[PRODUCT_WIDTH-1:0]),
    .b         (product),
    .carry_in  (1'b0),
    .sum       (low),
    .carry_out (low_carry)
  );

  // High part and its neighbours
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_up;
  logic [HIGH_WIDTH-1:0] high_down;
  logic                  high_at_most;
  logic                  high_at_least;

  assign high          = sum[SUM_WIDTH-1:PRODUCT_WIDTH];
  assign high_up       = high + HIGH_WIDTH'(1);
  assign high_down     = high - HIGH_WIDTH'(1);
  assign high_at_most  = high == MOST[SUM_WIDTH-1:PRODUCT_WIDTH];
  assign high_at_least = high == LEAST[SUM_WIDTH-1:PRODUCT_WIDTH];

  // Select
  // A carry with a non-negative product moves the high part up; no carry with a negative product
  // moves it down. Any other pair leaves it.
  logic step_up;
  logic step_down;

  assign step_up   = low_carry & ~product[PRODUCT_WIDTH-1];
  assign step_down = ~low_carry & product[PRODUCT_WIDTH-1];

  always_comb begin
    next = {high, low};
    if (step_up) begin
      next = high_at_most ? MOST : {high_up, low};
    end else if (step_down) begin
      next = high_at_least ? LEAST : {high_down, low};
    end
  end

endmodule
