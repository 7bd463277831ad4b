`timescale 1ns / 1ps

// Power-on reset of a netlist from an unknown or random start, then a capture before any configuration
module reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int ACTED_EDGE = 4;
  localparam int READY_WAIT = 8;
  localparam int READY_LIMIT = 3;
  localparam int SAMPLE_SPACING = 3;
  localparam int QUIET_CYCLES = 5000;

  real period_ns = 0.9042;
  string start_kind = "unknown";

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
  // Control outputs must be known from the acted edge on. The valids, tlast
  // and tuser must also stay 0, because no configuration is sent and so no
  // beat may ever leave. Data outputs carry meaning only with a valid, and
  // scan_out follows functional flops while scan_en is low: those are counted.
  localparam int OUTPUTS = 8;
  localparam int CONTROLS = 5;
  string names [OUTPUTS] = '{"s_axis_tready", "upd_valid", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                             "upd_data", "m_axis_tdata", "scan_out"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int set [CONTROLS];
  int first_set [CONTROLS];
  int ready_dropped = 0;
  bit ready_seen = 1'b0;

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
    end
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      set[output_index] = 0;
      first_set[output_index] = -1;
    end
  end

  always @(negedge clk_core) begin
    if (edges >= ACTED_EDGE) begin
      logic [OUTPUTS-1:0] bad;
      logic [CONTROLS-1:1] high;
      bad = {$isunknown(scan_out), $isunknown(m_axis_tdata), $isunknown(upd_data), $isunknown(m_axis_tuser),
             $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid), $isunknown(upd_valid),
             $isunknown(s_axis_tready)};
      high = {m_axis_tuser !== 1'b0, m_axis_tlast !== 1'b0, m_axis_tvalid !== 1'b0, upd_valid !== 1'b0};
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (bad[output_index]) begin
          if (unknown[output_index] == 0) first_unknown[output_index] = edges;
          unknown[output_index]++;
        end
      end
      for (int output_index = 1; output_index < CONTROLS; output_index++) begin
        if (high[output_index]) begin
          if (set[output_index] == 0) first_set[output_index] = edges;
          set[output_index]++;
        end
      end

      // s_axis_tready is 0 in reset and high for good once it has risen
      if (rst_core_n === 1'b0) begin
        if (s_axis_tready !== 1'b0) begin
          if (set[0] == 0) first_set[0] = edges;
          set[0]++;
        end
      end else if (s_axis_tready === 1'b1) begin
        ready_seen = 1'b1;
      end else if (ready_seen) begin
        ready_dropped++;
      end
    end
  end

  // The start state, seen at the scan outputs before the first edge
  logic [15:0] scan_at_start;
  bit start_as_asked;

  initial begin
    #(period_ns / 4);
    scan_at_start = scan_out;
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
    void'($value$plusargs("start=%s", start_kind));

    // Reset at its minimum length with the inputs idle
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    ready_after = 0;
    while (s_axis_tready !== 1'b1 && ready_after < READY_WAIT) begin
      @(negedge clk_core);
      ready_after++;
    end
    $display("reset: %0d cycles low from a start %s, s_axis_tready high %0d cycles after release",
             RESET_CYCLES, start_kind, ready_after);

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
    string failed_names;
    failed_names = "";

    // A four-state run starts unknown, a random one known with both values
    case (start_kind)
      "unknown":       start_as_asked = (scan_at_start ^ scan_at_start) === 16'hxxxx;
      "random":        start_as_asked = !$isunknown(scan_at_start) && scan_at_start != '0 && scan_at_start != '1;
      "ones", "zeros": start_as_asked = !$isunknown(scan_at_start);
      default:         start_as_asked = 1'b0;
    endcase
    $display("reset: scan_out before the first edge %b, start %s %s", scan_at_start, start_kind,
             start_as_asked ? "as asked" : "NOT as asked");

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      bit judged = output_index < CONTROLS;
      string text;
      text = $sformatf("reset: %s unknown in %0d cycles", names[output_index], unknown[output_index]);
      if (unknown[output_index] > 0)
        text = {text, $sformatf(", first at edge %0d", first_unknown[output_index])};
      if (judged && output_index > 0)
        text = {text, $sformatf(", not 0 in %0d", set[output_index])};
      if (judged && output_index == 0)
        text = {text, $sformatf(", not 0 in reset in %0d, low after rising in %0d", set[0], ready_dropped)};
      if (judged && set[output_index] > 0)
        text = {text, $sformatf(", first at edge %0d", first_set[output_index])};
      text = {text, judged ? " (control)" : " (data, counted only)"};
      $display("%s", text);
      if (judged && (unknown[output_index] > 0 || set[output_index] > 0 || (output_index == 0 && ready_dropped > 0)))
        failed_names = {failed_names, " ", names[output_index]};
    end
    $display("reset: %0d edges", edges);

    if (!start_as_asked) begin
      $display("RESET FAIL: the start state is not %s", start_kind);
    end else if (ready_after > READY_LIMIT) begin
      $display("RESET FAIL: s_axis_tready %s", ready_after >= READY_WAIT ? "never rose" :
               $sformatf("rose %0d cycles after release, %0d allowed", ready_after, READY_LIMIT));
    end else if (failed_names != "") begin
      $display("RESET FAIL: control outputs unknown or not at their reset value:%s", failed_names);
    end else begin
      $display("RESET PASS");
    end
  endtask

endmodule
