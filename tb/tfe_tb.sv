`timescale 1ns / 1ps

// Self-checking top-level testbench of the TFE
module tfe_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam int QUIET_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int HOLD_CYCLES = 40000;
  localparam int LONGEST_JOB_MIN = 20000;
  localparam int STALL_CYCLES = 4000;

  localparam int UPDATES = 0;
  localparam int RECORDS = 1;
  localparam int REPLIES = 2;

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_dir = "";
  string ready_mode = "always";
  int seed = 1;
  real period_ns = 0.9042;
  int power_on_cycles = 16;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] upd_data;
  logic        upd_valid;
  logic        upd_ready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .upd_ready     (upd_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  logic [63:0] stim [STIM_DEPTH];
  logic [79:0] upd_file [EXPECT_DEPTH];
  logic [79:0] res_file [EXPECT_DEPTH];
  logic [31:0] count_file [3];

  int stim_count = 0;
  int upd_count = 0;
  int res_count = 0;
  int stim_resets = 0;
  longint stim_cycles = 0;
  longint reset_ahead [STIM_DEPTH];

  // Expected streams, split from the files
  logic [79:0] expected [3][EXPECT_DEPTH];
  int file_line [3][EXPECT_DEPTH];
  bit reply_header [EXPECT_DEPTH];
  int stream_length [3] = '{0, 0, 0};
  int position [3] = '{0, 0, 0};
  int beats_seen [3] = '{0, 0, 0};
  int point_choice [256];
  string stream_name [3] = '{"update", "record", "reply"};
  string stream_file [3] = '{"upd.hex", "res.hex", "res.hex"};

  // Bench state
  longint cycle = 0;
  longint cycle_limit = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit loaded = 1'b0;
  int stim_position = 0;
  bit stim_reset_pending = 1'b0;

  int reset_low_cycles = 0;
  localparam longint NO_RESET = longint'(1) << 62;
  longint reset_due = NO_RESET;
  int cycles_since_release = 0;
  bit reset_acted = 1'b0;
  bit awaiting_ready = 1'b0;
  bit ingress_taken = 1'b0;
  bit reply_open = 1'b0;
  bit figure_next = 1'b0;
  bit figure_seen = 1'b0;
  logic [63:0] figure_word = '0;

  logic        last_s_valid = 1'b0;
  logic        last_s_ready = 1'b0;
  logic [36:0] last_s_beat = '0;
  logic        last_upd_valid = 1'b0;
  logic        last_upd_ready = 1'b0;
  logic [63:0] last_upd_data = '0;
  logic        last_m_valid = 1'b0;
  logic        last_m_ready = 1'b0;
  logic [65:0] last_m_beat = '0;

  // Reporting

  task automatic report_error(string message);
    if (finished)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("ERROR: %0d errors, stopping", errors);
      finish_run();
      return;
    end
  endtask

  function automatic string field(string name, logic [63:0] expected_word, logic [63:0] seen_word,
                                  int msb, int lsb, bit is_signed);
    logic [63:0] mask;
    longint expected_value;
    longint seen_value;
    int width = msb - lsb + 1;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    expected_value = longint'((expected_word >> lsb) & mask);
    seen_value = longint'((seen_word >> lsb) & mask);
    if (expected_value == seen_value)
      return "";
    if (is_signed && width < 64) begin
      if (expected_value[width-1])
        expected_value = expected_value - (longint'(1) << width);
      if (seen_value[width-1])
        seen_value = seen_value - (longint'(1) << width);
    end
    return $sformatf(" %s[%0d:%0d] expected %0d seen %0d;", name, msb, lsb, expected_value, seen_value);
  endfunction

  function automatic string differences(int stream, bit header, logic [63:0] e, logic [63:0] s);
    string text = "";
    if (stream == UPDATES) begin
      text = {text, field("frequency word", e, s, 31, 0, 1)};
      text = {text, field("delay", e, s, 47, 32, 1)};
      text = {text, field("user", e, s, 53, 48, 0)};
      text = {text, field("frequency valid", e, s, 54, 54, 0)};
      text = {text, field("seed", e, s, 55, 55, 0)};
      text = {text, field("zero", e, s, 63, 56, 0)};
    end else if (stream == RECORDS && e[63:56] == 8'd2) begin
      text = {text, field("seeded delay", e, s, 15, 0, 1)};
      text = {text, field("best hypothesis", e, s, 31, 16, 0)};
      text = {text, field("quality", e, s, 39, 32, 0)};
      text = {text, field("user", e, s, 45, 40, 0)};
      text = {text, field("zero", e, s, 47, 46, 0)};
      text = {text, field("lane", e, s, 51, 48, 0)};
      text = {text, field("zero", e, s, 55, 52, 0)};
      text = {text, field("kind", e, s, 63, 56, 0)};
    end else if (stream == RECORDS) begin
      text = {text, field("timing error", e, s, 15, 0, 1)};
      text = {text, field("frequency error", e, s, 31, 16, 1)};
      text = {text, field("quality", e, s, 39, 32, 0)};
      text = {text, field("user", e, s, 45, 40, 0)};
      text = {text, field("frequency valid", e, s, 46, 46, 0)};
      text = {text, field("window clipped", e, s, 47, 47, 0)};
      text = {text, field("peak lane", e, s, 51, 48, 0)};
      text = {text, field("zero", e, s, 55, 52, 0)};
      text = {text, field("kind", e, s, 63, 56, 0)};
    end else if (header) begin
      text = {text, field("command", e, s, 3, 0, 0)};
      text = {text, field("user", e, s, 9, 4, 0)};
      text = {text, field("status", e, s, 11, 10, 0)};
      text = {text, field("target", e, s, 15, 12, 0)};
      text = {text, field("zero", e, s, 63, 16, 0)};
    end else begin
      text = {text, field("data word low", e, s, 31, 0, 0)};
      text = {text, field("data word high", e, s, 63, 32, 0)};
    end
    return text;
  endfunction

  function automatic string describe_expected(int stream, int index);
    logic [79:0] line = expected[stream][index];
    string notes = "";
    if (line[66])
      notes = {notes, ", data don't care"};
    if (line[69:68] != 0)
      notes = {notes, $sformatf(", sweep point %0d", line[79:72])};
    return $sformatf("%s %0d (%s line %0d: %h%s)", stream_name[stream], index, stream_file[stream],
                     file_line[stream][index], line[63:0], notes);
  endfunction

  // Case loading

  function automatic int count_lines(string path);
    int handle;
    int lines = 0;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(text, handle) != 0) begin
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] != " " && text[i] != "\n" && text[i] != "\r" && text[i] != "\t") begin
          lines++;
          break;
        end
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case();
    int lines [3];
    int markers_upd = 0;
    int markers_res = 0;
    string names [3] = '{"stim.hex", "upd.hex", "res.hex"};

    if (count_lines({case_dir, "/count.hex"}) != 3) begin
      report_error($sformatf("case %s: %s/count.hex missing or not 3 lines", case_name, case_dir));
      finish_run();
      return;
    end
    $readmemh({case_dir, "/count.hex"}, count_file);
    for (int f = 0; f < 3; f++) begin
      lines[f] = count_lines({case_dir, "/", names[f]});
      if (lines[f] < 0) begin
        report_error($sformatf("case %s: %s/%s missing", case_name, case_dir, names[f]));
        finish_run();
        return;
      end
      if (lines[f] != int'(count_file[f])) begin
        report_error($sformatf("case %s: %s has %0d lines, count.hex says %0d",
                               case_name, names[f], lines[f], count_file[f]));
        finish_run();
        return;
      end
    end
    stim_count = lines[0];
    upd_count = lines[1];
    res_count = lines[2];
    if (stim_count == 0 || stim_count > STIM_DEPTH || upd_count > EXPECT_DEPTH || res_count > EXPECT_DEPTH) begin
      report_error($sformatf("case %s: sizes %0d/%0d/%0d empty or beyond the bench's arrays",
                             case_name, stim_count, upd_count, res_count));
      finish_run();
      return;
    end

    // Any line left at the fill value was not read
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      upd_file[i] = '1;
      res_file[i] = '1;
    end
    $readmemh({case_dir, "/stim.hex"}, stim);
    if (upd_count > 0)
      $readmemh({case_dir, "/upd.hex"}, upd_file);
    if (res_count > 0)
      $readmemh({case_dir, "/res.hex"}, res_file);

    // Stimulus
    for (int i = 0; i < stim_count; i++) begin
      if (stim[i][39:38] != 0) begin
        report_error($sformatf("case %s: stim.hex line %0d has reserved bits set (%h)", case_name, i + 1, stim[i]));
        finish_run();
        return;
      end
      if (stim[i][37]) begin
        if (stim[i][63:48] < 4) begin
          report_error($sformatf("case %s: stim.hex line %0d resets for %0d cycles, below the minimum of 4",
                                 case_name, i + 1, stim[i][63:48]));
          finish_run();
          return;
        end
        stim_resets++;
        stim_cycles += stim[i][63:48] + stim[i][47:40];
      end else begin
        stim_cycles += stim[i][63:48] + 1 + stim[i][47:40];
      end
    end

    // Updates and result beats
    for (int i = 0; i < upd_count; i++) begin
      if (upd_file[i][71:70] != 0 || upd_file[i][65:64] != 0) begin
        report_error($sformatf("case %s: upd.hex line %0d has reserved bits set", case_name, i + 1));
        finish_run();
        return;
      end
      if (upd_file[i][67])
        markers_upd++;
      expected[UPDATES][stream_length[UPDATES]] = upd_file[i];
      file_line[UPDATES][stream_length[UPDATES]] = i + 1;
      stream_length[UPDATES]++;
    end
    for (int i = 0; i < res_count; i++) begin
      int stream;
      if (res_file[i][71:70] != 0) begin
        report_error($sformatf("case %s: res.hex line %0d has reserved bits set", case_name, i + 1));
        finish_run();
        return;
      end
      if (res_file[i][67]) begin
        markers_res++;
        for (int s = RECORDS; s <= REPLIES; s++) begin
          expected[s][stream_length[s]] = res_file[i];
          file_line[s][stream_length[s]] = i + 1;
          stream_length[s]++;
        end
        continue;
      end
      stream = res_file[i][64] ? REPLIES : RECORDS;
      expected[stream][stream_length[stream]] = res_file[i];
      file_line[stream][stream_length[stream]] = i + 1;
      stream_length[stream]++;
    end
    if (markers_upd != stim_resets || markers_res != stim_resets) begin
      report_error($sformatf("case %s: %0d resets in stim.hex but %0d markers in upd.hex and %0d in res.hex",
                             case_name, stim_resets, markers_upd, markers_res));
      finish_run();
      return;
    end

    // Alternatives come in pairs, A then B of one sweep point
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < stream_length[s]; i++) begin
        logic [79:0] line = expected[s][i];
        if (line[69:68] == 2'b00)
          continue;
        if (line[69:68] != 2'b01 || i + 1 >= stream_length[s] || expected[s][i+1][69:68] != 2'b10 ||
            expected[s][i+1][79:72] != line[79:72] || line[79:72] == 0 || line[67]) begin
          report_error($sformatf("case %s: %s is not an A line followed by its B line",
                                 case_name, describe_expected(s, i)));
          finish_run();
          return;
        end
        i++;
      end
    end

    // Reply headers, for the field names in messages
    begin
      bit next_is_header = 1'b1;
      for (int i = 0; i < stream_length[REPLIES]; i++) begin
        if (expected[REPLIES][i][67]) begin
          next_is_header = 1'b1;
          continue;
        end
        reply_header[i] = next_is_header;
        next_is_header = expected[REPLIES][i][65];
      end
    end

    // Cycles from the start of each line to the next reset, for +ready=reset
    begin
      longint ahead = -1;
      for (int i = stim_count - 1; i >= 0; i--) begin
        if (stim[i][37])
          ahead = longint'(stim[i][47:40]);
        else if (ahead >= 0)
          ahead += stim[i][63:48] + 1 + stim[i][47:40];
        reset_ahead[i] = ahead;
      end
    end

    cycle_limit = longint'(power_on_cycles) + stim_cycles + longint'(DRAIN_CYCLES);
    $display("case %s: %0d stimulus lines (%0d cycles, %0d resets), %0d updates, %0d records, %0d replies expected",
             case_name, stim_count, stim_cycles, stim_resets, upd_count - stim_resets,
             stream_length[RECORDS] - stim_resets, stream_length[REPLIES] - stim_resets);
    loaded = 1'b1;
  endtask

  // Comparison

  function automatic bit beat_matches(int stream, logic [79:0] line, logic [63:0] data, logic last);
    if (!line[66] && line[63:0] != data)
      return 1'b0;
    if (stream != UPDATES && line[65] != last)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_beat(int stream, logic [63:0] data, logic last);
    int index = position[stream];
    logic [79:0] line;
    beats_seen[stream]++;

    if (index >= stream_length[stream] || expected[stream][index][67]) begin
      report_error($sformatf("case %s: unexpected %s beat %0d (%h, last %0d) after %0d expected in this segment",
                             case_name, stream_name[stream], beats_seen[stream] - 1, data, last, index));
      return;
    end
    line = expected[stream][index];

    if (line[68]) begin
      logic [79:0] other = expected[stream][index + 1];
      int point = line[79:72];
      bit match_a = beat_matches(stream, line, data, last);
      bit match_b = beat_matches(stream, other, data, last);
      position[stream] = index + 2;
      if (point_choice[point] == 0) begin
        if (match_a && !match_b)
          point_choice[point] = 1;
        else if (match_b && !match_a)
          point_choice[point] = 2;
        else if (!match_a && !match_b)
          report_error($sformatf("case %s: %s beat %h matches neither outcome of sweep point %0d; against A:%s against B:%s",
                                 case_name, describe_expected(stream, index), data, point,
                                 differences(stream, 1'b0, line[63:0], data),
                                 differences(stream, 1'b0, other[63:0], data)));
      end else if (point_choice[point] == 1 && !match_a) begin
        report_error($sformatf("case %s: %s beat %h breaks outcome A, which sweep point %0d showed earlier:%s",
                               case_name, describe_expected(stream, index), data, point,
                               differences(stream, 1'b0, line[63:0], data)));
      end else if (point_choice[point] == 2 && !match_b) begin
        report_error($sformatf("case %s: %s beat %h breaks outcome B, which sweep point %0d showed earlier:%s",
                               case_name, describe_expected(stream, index + 1), data, point,
                               differences(stream, 1'b0, other[63:0], data)));
      end
      return;
    end

    position[stream] = index + 1;
    if (!beat_matches(stream, line, data, last)) begin
      string text = differences(stream, stream == REPLIES && reply_header[index], line[63:0], data);
      if (stream != UPDATES && line[65] != last)
        text = {text, $sformatf(" last expected %0d seen %0d;", line[65], last)};
      report_error($sformatf("case %s: %s mismatch, seen %h:%s", case_name, describe_expected(stream, index),
                             data, text));
    end
  endtask

  // Each reset in the stimulus starts the next segment of every stream
  task automatic skip_to_next_segment();
    for (int s = 0; s < 3; s++) begin
      while (position[s] < stream_length[s] && !expected[s][position[s]][67])
        position[s]++;
      if (position[s] >= stream_length[s])
        report_error($sformatf("case %s: no reset marker left in the %s stream", case_name, stream_name[s]));
      else
        position[s]++;
    end
  endtask

  function automatic bit all_consumed();
    for (int s = 0; s < 3; s++)
      if (position[s] < stream_length[s])
        return 1'b0;
    return 1'b1;
  endfunction

  // Monitor
  // Tasks are inlined with all their locals into the calling block in Verilator, which made the bench cost
  // more than the design. The block below only samples and flags, and a second block runs when needed.

  localparam int TREADY_IN_RESET = 0;
  localparam int UPD_VALID_IN_RESET = 1;
  localparam int M_VALID_IN_RESET = 2;
  localparam int TREADY_LATE = 3;
  localparam int INGRESS_CHANGED = 4;
  localparam int UPD_DROPPED = 5;
  localparam int UPD_CHANGED = 6;
  localparam int M_DROPPED = 7;
  localparam int M_CHANGED = 8;
  localparam int CONTROL_UNKNOWN = 9;
  localparam int UPD_UNKNOWN = 10;
  localparam int M_UNKNOWN = 11;
  localparam int WATCHDOG = 12;
  localparam int RESULT_FLAGS = 13;

  event cycle_event;
  logic [13:0] faults = '0;
  bit reset_edge = 1'b0;
  bit segment_jump = 1'b0;
  int withdrawn [3] = '{0, 0, 0};
  bit upd_take = 1'b0;
  bit m_take = 1'b0;
  int seen_since_release = 0;
  int seen_low_cycles = 0;
  logic [63:0] seen_upd_data = '0;
  logic [65:0] seen_m_beat = '0;
  logic [63:0] before_upd_data = '0;
  logic [65:0] before_m_beat = '0;
  logic [4:0] seen_control = '0;
  bit result_beat_since_reset = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    ingress_taken = 1'b0;
    reset_edge = 1'b0;
    segment_jump = 1'b0;
    faults = '0;
    upd_take = 1'b0;
    m_take = 1'b0;

    // Reset tracking, counted in samples of rst_core_n
    if (!rst_core_n) begin
      reset_low_cycles++;
      cycles_since_release = 0;
    end else begin
      if (reset_low_cycles > 0) begin
        cycles_since_release = 0;
        awaiting_ready = 1'b1;
      end
      reset_low_cycles = 0;
      cycles_since_release++;
    end

    // Beats that a reset finds held
    if (reset_low_cycles == 1 && reset_acted && loaded) begin
      if (upd_valid === 1'b1 && upd_ready !== 1'b1)
        withdrawn[UPDATES]++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1)
        withdrawn[m_axis_tuser ? REPLIES : RECORDS]++;
    end

    // The port register and one more register put three edges between rst_core_n and the outputs
    if (reset_low_cycles == 4) begin
      reset_acted = 1'b1;
      result_beat_since_reset = 1'b0;
      reset_edge = 1'b1;
      segment_jump = stim_reset_pending;
      stim_reset_pending = 1'b0;
      reset_due = NO_RESET;
    end

    if (reset_acted && loaded && !finished) begin
      faults[TREADY_IN_RESET] = reset_low_cycles >= 3 && s_axis_tready;
      faults[UPD_VALID_IN_RESET] = (reset_low_cycles >= 4 || awaiting_ready) && upd_valid;
      faults[M_VALID_IN_RESET] = (reset_low_cycles >= 4 || awaiting_ready) && m_axis_tvalid;
      faults[TREADY_LATE] = reset_low_cycles == 0 && cycles_since_release > 3 && !s_axis_tready;
      faults[INGRESS_CHANGED] = last_s_valid && !last_s_ready &&
                                (!s_axis_tvalid || {s_axis_tlast, s_axis_tuser, s_axis_tdata} != last_s_beat);
      faults[UPD_DROPPED] = reset_low_cycles == 0 && last_upd_valid && !last_upd_ready && !upd_valid;
      faults[UPD_CHANGED] = reset_low_cycles == 0 && last_upd_valid && !last_upd_ready && upd_valid &&
                            upd_data != last_upd_data;
      faults[M_DROPPED] = reset_low_cycles == 0 && last_m_valid && !last_m_ready && !m_axis_tvalid;
      faults[M_CHANGED] = reset_low_cycles == 0 && last_m_valid && !last_m_ready && m_axis_tvalid &&
                          {m_axis_tlast, m_axis_tuser, m_axis_tdata} != last_m_beat;
      faults[CONTROL_UNKNOWN] = $isunknown({s_axis_tready, upd_valid, m_axis_tvalid, m_axis_tlast, m_axis_tuser});
      faults[RESULT_FLAGS] = !result_beat_since_reset && m_axis_tvalid !== 1'b1 && {m_axis_tlast, m_axis_tuser} != 2'b00;
      faults[UPD_UNKNOWN] = upd_valid === 1'b1 && $isunknown(upd_data);
      faults[M_UNKNOWN] = m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast});
      if (reset_low_cycles == 0 && s_axis_tready)
        awaiting_ready = 1'b0;
      ingress_taken = s_axis_tvalid && s_axis_tready;
      upd_take = upd_valid && upd_ready;
      m_take = m_axis_tvalid && m_axis_tready;
    end
    faults[WATCHDOG] = loaded && !finished && cycle > cycle_limit;

    if (reset_edge || faults != 0 || upd_take || m_take) begin
      seen_since_release = cycles_since_release;
      seen_low_cycles = reset_low_cycles;
      seen_upd_data = upd_data;
      seen_m_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      before_upd_data = last_upd_data;
      before_m_beat = last_m_beat;
      seen_control = {s_axis_tready, upd_valid, m_axis_tvalid, m_axis_tlast, m_axis_tuser};
      ->cycle_event;
    end

    last_s_valid = s_axis_tvalid;
    last_s_ready = s_axis_tready;
    last_s_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    last_upd_valid = upd_valid;
    last_upd_ready = upd_ready;
    last_upd_data = upd_data;
    if (reset_low_cycles == 0 && m_axis_tvalid === 1'b1)
      result_beat_since_reset = 1'b1;
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  always @(cycle_event) begin
    if (reset_edge) begin
      reply_open = 1'b0;
      figure_next = 1'b0;
      $asserton;
    end
    if (segment_jump)
      skip_to_next_segment();
    report_faults();
    if (upd_take)
      take_beat(UPDATES, seen_upd_data, 1'b0);
    if (m_take)
      take_result_beat(seen_m_beat[63:0], seen_m_beat[64], seen_m_beat[65]);
    if (faults[WATCHDOG]) begin
      report_error($sformatf("case %s: watchdog at %0d cycles, stimulus line %0d of %0d", case_name, cycle,
                             stim_position, stim_count));
      finish_run();
    end
  end

  task automatic report_faults();
    if (faults[TREADY_IN_RESET])
      report_error($sformatf("s_axis_tready high at edge %0d of a reset, where the units are already in reset",
                             seen_low_cycles));
    if (faults[UPD_VALID_IN_RESET])
      report_error("upd_valid high during reset or before s_axis_tready has risen after it");
    if (faults[M_VALID_IN_RESET])
      report_error("m_axis_tvalid high during reset or before s_axis_tready has risen after it");
    if (faults[TREADY_LATE])
      report_error($sformatf("s_axis_tready low in cycle %0d after rst_core_n rose (at most 3 allowed)",
                             seen_since_release));
    if (faults[INGRESS_CHANGED])
      report_error("bench: ingress beat changed or withdrawn before its handshake");
    if (faults[UPD_DROPPED])
      report_error($sformatf("upd_valid fell before the handshake (upd_data %h)", before_upd_data));
    if (faults[UPD_CHANGED])
      report_error($sformatf("upd_data changed before the handshake: %h then %h", before_upd_data, seen_upd_data));
    if (faults[M_DROPPED])
      report_error($sformatf("m_axis_tvalid fell before the handshake (m_axis_tdata %h)", before_m_beat[63:0]));
    if (faults[M_CHANGED])
      report_error($sformatf("m_axis beat changed before the handshake: data %h user %0d last %0d, then %h %0d %0d",
                             before_m_beat[63:0], before_m_beat[64], before_m_beat[65],
                             seen_m_beat[63:0], seen_m_beat[64], seen_m_beat[65]));
    if (faults[CONTROL_UNKNOWN])
      report_error($sformatf("unknown control output: s_axis_tready %b upd_valid %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                             seen_control[4], seen_control[3], seen_control[2], seen_control[1], seen_control[0]));
    if (faults[RESULT_FLAGS])
      report_error($sformatf("m_axis_tlast %b m_axis_tuser %b after the reset has acted and before the first result beat",
                             seen_control[1], seen_control[0]));
    if (faults[UPD_UNKNOWN])
      report_error($sformatf("unknown bits in upd_data %h", seen_upd_data));
    if (faults[M_UNKNOWN])
      report_error($sformatf("unknown bits in the result beat %h user %b last %b", seen_m_beat[63:0],
                             seen_m_beat[64], seen_m_beat[65]));
  endtask

  task automatic take_result_beat(logic [63:0] data, logic user, logic last);
    if (reply_open && !user)
      report_error($sformatf("record %h sent between the two beats of a reply", data));
    if (user) begin
      if (figure_next) begin
        figure_word = data;
        figure_seen = 1'b1;
      end
      figure_next = !last && data[3:0] == 4'd5 && data[15:12] == 4'd6;
      reply_open = !last;
    end else if (test_name == "doppler" && data[63:56] == 8'd1 && data[46]) begin
      if ($signed(data[31:16]) > 1 || $signed(data[31:16]) < -1)
        report_error($sformatf("user %0d reports %0d Hz under constant Doppler (at most 1 Hz allowed)",
                               data[45:40], $signed(data[31:16])));
    end
    take_beat(user ? REPLIES : RECORDS, data, last);
  endtask

  // Egress ready patterns

  int ready_pattern = 0;
  int ready_gap [2] = '{0, 0};
  int hold_count = 0;

  always @(negedge clk_core) begin
    if (ready_pattern == 1) begin
      upd_ready <= 1'($urandom_range(0, 1));
      m_axis_tready <= 1'($urandom_range(0, 1));
    end else if (ready_pattern == 2) begin
      // One cycle high, then low for 1 to 3 cycles
      for (int p = 0; p < 2; p++) begin
        if (ready_gap[p] == 0)
          ready_gap[p] = $urandom_range(2, 4);
        ready_gap[p]--;
      end
      upd_ready <= (ready_gap[0] == 0);
      m_axis_tready <= (ready_gap[1] == 0);
    end else if (ready_pattern == 3) begin
      // Update port low until HOLD_CYCLES after the first update appears
      if (hold_count > 0 || (reset_acted && upd_valid))
        hold_count++;
      upd_ready <= (hold_count > HOLD_CYCLES);
    end else if (ready_pattern == 4) begin
      // Both ports low from STALL_CYCLES before each reset of the stimulus until it has acted
      upd_ready <= (reset_due - cycle > STALL_CYCLES);
      m_axis_tready <= (reset_due - cycle > STALL_CYCLES);
    end
  end

  // Clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Stimulus, driven on the falling edge

  typedef enum {STOPPED, POWER_ON, RESET_GAP, RESETTING, WAITING, OFFERING, DONE} driver_state_t;
  driver_state_t driver_state = STOPPED;
  int countdown = 0;
  int repeats_left = 0;

  task automatic start_entry();
    logic [63:0] entry;
    s_axis_tvalid = 1'b0;
    if (stim_position >= stim_count) begin
      driver_state = DONE;
      return;
    end
    entry = stim[stim_position];
    reset_due = reset_ahead[stim_position] < 0 ? NO_RESET : cycle + reset_ahead[stim_position];
    if (entry[37] && entry[47:40] != 0) begin
      countdown = int'(entry[47:40]);
      driver_state = RESET_GAP;
    end else if (entry[37]) begin
      start_reset(entry);
    end else if (entry[63:48] != 0) begin
      countdown = int'(entry[63:48]);
      driver_state = WAITING;
    end else begin
      offer_beat(entry);
    end
  endtask

  task automatic start_reset(logic [63:0] entry);
    rst_core_n = 1'b0;
    stim_reset_pending = 1'b1;
    countdown = int'(entry[63:48]);
    driver_state = RESETTING;
  endtask

  task automatic offer_beat(logic [63:0] entry);
    s_axis_tdata = entry[31:0];
    s_axis_tuser = entry[35:32];
    s_axis_tlast = entry[36];
    s_axis_tvalid = 1'b1;
    repeats_left = int'(entry[47:40]);
    driver_state = OFFERING;
  endtask

  always @(negedge clk_core) begin
    if (!finished) begin
      case (driver_state)
        POWER_ON: begin
          countdown--;
          if (countdown == 0) begin
            rst_core_n = 1'b1;
            start_entry();
          end
        end
        RESET_GAP: begin
          countdown--;
          if (countdown == 0)
            start_reset(stim[stim_position]);
        end
        RESETTING: begin
          countdown--;
          if (countdown == 0) begin
            rst_core_n = 1'b1;
            stim_position++;
            start_entry();
          end
        end
        WAITING: begin
          countdown--;
          if (countdown == 0)
            offer_beat(stim[stim_position]);
        end
        OFFERING: begin
          if (ingress_taken && repeats_left > 0) begin
            repeats_left--;
          end else if (ingress_taken) begin
            stim_position++;
            start_entry();
          end
        end
        default: ;
      endcase
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int s = 0; s < 3; s++) begin
      $display("%s stream: %0d beats seen, %0d of %0d expected lines consumed", stream_name[s], beats_seen[s],
               position[s], stream_length[s]);
      if (position[s] < stream_length[s] && errors < ERROR_LIMIT && loaded)
        $display("  next expected %s", describe_expected(s, position[s]));
    end
    if (errors == 0) begin
      $display("case %s: %0d cycles, no mismatch", case_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("case %s: %0d errors after %0d cycles", case_name, errors, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_test();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ready_pattern = (ready_mode == "random") ? 1 : (ready_mode == "single") ? 2 : (ready_mode == "hold") ? 3 :
                    (ready_mode == "reset") ? 4 : 0;
    if (ready_pattern == 3)
      upd_ready = 1'b0;
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    if (test_name inside {"reset", "reset_traffic"})
      power_on_cycles = 4;
    $display("test %s, case %s, ready %s, seed %0d, period %0.4f ns", test_name, case_name, ready_mode, seed,
             period_ns);

    if (!(test_name inside {"workload", "config_traffic", "prach_between", "egress", "window", "inflight",
                            "reset", "reset_traffic", "doppler", "grid", "overrun", "long_run"}))
      report_error($sformatf("unknown test %s", test_name));
    if (!(ready_mode inside {"always", "random", "single", "hold", "reset"}))
      report_error($sformatf("unknown ready pattern %s", ready_mode));
    if (errors == 0)
      load_case();
    if (errors != 0 || finished) begin
      finish_run();
      return;
    end

    // Power-on reset, then the stimulus
    rst_core_n = 1'b0;
    countdown = power_on_cycles;
    driver_state = POWER_ON;
    wait (driver_state == DONE || finished);

    while (!all_consumed() && !finished)
      @(negedge clk_core);
    repeat (QUIET_CYCLES) @(negedge clk_core);
    if (finished)
      return;

    // Results that only the end of the run can judge
    for (int p = 1; p < 256; p++)
      if (point_choice[p] != 0)
        $display("sweep point %0d: outcome %s", p, point_choice[p] == 1 ? "A" : "B");
    if (test_name == "workload") begin
      if (!figure_seen) begin
        report_error("workload: no reply to a read of target 6, so no throughput figures");
      end else begin
        $display("FIGURE user_cycles %0d", figure_word[31:0]);
        $display("FIGURE symbol_cycles %0d", figure_word[63:32]);
        if (figure_word[31:0] == 0 || figure_word[31:0] > 560)
          report_error($sformatf("user_cycles %0d outside 1 to 560", figure_word[31:0]));
        if (figure_word[63:32] == 0 || figure_word[63:32] > 39456)
          report_error($sformatf("symbol_cycles %0d outside 1 to 39,456", figure_word[63:32]));
      end
    end

    // With +ready=reset, each kind of beat must have been waiting at some reset
    if (stim_resets > 0)
      $display("waiting when a reset came, and withdrawn: %0d updates, %0d records, %0d replies",
               withdrawn[UPDATES], withdrawn[RECORDS], withdrawn[REPLIES]);
    if (ready_mode == "reset") begin
      for (int s = 0; s < 3; s++)
        if (withdrawn[s] == 0)
          report_error($sformatf("ready reset: no %s was waiting when a reset came", stream_name[s]));
    end

    // The held update port stops one capture's jobs for most of HOLD_CYCLES
    if (test_name == "long_run") begin
      if (ready_mode != "hold")
        report_error("long_run: the longest-job bound needs +ready=hold");
      else if (!figure_seen)
        report_error("long_run: no reply to a read of target 6");
      else if (figure_word[31:0] < LONGEST_JOB_MIN)
        report_error($sformatf("longest DMRS job %0d cycles after a %0d-cycle hold of the update port, at least %0d expected",
                               figure_word[31:0], HOLD_CYCLES, LONGEST_JOB_MIN));
      else
        $display("longest DMRS job %0d cycles", figure_word[31:0]);
    end
    finish_run();
  endtask

  // A random start state can break the design's assertions before its reset registers have loaded, so
  // they are held off until the power-on reset has acted.
  initial begin
    $assertoff;
    for (int p = 0; p < 256; p++)
      point_choice[p] = 0;
    run_test();
  end

endmodule
