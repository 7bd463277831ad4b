`timescale 1ns / 1ps

// Power-on reset of a netlist from unknown state, then a capture before any configuration
module reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int ACTED_EDGE = 4;
  localparam int READY_WAIT = 8;
  localparam int SAMPLE_SPACING = 3;
  localparam int QUIET_CYCLES = 5000;

  real period_ns = 0.9042;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] upd_data;
  logic        upd_valid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [15:0] scan_out;

  tfe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .upd_data      (upd_data),
    .upd_valid     (upd_valid),
    .upd_ready     (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(period_ns / 2) clk_core = ~clk_core;

  int edges = 0;
  always @(posedge clk_core) edges <= edges + 1;

  // Output watch
  // The valids and s_axis_tready must be known once reset has acted, and no
  // update or record may appear. m_axis_tlast and m_axis_tuser qualify a beat
  // only while m_axis_tvalid is high, and the scan outputs follow functional
  // flops while scan_en is low, so both are counted but judged only with a beat.
  localparam int WATCHED = 6;
  localparam int JUDGED = 3;
  string names [WATCHED] = '{"s_axis_tready", "upd_valid", "m_axis_tvalid", "m_axis_tlast",
                              "m_axis_tuser", "scan_out"};
  int unknown [WATCHED];
  int first_unknown [WATCHED];
  int beat_unknown = 0;
  int updates = 0;
  int records = 0;

  initial begin
    for (int output_index = 0; output_index < WATCHED; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
    end
  end

  always @(negedge clk_core) begin
    if (edges >= ACTED_EDGE) begin
      logic [WATCHED-1:0] bad;
      bad = {$isunknown(scan_out), $isunknown(m_axis_tuser), $isunknown(m_axis_tlast),
             $isunknown(m_axis_tvalid), $isunknown(upd_valid), $isunknown(s_axis_tready)};
      for (int output_index = 0; output_index < WATCHED; output_index++) begin
        if (bad[output_index]) begin
          if (unknown[output_index] == 0) first_unknown[output_index] = edges;
          unknown[output_index]++;
        end
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser})) beat_unknown++;
      if (upd_valid === 1'b1) updates++;
      if (m_axis_tvalid === 1'b1) records++;
    end
  end

  // One sample beat, held until it is taken. Inputs change and s_axis_tready
  // is read at the falling edge, where both are steady.
  task automatic send_sample(logic [2:0] marker, int index);
    logic taken;
    s_axis_tdata = {16'(index * 7), 16'(-index * 3)};
    s_axis_tuser = {marker, 1'b0};
    s_axis_tvalid = 1'b1;
    do begin
      taken = s_axis_tready === 1'b1;
      @(negedge clk_core);
    end while (!taken);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    repeat (SAMPLE_SPACING - 1) @(negedge clk_core);
  endtask

  // A symbol whose first sample carries the marker
  task automatic send_symbol(logic [2:0] marker, int samples);
    for (int index = 0; index < samples; index++) begin
      send_sample(index == 0 ? marker : 3'd0, index);
    end
  endtask

  int ready_after;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));

    // Reset at its minimum length with the inputs idle
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    ready_after = 0;
    while (s_axis_tready !== 1'b1 && ready_after < READY_WAIT) begin
      @(negedge clk_core);
      ready_after++;
    end
    $display("reset: %0d cycles low, s_axis_tready high %0d cycles after release", RESET_CYCLES,
             ready_after);

    // First and second DMRS before any configuration, samples every third cycle
    send_symbol(3'd2, 548);
    send_symbol(3'd4, 548);
    send_symbol(3'd1, 64);
    repeat (QUIET_CYCLES) @(negedge clk_core);
    report();
    $finish;
  end

  // Results
  task automatic report();
    int failed;
    failed = 0;
    for (int output_index = 0; output_index < WATCHED; output_index++) begin
      $display("reset: %s unknown in %0d cycles%s%s", names[output_index], unknown[output_index],
               unknown[output_index] > 0 ? $sformatf(", first at edge %0d", first_unknown[output_index]) : "",
               output_index < JUDGED ? "" : output_index < WATCHED - 1 ? " (judged only with a beat)" : " (not judged)");
      if (output_index < JUDGED && unknown[output_index] > 0) failed++;
    end
    $display("reset: %0d update cycles, %0d record cycles, %0d beats with unknown last or user over %0d edges",
             updates, records, beat_unknown, edges);
    if (ready_after >= READY_WAIT) begin
      $display("RESET FAIL: s_axis_tready never rose");
    end else if (failed > 0 || updates > 0 || records > 0 || beat_unknown > 0) begin
      $display("RESET FAIL: %0d control outputs unknown, %0d update and %0d record cycles", failed,
               updates, records);
    end else begin
      $display("RESET PASS");
    end
  endtask

endmodule
