// Ingress stream and configuration packet parser.
// Every beat is taken into the port register and then goes either to the capture as a sample or
// to the parser as a packet word. Nothing behind the port register stalls, so s_axis_tready falls
// only in reset and the port register is the whole skid buffer. The parser reserves the reply at
// the header, checks length and fields at the last beat and hands the packet to its unit.
module tfe_ingress #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_reset,
  input  logic         test_enable,

  input  logic [31:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         sample_valid,
  output logic [31:0]  sample_data,
  output logic [2:0]   sample_marker,
  input  logic [31:0]  sample_count,

  output logic         rep_wr_valid,
  output logic [5:0]   rep_wr_user,
  output logic [3:0]   rep_wr_word,
  output logic [127:0] rep_wr_data,

  output logic         cfg_valid,
  output logic [3:0]   cfg_cmd,
  output logic [5:0]   cfg_user,
  output logic [1:0]   cfg_status,
  output logic [3:0]   cfg_target,
  output logic         cfg_write,
  output logic         cfg_active,
  output logic [15:0]  cfg_delay,
  output logic [31:0]  cfg_freq,
  output logic [31:0]  cfg_stamp,

  input  logic [4:0]   res_free,
  output logic [1:0]   reply_reserve,
  output logic [15:0]  lost_count,
  output logic [31:0]  gains,

  input  logic         prach_pending,
  output logic         prach_valid,
  output logic [5:0]   prach_user,
  output logic [6:0]   prach_passes,
  output logic [15:0]  prach_start,
  output logic [15:0]  prach_offset,
  output logic [31:0]  prach_freq
);

  localparam logic [3:0] CMD_REPLICA = 4'd1;
  localparam logic [3:0] CMD_USER    = 4'd2;
  localparam logic [3:0] CMD_GAINS   = 4'd3;
  localparam logic [3:0] CMD_PRACH   = 4'd4;
  localparam logic [3:0] CMD_READ    = 4'd5;

  localparam logic [31:0] GAINS_RESET = {8'd16, 8'd128, 8'd16, 8'd128};

  // Port register
  // Ready falls on the port's own reset register, one edge ahead of the units, so that no beat
  // transfers at the edge where the units take their reset.
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_user;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      s_axis_tready <= ~port_reset;
      beat_valid    <= s_axis_tvalid & s_axis_tready;
    end
  end

  // The beat register loads only a transfer
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = s_axis_tvalid & s_axis_tready;

  tfe_clock_gate u_beat_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (beat_enable),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  // Sample and packet split
  logic packet_beat;

  assign sample_valid  = beat_valid & ~beat_user[0];
  assign sample_data   = beat_data;
  assign sample_marker = beat_user[3:1];
  assign packet_beat   = beat_valid & beat_user[0];

  // Packet state
  logic        packet_open;
  logic        packet_lost;
  logic [6:0]  beat_count;
  logic [3:0]  header_cmd;
  logic [5:0]  header_user;
  logic        header_active;
  logic [6:0]  header_fields;
  logic [31:0] word_one;
  logic [95:0] replica_words;
  logic        prach_range_bad;

  logic        header_beat;
  logic [3:0]  cmd;
  logic [5:0]  user;
  logic        active;
  logic [6:0]  fields;
  logic [6:0]  beats;

  assign header_beat = packet_beat & ~packet_open;
  assign cmd         = header_beat ? beat_data[31:28] : header_cmd;
  assign user        = header_beat ? beat_data[27:22] : header_user;
  assign active      = header_beat ? beat_data[21] : header_active;
  assign fields      = header_beat ? beat_data[6:0] : header_fields;
  assign beats       = header_beat ? 7'd1 : beat_count + 7'd1;

  // Reply reservation at the header
  // The reservation goes to the egress in the same cycle, so the next header already sees it in res_free.
  logic [1:0] reply_words;
  logic       reply_room;

  assign reply_words   = (beat_data[31:28] == CMD_READ) ? 2'd2 : 2'd1;
  assign reply_room    = res_free >= {3'd0, reply_words};
  assign reply_reserve = (header_beat & reply_room) ? reply_words : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_lost <= 1'b0;
      beat_count  <= '0;
    end else if (packet_beat) begin
      packet_open <= ~beat_last;
      if (beat_count != 7'h7f) begin
        beat_count <= beats;
      end
      if (header_beat) begin
        beat_count  <= 7'd1;
        packet_lost <= ~reply_room;
      end
    end
  end

  // Lost packet counter, saturating
  // The saturation test stays on the data to keep the 16-bit compare off the gate's enable, so a
  // full count reloads its own value.
  logic lost_enable;
  logic lost_clk;

  assign lost_enable = header_beat & ~reply_room;

  tfe_clock_gate u_lost_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (lost_enable),
    .test_enable (test_enable),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    if (rst) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count + 16'(lost_count != 16'hffff);
    end
  end

  // Header and word 1, a gate each
  logic header_enable;
  logic header_clk;
  logic word_one_enable;
  logic word_one_clk;

  assign header_enable   = header_beat;
  assign word_one_enable = packet_beat & (beats == 7'd2);

  tfe_clock_gate u_header_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (header_enable),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  tfe_clock_gate u_word_one_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (word_one_enable),
    .test_enable (test_enable),
    .gated_clk   (word_one_clk)
  );

  always_ff @(posedge header_clk) begin
    header_cmd    <= beat_data[31:28];
    header_user   <= beat_data[27:22];
    header_active <= beat_data[21];
    header_fields <= beat_data[6:0];
  end

  always_ff @(posedge word_one_clk) begin
    word_one <= beat_data;
  end

  // PRACH window check
  // Checked when word 1 arrives, so the last beat only looks at the flag.
  logic [6:0]  passes;
  logic [16:0] last_hypothesis;
  logic [14:0] last_word;

  assign passes          = header_fields[6:0];
  assign last_hypothesis = {1'b0, beat_data[15:0]} + 17'(LANES) * 17'(passes - 7'd1);
  assign last_word       = last_hypothesis[16:2];

  always_ff @(posedge word_one_clk) begin
    prach_range_bad <= (beat_data[15:2] == 14'd0) | (last_word > 15'd507);
  end

  // Length and field checks
  logic       length_ok;
  logic       prach_reject;
  logic       read_bad_target;
  logic [1:0] status;

  always_comb begin
    case (cmd)
      CMD_REPLICA: length_ok = beats == 7'd65;
      CMD_USER:    length_ok = beats == 7'd3;
      CMD_GAINS:   length_ok = beats == 7'd2;
      CMD_PRACH:   length_ok = beats == 7'd3;
      CMD_READ:    length_ok = beats == 7'd1;
      default:     length_ok = 1'b0;
    endcase
  end

  assign prach_reject    = prach_pending | (passes == 7'd0) | (passes > 7'd64) | prach_range_bad;
  assign read_bad_target = fields[3] & (fields[2:0] != 3'd0);

  always_comb begin
    if (~length_ok) begin
      status = 2'd2;
    end else if ((cmd == CMD_PRACH) & prach_reject) begin
      status = 2'd1;
    end else if ((cmd == CMD_READ) & read_bad_target) begin
      status = 2'd2;
    end else begin
      status = 2'd0;
    end
  end

  // Packet end
  logic packet_end;
  logic execute;

  assign packet_end = packet_beat & beat_last & ~(header_beat ? ~reply_room : packet_lost);
  assign execute    = packet_end & (status == 2'd0);

  // Packet outputs
  // The gains register loads one cycle after the last beat, from the registered word, to keep the
  // wide enable off the parser path. A capture that becomes full in the cycle after the last beat
  // still sees the new gains, because its full event is two cycles behind its last sample.
  logic [6:0]  cfg_passes;
  logic [15:0] cfg_offset;
  logic        gains_write;
  logic        gains_enable;
  logic        gains_clk;
  logic        cfg_enable;
  logic        cfg_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid   <= 1'b0;
      cfg_write   <= 1'b0;
      prach_valid <= 1'b0;
      gains_write <= 1'b0;
    end else begin
      cfg_valid   <= packet_end;
      cfg_write   <= execute & (cmd == CMD_USER);
      prach_valid <= execute & (cmd == CMD_PRACH);
      gains_write <= execute & (cmd == CMD_GAINS);
    end
  end

  assign gains_enable = rst | gains_write;
  assign cfg_enable   = packet_end;

  tfe_clock_gate u_gains_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (gains_enable),
    .test_enable (test_enable),
    .gated_clk   (gains_clk)
  );

  tfe_clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (cfg_enable),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge gains_clk) begin
    if (rst) begin
      gains <= GAINS_RESET;
    end else begin
      gains <= cfg_freq;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_cmd    <= cmd;
    cfg_user   <= user;
    cfg_status <= status;
    cfg_target <= (cmd == CMD_READ) ? fields[3:0] : 4'd0;
    cfg_active <= active;
    cfg_passes <= passes;
    cfg_delay  <= word_one[15:0];
    cfg_offset <= word_one[31:16];
    cfg_freq   <= beat_data;
    cfg_stamp  <= sample_count;
  end

  assign prach_user   = cfg_user;
  assign prach_passes = cfg_passes;
  assign prach_start  = cfg_delay;
  assign prach_offset = cfg_offset;
  assign prach_freq   = cfg_freq;

  // Replica words
  // Four beats make one SRAM word of 32 samples. Words go out as they complete, so a packet whose
  // length turns out wrong at its last beat has already written its complete words.
  logic replica_beat;
  logic replica_word_end;

  assign replica_beat     = packet_beat & packet_open & (header_cmd == CMD_REPLICA) & ~packet_lost
                          & (beat_count <= 7'd64);
  assign replica_word_end = replica_beat & (beat_count[1:0] == 2'd0);

  logic replica_words_enable;
  logic replica_words_clk;
  logic rep_wr_enable;
  logic rep_wr_clk;

  assign replica_words_enable = replica_beat;
  assign rep_wr_enable        = replica_word_end;

  tfe_clock_gate u_replica_words_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (replica_words_enable),
    .test_enable (test_enable),
    .gated_clk   (replica_words_clk)
  );

  tfe_clock_gate u_rep_wr_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (rep_wr_enable),
    .test_enable (test_enable),
    .gated_clk   (rep_wr_clk)
  );

  always_ff @(posedge replica_words_clk) begin
    replica_words <= {beat_data, replica_words[95:32]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_wr_valid <= 1'b0;
    end else begin
      rep_wr_valid <= replica_word_end;
    end
  end

  always_ff @(posedge rep_wr_clk) begin
    rep_wr_user <= header_user;
    rep_wr_word <= 4'(beat_count[5:2] - 4'd1);
    rep_wr_data <= {beat_data, replica_words};
  end

endmodule
