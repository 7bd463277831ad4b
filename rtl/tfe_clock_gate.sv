// Clock gate with scan test enable; open in every reset cycle
module tfe_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate, so that banks without a reset also take their clock while reset is high.
  logic latch_enable;

  assign latch_enable = enable | reset;

  // The kit cell is instantiated rather than modelled so that simulation and gates see the same latch.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (latch_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
