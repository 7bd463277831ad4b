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

  // Directed tests: outputs as they arrive, with the edge that took them
  bit directed = 1'b0;
  int samples_taken = 0;
  longint unit_reset_cycle = -1;
  logic [63:0] updates_seen [$];
  longint update_cycles [$];
  logic [63:0] records_seen [$];
  longint record_cycles [$];
  logic [63:0] reply_headers [$];
  logic [63:0] reply_words [$];
  bit reply_whole [$];
  longint reply_cycles [$];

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

    // The units take a reset at its third edge, so samples count from zero there
    if (reset_low_cycles == 3) begin
      samples_taken = 0;
      unit_reset_cycle = cycle;
    end
    if (ingress_taken && !s_axis_tuser[0])
      samples_taken++;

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
    if (upd_take && directed) begin
      updates_seen.push_back(seen_upd_data);
      update_cycles.push_back(cycle);
    end else if (upd_take) begin
      take_beat(UPDATES, seen_upd_data, 1'b0);
    end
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
    bit header = !reply_open;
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
    if (directed)
      keep_result(data, user, header, last);
    else
      take_beat(user ? REPLIES : RECORDS, data, last);
  endtask

  // A reset can cut a reply between its beats, so each reply notes whether its last beat came
  task automatic keep_result(logic [63:0] data, logic user, bit header, logic last);
    if (!user) begin
      records_seen.push_back(data);
      record_cycles.push_back(cycle);
    end else if (header) begin
      reply_headers.push_back(data);
      reply_words.push_back('0);
      reply_whole.push_back(last);
      reply_cycles.push_back(cycle);
    end else begin
      reply_words[reply_words.size() - 1] = data;
      reply_whole[reply_whole.size() - 1] = last;
    end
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

  // Directed tests
  // These drive the ingress from tasks instead of a case file and judge what comes out at the ports,
  // so they need no model case and hold at either lane count.

  localparam int CMD_REPLICA = 1;
  localparam int CMD_USER = 2;
  localparam int CMD_PRACH = 4;
  localparam int CMD_READ = 5;
  localparam logic [3:0] PACKET = 4'b0001;
  localparam int JOB_MIN_CYCLES = 518;
  localparam int JOB_MAX_CYCLES = 560;

  function automatic logic [31:0] header(int command, int user, int fields);
    return {4'(command), 6'(user), 22'(fields)};
  endfunction

  function automatic string fault_note(string fault);
    if (fault == "")
      return "";
    return {", FAULT:", fault};
  endfunction

  function automatic string signed_offset(int offset);
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  task automatic wait_cycles(int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(negedge clk_core);
  endtask

  // One beat, held until it transfers; called and left on a falling edge
  task automatic send_beat(logic [31:0] data, logic [3:0] kind, logic last);
    s_axis_tdata = data;
    s_axis_tuser = kind;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do
      @(negedge clk_core);
    while (!ingress_taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_sample(int marker);
    logic [15:0] i = 16'($urandom_range(0, 4000)) - 16'd2000;
    logic [15:0] q = 16'($urandom_range(0, 4000)) - 16'd2000;
    send_beat({q, i}, {3'(marker), 1'b0}, 1'b0);
  endtask

  task automatic user_write(int user, bit active, int delay, int frequency);
    send_beat(header(CMD_USER, user, active ? (1 << 21) : 0), PACKET, 1'b0);
    send_beat({16'd0, 16'(delay)}, PACKET, 1'b0);
    send_beat(32'(frequency), PACKET, 1'b1);
  endtask

  task automatic replica_write(int user);
    send_beat(header(CMD_REPLICA, user, 0), PACKET, 1'b0);
    for (int word = 0; word < 64; word++)
      send_beat($urandom, PACKET, word == 63);
  endtask

  task automatic prach_request(int user, int passes, int start, int frequency);
    send_beat(header(CMD_PRACH, user, passes), PACKET, 1'b0);
    send_beat({16'd0, 16'(start)}, PACKET, 1'b0);
    send_beat(32'(frequency), PACKET, 1'b1);
  endtask

  // Read, returning the edge that took it
  task automatic read_request(int user, int target, output longint taken);
    send_beat(header(CMD_READ, user, target), PACKET, 1'b1);
    taken = cycle;
  endtask

  // A capture of `length` samples, then `trailing` more samples (idle cycles with `pause`), with the
  // three beats of `packet` placed among them so that its last beat is `offset` beats after the
  // capture's last sample (before it when negative). The edges of the capture's last sample and of
  // the packet's last beat, and the samples before that beat, come back.
  task automatic capture_with_packet(int marker, int length, int trailing, bit pause, logic [31:0] packet [3],
                                     int offset, output longint last_sample, output longint packet_end,
                                     output int stamp);
    int last_index;
    int slots [3];
    int next_slot = 0;
    int part = 0;

    // Packet beats after the last sample fill the slots just before the last one, skipping the sample
    if (offset >= 3)
      last_index = length - 1;
    else if (offset == 2)
      last_index = length;
    else if (offset == 1)
      last_index = length + 1;
    else
      last_index = length + 2;
    slots[2] = last_index + offset;
    slots[1] = slots[2] - 1 == last_index ? slots[2] - 2 : slots[2] - 1;
    slots[0] = slots[1] - 1 == last_index ? slots[1] - 2 : slots[1] - 1;

    for (int index = 0; index < length + trailing + 3; index++) begin
      if (part < 3 && index == slots[part]) begin
        send_beat(packet[part], PACKET, part == 2);
        if (part == 2) begin
          packet_end = cycle;
          stamp = samples_taken;
        end
        part++;
      end else if (next_slot < length) begin
        send_sample(next_slot == 0 ? marker : 0);
        if (next_slot == length - 1)
          last_sample = cycle;
        next_slot++;
      end else if (pause) begin
        wait_cycles(1);
      end else begin
        send_sample(0);
      end
    end
  endtask

  // Field helpers
  function automatic int update_user(logic [63:0] word);
    return int'(word[53:48]);
  endfunction

  function automatic int result_user(logic [63:0] word);
    return int'(word[45:40]);
  endfunction

  function automatic int reply_status(logic [63:0] word);
    return int'(word[11:10]);
  endfunction

  // User write that clears the active flag around the prefetch of its job

  localparam int WRITTEN_USER = 5;
  localparam int LEAD_USER = 2;
  localparam int OLD_DELAY = 10;
  localparam int OLD_FREQUENCY = 1000;
  localparam int LEAD_FREQUENCY = 500;
  localparam int NEW_DELAY = 77;
  localparam int NEW_FREQUENCY = 3333;
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 24;

  task automatic test_write_prefetch();
    replica_write(LEAD_USER);
    replica_write(WRITTEN_USER);

    for (int variant = 0; variant < 8; variant++) begin
      bit second;
      int marker;
      int place;
      bit pause;
      string name;
      int last_without;
      int first_with;
      bit order_broken;
      string failed;
      string first_fault;

      second = variant < 4;
      marker = second ? 4 : 2;
      place = (variant % 4) < 2 ? 1 : 2;
      pause = variant % 2;
      name = second ? "second" : "first";
      name = {name, $sformatf(" DMRS, place %0d, stream ", place)};
      name = {name, pause ? "paused" : "on"};
      last_without = SWEEP_FIRST - 1;
      first_with = SWEEP_LAST + 1;
      order_broken = 1'b0;
      failed = "";
      first_fault = "";

      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        logic [31:0] packet [3];
        logic [63:0] word [5];
        int update_mark;
        int record_mark;
        int reply_mark;
        int jobs [64];
        int records [64];
        int reads;
        longint last_sample;
        longint packet_end;
        longint taken;
        int stamp;
        string fault;
        string outcome;

        if (offset == 0)
          continue;
        packet = '{header(CMD_USER, WRITTEN_USER, 0), 32'(NEW_DELAY), 32'(NEW_FREQUENCY)};
        update_mark = updates_seen.size();
        record_mark = records_seen.size();
        reply_mark = reply_headers.size();
        reads = 0;
        fault = "";
        for (int user = 0; user < 64; user++) begin
          jobs[user] = 0;
          records[user] = 0;
        end

        user_write(LEAD_USER, place == 2, 0, LEAD_FREQUENCY);
        user_write(WRITTEN_USER, 1'b1, OLD_DELAY, OLD_FREQUENCY);
        capture_with_packet(marker, 564, SWEEP_LAST + 6, pause, packet, offset, last_sample, packet_end, stamp);
        wait_cycles(2500);
        for (int target = 0; target < 5; target++)
          read_request(WRITTEN_USER, target, taken);
        wait_cycles(100);

        // Updates and records: the written user's job runs on its old state or not at all
        for (int n = update_mark; n < updates_seen.size(); n++) begin
          logic [63:0] update;
          int user;
          update = updates_seen[n];
          user = update_user(update);
          jobs[user]++;
          if (!second)
            fault = {fault, $sformatf(" update %h after a first DMRS;", update)};
          else if (user == WRITTEN_USER && update[31:0] != 32'(OLD_FREQUENCY))
            fault = {fault, $sformatf(" update %h has frequency %0d, so the job ran on the written state;",
                                      update, $signed(update[31:0]))};
          else if (user == LEAD_USER && (place != 2 || update[31:0] != 32'(LEAD_FREQUENCY)))
            fault = {fault, $sformatf(" update %h for user %0d;", update, user)};
          else if (!(user inside {WRITTEN_USER, LEAD_USER}) || update[55])
            fault = {fault, $sformatf(" update %h not expected;", update)};
        end
        for (int n = record_mark; n < records_seen.size(); n++) begin
          logic [63:0] record;
          record = records_seen[n];
          records[result_user(record)]++;
          if (!second || record[63:56] != 8'd1 || !(result_user(record) inside {WRITTEN_USER, LEAD_USER}))
            fault = {fault, $sformatf(" record %h not expected;", record)};
        end
        if (jobs[WRITTEN_USER] > 1 || jobs[WRITTEN_USER] != records[WRITTEN_USER])
          fault = {fault, $sformatf(" %0d updates and %0d records for user %0d;", jobs[WRITTEN_USER],
                                    records[WRITTEN_USER], WRITTEN_USER)};
        if (second && place == 2 && (jobs[LEAD_USER] != 1 || records[LEAD_USER] != 1))
          fault = {fault, $sformatf(" %0d updates and %0d records for user %0d, which is active;",
                                    jobs[LEAD_USER], records[LEAD_USER], LEAD_USER)};

        // Replies: the written word stands in the SRAM and the user is inactive, its prompt not valid
        word[0] = {32'(stamp), 32'd0};
        word[1] = {16'd0, 16'(NEW_DELAY), 32'(NEW_FREQUENCY)};
        word[2] = '0;
        word[3] = '0;
        word[4] = '0;
        for (int n = reply_mark; n < reply_headers.size(); n++) begin
          logic [63:0] reply;
          reply = reply_headers[n];
          if (reply_status(reply) != 0)
            fault = {fault, $sformatf(" reply %h has status %0d;", reply, reply_status(reply))};
          if (!reply_whole[n])
            fault = {fault, $sformatf(" reply %h without its last beat;", reply)};
          if (reply[3:0] != 4'(CMD_READ))
            continue;
          if (reads < 5 && reply[15:12] == 4'(reads) && reply_words[n] != word[reads])
            fault = {fault, $sformatf(" read of target %0d gave %h where the written word has %h;", reads,
                                      reply_words[n], word[reads])};
          else if (reads >= 5 || reply[15:12] != 4'(reads))
            fault = {fault, $sformatf(" reply %h out of order;", reply)};
          reads++;
        end
        if (reads != 5)
          fault = {fault, $sformatf(" %0d of 5 read replies;", reads)};

        if (!second)
          outcome = "no update or record";
        else if (jobs[WRITTEN_USER] == 0)
          outcome = "no job";
        else
          outcome = "job on the old state";
        $display("write_prefetch %s, write %s: %s, stamp %0d%s", name, signed_offset(offset), outcome, stamp,
                 fault_note(fault));
        if (fault != "") begin
          failed = {failed, " ", signed_offset(offset)};
          if (first_fault == "")
            first_fault = $sformatf("write %s:%s", signed_offset(offset), fault);
        end else if (second && jobs[WRITTEN_USER] == 0) begin
          last_without = offset;
          order_broken |= first_with < offset;
        end else if (second) begin
          first_with = offset < first_with ? offset : first_with;
        end
      end

      if (failed != "")
        report_error($sformatf("write_prefetch %s: fails at write offsets%s; first, %s", name, failed, first_fault));
      if (second && first_with > SWEEP_LAST)
        report_error($sformatf("write_prefetch %s: no write from %s to %s let the job run (sweep too short)",
                               name, signed_offset(SWEEP_FIRST), signed_offset(SWEEP_LAST)));
      else if (second && last_without < SWEEP_FIRST)
        report_error($sformatf("write_prefetch %s: the job ran after every write from %s (sweep past the prefetch)",
                               name, signed_offset(SWEEP_FIRST)));
      else if (second && order_broken)
        report_error($sformatf("write_prefetch %s: a later write stopped the job where an earlier one did not", name));
      else if (second)
        $display("write_prefetch %s: no job up to write %s, job on the old state from %s", name,
                 signed_offset(last_without), signed_offset(first_with));
    end
  endtask

  // PRACH request right after the capture that takes the pending one

  localparam int FIRST_FREQUENCY = 123456;
  localparam int SECOND_FREQUENCY = -654321;

  task automatic test_prach_request();
    for (int offset = -4; offset <= 13; offset++) begin
      logic [31:0] packet [3];
      int update_mark;
      int record_mark;
      int reply_mark;
      int expected_status;
      int jobs;
      longint first_end;
      longint second_start;
      longint second_end;
      longint packet_end;
      int stamp;
      string fault;

      if (offset == 0)
        continue;
      packet = '{header(CMD_PRACH, 1, 1), 32'd12, 32'(SECOND_FREQUENCY)};
      update_mark = updates_seen.size();
      record_mark = records_seen.size();
      reply_mark = reply_headers.size();
      expected_status = offset > 0 ? 0 : 1;
      jobs = offset > 0 ? 2 : 1;
      fault = "";

      prach_request(0, 1, 8, FIRST_FREQUENCY);
      capture_with_packet(6, 1024, 16, 1'b0, packet, offset, first_end, packet_end, stamp);
      wait_cycles(3000);
      send_sample(6);
      second_start = cycle;
      for (int n = 1; n < 1024; n++)
        send_sample(0);
      second_end = cycle;
      wait_cycles(3000);

      // Replies of both requests
      if (reply_headers.size() - reply_mark != 2) begin
        fault = {fault, $sformatf(" %0d replies where the two requests give 2;", reply_headers.size() - reply_mark)};
      end else begin
        logic [63:0] first;
        logic [63:0] second;
        first = reply_headers[reply_mark];
        second = reply_headers[reply_mark + 1];
        if (first[15:0] != {4'd0, 2'd0, 6'd0, 4'(CMD_PRACH)})
          fault = {fault, $sformatf(" request A answered %h;", first)};
        if (second[15:0] != {4'd0, 2'(expected_status), 6'd1, 4'(CMD_PRACH)})
          fault = {fault, $sformatf(" request B got status %0d, %0d expected;", reply_status(second), expected_status)};
      end

      // A's job on the first capture, B's on the second
      if (records_seen.size() - record_mark != jobs || updates_seen.size() - update_mark != jobs) begin
        fault = {fault, $sformatf(" %0d records and %0d updates where %0d jobs should run;",
                                  records_seen.size() - record_mark, updates_seen.size() - update_mark, jobs)};
      end else begin
        for (int job = 0; job < jobs; job++) begin
          logic [63:0] record;
          logic [63:0] update;
          longint seen;
          int frequency;
          record = records_seen[record_mark + job];
          update = updates_seen[update_mark + job];
          seen = record_cycles[record_mark + job];
          frequency = job == 0 ? FIRST_FREQUENCY : SECOND_FREQUENCY;
          if (record[63:56] != 8'd2 || result_user(record) != job)
            fault = {fault, $sformatf(" record %h where the PRACH record of user %0d was due;", record, job)};
          if (!update[55] || update_user(update) != job || update[31:0] != 32'(frequency))
            fault = {fault, $sformatf(" update %h where the seed of user %0d with frequency %0d was due;", update,
                                      job, frequency)};
          if (job == 0 && (seen <= first_end || seen >= second_start))
            fault = {fault, " request A's record did not come between the two captures;"};
          if (job == 1 && seen <= second_end)
            fault = {fault, " request B's record came before the second capture was full;"};
        end
      end

      $display("prach_request B %s: status %0d, %0d PRACH jobs%s", signed_offset(offset),
               reply_headers.size() - reply_mark == 2 ? reply_status(reply_headers[reply_mark + 1]) : -1,
               records_seen.size() - record_mark, fault_note(fault));
      if (fault != "")
        report_error($sformatf("prach_request, request B's last beat %s beats after the capture's last sample:%s",
                               signed_offset(offset), fault));
    end
  endtask

  // Longest DMRS job, read every 30 cycles

  localparam int READ_SPACING = 30;
  localparam int QUIET_END = 6000;

  bit reads_stop = 1'b0;
  bit samples_done = 1'b0;
  longint target_reads [$];

  // Samples every `spacing` cycles with a second marker `second_at` samples in, and a read of target 6
  // every READ_SPACING cycles until reads_stop
  task automatic stream_with_reads(int first_marker, int second_marker, int second_at, int samples, int spacing);
    int sent = 0;
    int since_sample = spacing;
    int since_read = 0;
    longint taken;
    samples_done = 1'b0;
    while (!reads_stop) begin
      if (since_read >= READ_SPACING) begin
        read_request(0, 6, taken);
        target_reads.push_back(taken);
        since_read = 0;
      end else if (sent < samples && since_sample >= spacing) begin
        send_sample(sent == 0 ? first_marker : sent == second_at ? second_marker : 0);
        sent++;
        since_sample = 0;
        samples_done = sent == samples;
      end else begin
        wait_cycles(1);
      end
      since_sample++;
      since_read++;
    end
  endtask

  // Cycles since the last record (and update, unless only records count)
  function automatic longint quiet_for(bit records_only);
    longint last = 0;
    if (record_cycles.size() > 0)
      last = record_cycles[record_cycles.size() - 1];
    if (!records_only && update_cycles.size() > 0 && update_cycles[update_cycles.size() - 1] > last)
      last = update_cycles[update_cycles.size() - 1];
    return cycle - last;
  endfunction

  // One stream with reads, until the outputs have been quiet for QUIET_END after a record that came
  // once the samples were in (and once the port was released). With `hold` above 0 the update port
  // is low from the start until no record has come for `hold` cycles, and the job that waits for it
  // then lasts at least from the last record to the release.
  task automatic longest_stream(int first_marker, int second_at, int samples, int spacing, int hold,
                                output longint release_cycle, output longint stall_record);
    release_cycle = longint'(1) << 60;
    stall_record = 0;
    reads_stop = 1'b0;
    upd_ready = hold == 0;
    fork
      stream_with_reads(first_marker, 4, second_at, samples, spacing);
      begin
        int records;
        wait (samples_done);
        records = records_seen.size();
        while (records_seen.size() == records)
          @(negedge clk_core);
        if (hold > 0) begin
          while (quiet_for(1'b1) < hold)
            @(negedge clk_core);
          stall_record = record_cycles[record_cycles.size() - 1];
          upd_ready = 1'b1;
          release_cycle = cycle;
          records = records_seen.size();
          while (records_seen.size() == records)
            @(negedge clk_core);
        end
        while (quiet_for(1'b0) < QUIET_END)
          @(negedge clk_core);
        reads_stop = 1'b1;
      end
    join
    wait_cycles(100);
  endtask

  // The replies to the reads of target 6 from `first`: the value carried in, or 0 until the first
  // DMRS job has ended (its record is out), then one job's length until `judged_until`, never falling
  task automatic judge_longest(int reply_mark, int first, longint job_end, longint judged_until, longint carried,
                               inout string fault, output longint last_value);
    longint previous = carried;
    int read = first;
    int wrong = 0;
    string first_wrong = "";
    last_value = 0;
    for (int n = reply_mark; n < reply_headers.size(); n++) begin
      longint value;
      longint taken;
      value = longint'(reply_words[n][31:0]);
      if (reply_headers[n][3:0] != 4'(CMD_READ))
        continue;
      if (read >= target_reads.size()) begin
        fault = {fault, " more replies than reads;"};
        break;
      end
      taken = target_reads[read++];
      if ((taken < judged_until && value != carried && (value < JOB_MIN_CYCLES || value > JOB_MAX_CYCLES)) ||
          value < previous || (value == 0 && taken > job_end)) begin
        if (wrong == 0)
          first_wrong = $sformatf("the first at cycle %0d gave %0d after %0d", taken, value, previous);
        wrong++;
      end
      if (value != previous)
        $display("longest_job   read at cycle %0d: %0d", taken, value);
      previous = value;
      last_value = value;
    end
    if (wrong > 0)
      fault = {fault, $sformatf(" %0d reads break the rule (0, then %0d to %0d", wrong, JOB_MIN_CYCLES, JOB_MAX_CYCLES),
               $sformatf(" once the first DMRS record is out at cycle %0d, never falling), %s;", job_end, first_wrong)};
    if (read != target_reads.size())
      fault = {fault, $sformatf(" %0d replies to %0d reads;", read - first, target_reads.size() - first)};
  endtask

  function automatic longint first_dmrs_record(int record_mark);
    for (int n = record_mark; n < records_seen.size(); n++)
      if (records_seen[n][63:56] == 8'd1)
        return record_cycles[n];
    return longint'(1) << 60;
  endfunction

  // Updates since `mark`, by user, seeds marked with s
  function automatic string update_users(int mark);
    string text = "";
    for (int n = mark; n < updates_seen.size(); n++) begin
      text = {text, $sformatf(" %0d", update_user(updates_seen[n]))};
      if (updates_seen[n][55])
        text = {text, "s"};
    end
    return text;
  endfunction

  task automatic activate(int users [$], bit active);
    foreach (users[n]) begin
      if (active)
        replica_write(users[n]);
      user_write(users[n], active, 0, 0);
    end
  endtask

  task automatic test_longest_job();
    int prach_users [$] = '{3, 9, 40};
    int first_users [$] = '{1, 7, 12, 21, 33, 45, 51, 63};
    int fill_users [$] = '{2, 4, 6, 8, 10, 12, 14};
    string expected_updates;
    int update_mark;
    int record_mark;
    int reply_mark;
    int read_mark;
    longint last_value = 0;
    longint carried;
    longint release_cycle;
    longint stall_record;
    string name;
    string fault;

    for (int part = 0; part < 3; part++) begin
      fault = "";
      update_mark = updates_seen.size();
      record_mark = records_seen.size();

      if (part == 0) begin
        // From reset: a PRACH job of 20 passes, long enough that the second DMRS which started inside
        // its capture waits for it
        name = "DMRS capture queued behind a PRACH job";
        activate(prach_users, 1'b1);
        prach_request(3, 20, 8, 2000);
        expected_updates = " 3s 3 9 40";
      end else if (part == 1) begin
        // Two second DMRS back to back, the update port held from the start: the FIFO and the port
        // register take nine updates, so the second capture's first job waits for the release
        name = "DMRS capture queued behind a DMRS capture, update port held";
        activate(prach_users, 1'b0);
        activate(first_users, 1'b1);
        expected_updates = " 1 7 12 21 33 45 51 63 1 7 12 21 33 45 51 63";
      end else begin
        // Seven jobs and a PRACH seed fill the held port, then the first DMRS job after the PRACH
        // job, which ends before that DMRS capture is full, waits for the release
        name = "DMRS capture after a PRACH job, update port held";
        activate(first_users, 1'b0);
        activate(fill_users, 1'b1);
        update_mark = updates_seen.size();
        upd_ready = 1'b0;
        for (int n = 0; n < 564; n++)
          send_sample(n == 0 ? 4 : 0);
        prach_request(1, 7, 8, 2000);
        expected_updates = " 2 4 6 8 10 12 14 1s 1 2 4 6 8 10 12 14";
      end

      // Each held part waits longer than the one before, so that its job is the longest yet
      reply_mark = reply_headers.size();
      read_mark = target_reads.size();
      carried = last_value;
      if (part == 1)
        longest_stream(4, 548, 548 + 564, 1, 3000, release_cycle, stall_record);
      else
        longest_stream(6, 548, 548 + 564, 80, part == 2 ? 6000 : 0, release_cycle, stall_record);

      if (update_users(update_mark) != expected_updates)
        fault = {fault, $sformatf(" updates for users%s where%s were due;", update_users(update_mark),
                                  expected_updates)};
      judge_longest(reply_mark, read_mark, first_dmrs_record(record_mark), release_cycle, carried, fault, last_value);
      if (last_value == 0)
        fault = {fault, " no DMRS job measured;"};
      if (part > 0 && last_value < release_cycle - stall_record)
        fault = {fault, $sformatf(" longest job %0d cycles, but the job that waited for the port ran at least %0d;",
                                  last_value, release_cycle - stall_record)};
      if (part > 0)
        $display("longest_job %s: port released at cycle %0d, %0d cycles after the last record", name,
                 release_cycle, release_cycle - stall_record);
      $display("longest_job %s: %0d reads, last value %0d%s", name, target_reads.size() - read_mark, last_value,
               fault_note(fault));
      if (fault != "")
        report_error($sformatf("longest_job %s:%s", name, fault));
    end
  endtask

  // Reset in traffic that never pauses

  localparam int TRAFFIC_BEATS = 120;

  task automatic test_reset_ingress();
    for (int trial = 0; trial < 12; trial++) begin
      int length;
      int delay;
      int reply_mark;
      int read_tags [$];
      longint read_cycles [$];
      int read_counts [$];
      longint beat_cycles [$];
      longint first_low;
      longint release_edge;
      longint cut;
      int read;
      string fault;

      length = trial < 6 ? 4 : 6;
      delay = 40 + trial % 6;
      reply_mark = reply_headers.size();
      fault = "";

      // Samples and reads with s_axis_tvalid high in every cycle, and the reset beside them
      fork
        begin
          for (int beat = 0; beat < TRAFFIC_BEATS; beat++) begin
            if (beat % 3 == 2) begin
              send_beat(header(CMD_READ, read_tags.size(), 5), PACKET, 1'b1);
              read_tags.push_back(read_tags.size());
              read_cycles.push_back(cycle);
              read_counts.push_back(samples_taken);
            end else begin
              send_sample(0);
            end
            beat_cycles.push_back(cycle);
          end
        end
        begin
          repeat (delay) @(negedge clk_core);
          rst_core_n = 1'b0;
          first_low = cycle + 1;
          repeat (length) @(negedge clk_core);
          rst_core_n = 1'b1;
          release_edge = cycle + 1;
        end
      join
      wait_cycles(20);
      send_beat(header(CMD_READ, read_tags.size(), 5), PACKET, 1'b1);
      read_tags.push_back(read_tags.size());
      read_cycles.push_back(cycle);
      read_counts.push_back(samples_taken);
      wait_cycles(200);

      // The units are in reset from the edge E0+2 to the second edge after the release
      cut = first_low + 2;
      if (unit_reset_cycle != cut)
        fault = {fault, $sformatf(" bench: reset count restarted at cycle %0d, not %0d;", unit_reset_cycle, cut)};
      foreach (beat_cycles[n])
        if (beat_cycles[n] >= cut && beat_cycles[n] <= release_edge + 1)
          fault = {fault, $sformatf(" a beat transferred at edge E0+%0d, inside the units' reset;",
                                    beat_cycles[n] - first_low)};

      // Reads taken before E0+2 may lose their reply or its data beat; every later one is answered
      // with the samples taken since E0+2
      read = 0;
      for (int n = reply_mark; n < reply_headers.size(); n++) begin
        logic [63:0] reply;
        reply = reply_headers[n];
        while (read < read_tags.size() && int'(reply[9:4]) != read_tags[read]) begin
          if (read_cycles[read] >= cut)
            fault = {fault, $sformatf(" read %0d (edge E0%s) got no reply;", read_tags[read],
                                      signed_offset(read_cycles[read] - first_low))};
          read++;
        end
        if (read >= read_tags.size()) begin
          fault = {fault, $sformatf(" reply %h matches no read;", reply)};
          break;
        end
        if (!reply_whole[n] && read_cycles[read] < cut) begin
          read++;
          continue;
        end
        if (reply[15:0] != {4'd5, 2'd0, 6'(read_tags[read]), 4'(CMD_READ)} || !reply_whole[n] ||
            reply_words[n] != {32'(read_counts[read]), 32'd0})
          fault = {fault, $sformatf(" read %0d (edge E0%s) answered %h %h, %0d samples expected;", read_tags[read],
                                    signed_offset(read_cycles[read] - first_low), reply, reply_words[n],
                                    read_counts[read])};
        read++;
      end
      for (; read < read_tags.size(); read++)
        if (read_cycles[read] >= cut)
          fault = {fault, $sformatf(" read %0d (edge E0%s) got no reply;", read_tags[read],
                                    signed_offset(read_cycles[read] - first_low))};

      $display("reset_ingress reset of %0d cycles after %0d: %0d replies to %0d reads%s", length, delay,
               reply_headers.size() - reply_mark, read_tags.size(), fault_note(fault));
      if (fault != "")
        report_error($sformatf("reset_ingress, reset of %0d cycles after %0d:%s", length, delay, fault));
    end
  endtask

  task automatic run_directed();
    directed = 1'b1;
    loaded = 1'b1;
    cycle_limit = 20000000;
    if (ready_mode != "always")
      report_error($sformatf("test %s drives the egress readies itself and takes no ready pattern", test_name));
    rst_core_n = 1'b0;
    repeat (power_on_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_cycles(8);
    case (test_name)
      "write_prefetch": test_write_prefetch();
      "prach_request": test_prach_request();
      "longest_job": test_longest_job();
      default: test_reset_ingress();
    endcase
    wait_cycles(1000);
    finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (directed) begin
      $display("test %s: %0d updates, %0d records, %0d replies seen", test_name, updates_seen.size(),
               records_seen.size(), reply_headers.size());
      if (errors == 0) begin
        $display("test %s: %0d cycles, no fault", test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("test %s: %0d errors after %0d cycles", test_name, errors, cycle);
        $display("BENCH FAIL");
      end
      $finish;
      return;
    end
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

    if (test_name inside {"write_prefetch", "prach_request", "longest_job", "reset_ingress"}) begin
      run_directed();
      return;
    end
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
