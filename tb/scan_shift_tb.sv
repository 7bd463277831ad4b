`timescale 1ns / 1ps

// Scan shift through every chain of a layout netlist
module scan_shift_tb;

  // Chain lengths and polarities traced from the netlist
  `include "scan_chains.svh"

  localparam int MARKER_STEP = 8;
  localparam real BALANCE = 1.10;

  real period_ns = 10.0;

  logic        clk_core = 1'b0;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic        s_axis_tready;
  logic [63:0] upd_data;
  logic        upd_valid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;

  tfe dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .upd_data      (upd_data),
    .upd_valid     (upd_valid),
    .upd_ready     (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(period_ns / 2) clk_core = ~clk_core;

  // Flush pattern
  // An alternating half fills the longest chain, then a half of zeros with one
  // marker per chain flushes it. The markers sit at different cycles so that a
  // chain that reaches another chain's output is caught.
  int longest;
  int cycles;

  function automatic int marker_cycle(int chain);
    return longest + MARKER_STEP * chain + 4;
  endfunction

  function automatic logic pattern(int chain, int cycle);
    if (cycle < longest) return cycle[0];
    return cycle == marker_cycle(chain);
  endfunction

  // Shift and compare
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int measured [CHAINS];
  int zeros [CHAINS];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = 2 * longest + MARKER_STEP * CHAINS + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured[chain] = -1;
      zeros[chain] = 0;
    end

    // The outputs are read before each shift edge, so cycle k shows the
    // chain after k shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[chain] ^ CHAIN_INVERTED[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain]);
          if (seen !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end

        // Marker: the first one after three zeros, which the alternating half never gives
        if (measured[chain] < 0 && cycle > marker_cycle(chain)) begin
          if (seen === 1'b1 && zeros[chain] >= 3) measured[chain] = cycle - marker_cycle(chain);
          zeros[chain] = seen === 1'b0 ? zeros[chain] + 1 : 0;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    report();
    $finish;
  end

  // Results
  // Balance is judged on the traced lengths, which a working chain's marker
  // has just confirmed.
  task automatic report();
    int broken;
    int shortest;
    broken = 0;
    shortest = longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: traced %0d flops, marker after %0d shifts, %0d mismatches%s", chain,
               CHAIN_LENGTH[chain], measured[chain], mismatches[chain],
               mismatches[chain] > 0 ? $sformatf(" from cycle %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0 || measured[chain] != CHAIN_LENGTH[chain]) broken++;
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
    end
    $display("shift: %0d cycles at %0.1f ns, chains of %0d to %0d flops", cycles, period_ns, shortest,
             longest);
    if (broken > 0) $display("SHIFT FAIL: %0d of %0d chains broken or misordered", broken, CHAINS);
    if (longest > BALANCE * shortest) $display("SHIFT FAIL: chains differ by more than 10%%");
    if (broken == 0 && longest <= BALANCE * shortest) $display("SHIFT PASS");
  endtask

endmodule
