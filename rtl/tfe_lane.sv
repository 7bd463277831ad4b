// One correlator lane at one delay hypothesis of the grid.
// Each job selects one interpolator and one replica delay, multiplies by the 2-bit replica and
// accumulates 512 complex products into saturating 30-bit sums. The accumulator reloads with the
// first product of the next job in the same cycle, so lanes never idle between users.
module tfe_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        select_clk,

  input  logic [1:0]  grid_p0,
  input  logic        rep_load,
  input  logic [15:0] rep_data,
  input  logic [3:0]  rep_valid,
  input  logic [3:0]  rep_first,
  input  logic [3:0]  rep_last,

  input  logic [63:0] z_i,
  input  logic [63:0] z_q,
  input  logic        z_first,

  output logic [29:0] sum_i,
  output logic [29:0] sum_q,
  output logic        sum_done
);

  // Per-job grid position
  // select_clk is clk_stream gated by rep_load, one gate in the top for the selects of every lane.
  logic [3:0] grid_offset;
  logic [1:0] phase_select;
  logic [1:0] delay_select;

  assign grid_offset = {2'b00, grid_p0} + 4'(LANE);

  always_ff @(posedge select_clk) begin
    phase_select <= grid_offset[1:0];
    delay_select <= grid_offset[3:2];
  end

  // Far end of the interpolator and replica hops
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [3:0]         code;
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;

  always_ff @(posedge clk) begin
    sample_i <= z_i[16*phase_select +: 16];
    sample_q <= z_q[16*phase_select +: 16];
    code     <= rep_data[4*delay_select +: 4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= rep_valid[delay_select];
      sample_first <= rep_first[delay_select];
      sample_last  <= rep_last[delay_select];
    end
  end

  // Replica multiply
  // Codes 0 to 3 stand for +1, +3, -1 and -3, with I in bits [1:0] and Q in bits [3:2].
  logic signed [17:0] single_i;
  logic signed [17:0] single_q;
  logic signed [17:0] triple_i;
  logic signed [17:0] triple_q;
  logic signed [17:0] scaled_ii;
  logic signed [17:0] scaled_qq;
  logic signed [17:0] scaled_qi;
  logic signed [17:0] scaled_iq;
  logic signed [18:0] term_ii;
  logic signed [18:0] term_qq;
  logic signed [18:0] term_qi;
  logic signed [18:0] term_iq;

  assign single_i = 18'(sample_i);
  assign single_q = 18'(sample_q);
  assign triple_i = single_i + (single_i <<< 1);
  assign triple_q = single_q + (single_q <<< 1);

  assign scaled_ii = code[0] ? triple_i : single_i;
  assign scaled_qi = code[0] ? triple_q : single_q;
  assign scaled_qq = code[2] ? triple_q : single_q;
  assign scaled_iq = code[2] ? triple_i : single_i;

  assign term_ii = code[1] ? -19'(scaled_ii) : 19'(scaled_ii);
  assign term_qi = code[1] ? -19'(scaled_qi) : 19'(scaled_qi);
  assign term_qq = code[3] ? -19'(scaled_qq) : 19'(scaled_qq);
  assign term_iq = code[3] ? -19'(scaled_iq) : 19'(scaled_iq);

  logic signed [18:0] product_i;
  logic signed [18:0] product_q;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk) begin
    product_i <= term_ii + term_qq;
    product_q <= term_qi - term_iq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_first <= sample_first;
      product_last  <= sample_last;
    end
  end

  // Saturating accumulate with reload
  logic signed [29:0] next_i;
  logic signed [29:0] next_q;

  tfe_accumulate #(
    .SUM_WIDTH     (30),
    .PRODUCT_WIDTH (19)
  ) u_accumulate_i (
    .sum     (sum_i),
    .product (product_i),
    .next    (next_i)
  );

  tfe_accumulate #(
    .SUM_WIDTH     (30),
    .PRODUCT_WIDTH (19)
  ) u_accumulate_q (
    .sum     (sum_q),
    .product (product_q),
    .next    (next_q)
  );

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= product_first ? 30'(product_i) : next_i;
      sum_q <= product_first ? 30'(product_q) : next_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid & product_last;
    end
  end

  // Alignment checks
  initial begin
    assert (LANE >= 0 && LANE < LANES && LANES >= 6 && LANES <= 12);
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rep_valid[0] && rep_first[0]) || z_first);
      assert (!rep_load || rep_valid == 4'b0000);
    end
  end

endmodule
