// Port of the user state SRAM, the user flags and the replies.
// One port serves configuration (user writes and reads for replies), job write-backs and
// prefetches, in that order of priority. A user's word is in flight from its prefetch to its
// write-back; a user write or seed to such a user goes into the user's hold entry and replaces the
// write-back. A prefetch takes the user's active flag with the word, and a user found inactive there
// gets no job. Every reply passes the same two-stage pipeline, so replies leave in packet order.
module tfe_state #(
  parameter int SLOTS = 4,
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_cmd,
  input  logic [5:0]   cfg_user,
  input  logic [1:0]   cfg_status,
  input  logic [3:0]   cfg_target,
  input  logic         cfg_write,
  input  logic         cfg_active,
  input  logic [15:0]  cfg_delay,
  input  logic [31:0]  cfg_freq,
  input  logic [31:0]  cfg_stamp,

  input  logic         wb_valid,
  input  logic [5:0]   wb_user,
  input  logic [255:0] wb_word,
  input  logic [1:0]   wb_kind,

  input  logic         prefetch_request,
  input  logic [5:0]   prefetch_user,
  output logic         prefetch_done,
  output logic         prefetch_skip,
  output logic [255:0] prefetch_word,
  output logic         prefetch_prompt_valid,

  output logic [63:0]  user_active,
  input  logic         drop_first,

  input  logic [15:0]  lost_count,
  input  logic [15:0]  drop_count,
  input  logic [31:0]  sample_count,
  input  logic [31:0]  longest_job,
  input  logic [31:0]  longest_capture,
  input  logic [31:0]  gains,

  output logic [1:0]   reply_count,
  output logic [63:0]  reply_header,
  output logic [63:0]  reply_data
);

  localparam logic [3:0] CMD_READ = 4'd5;

  // Build identification
  // The base revision names the release whose base layers the build uses. The metal revision comes
  // from four gates whose tie pins a metal-only change moves (tfe_metal_revision).
  localparam logic [3:0] ID_FORMAT      = 4'd1;
  localparam logic [7:0] BASE_REVISION  = 8'h23;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  logic [3:0]  metal_revision;
  logic [63:0] build_id;

  tfe_metal_revision #(
    .REVISION (METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  assign build_id = {32'd0, ID_FORMAT, 8'd0, metal_revision, BASE_REVISION, 8'(LANES)};

  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SEED   = 2'd3;

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Users in flight
  // Slots form a queue in job order: a prefetch enters at the tail and the job's write-back leaves
  // at the head. A held word keeps only delay, frequency and stamp, as the rest of a written or
  // seeded word is zero.
  logic [SLOTS-1:0]     slot_valid;
  logic [5:0]           slot_user [SLOTS];
  logic [SLOTS-1:0]     slot_held;
  logic [79:0]          slot_word [SLOTS];
  logic [SLOT_BITS-1:0] slot_head;
  logic [SLOT_BITS-1:0] slot_tail;

  logic [SLOTS-1:0] cfg_hit;
  logic [SLOTS-1:0] wb_hit;
  logic [SLOTS-1:0] prefetch_hit;

  // Pending write-back and prefetch
  logic         pending_wb;
  logic [5:0]   pending_wb_user;
  logic [228:0] pending_wb_word;
  logic [1:0]   pending_wb_kind;
  logic         pending_prefetch;
  logic [5:0]   pending_prefetch_user;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_hit
    assign cfg_hit[slot]      = slot_valid[slot] & (slot_user[slot] == cfg_user);
    assign wb_hit[slot]       = slot_valid[slot] & (slot_user[slot] == pending_wb_user);
    assign prefetch_hit[slot] = slot_valid[slot] & (slot_user[slot] == pending_prefetch_user);
  end

  // Port arbitration
  logic cfg_read;
  logic cfg_write_now;
  logic cfg_hold;
  logic wb_turn;
  logic wb_job;
  logic wb_seed_hold;
  logic wb_write;
  logic prefetch_read;
  logic prefetch_active;
  logic prefetch_take;

  assign cfg_read      = cfg_valid & (cfg_cmd == CMD_READ) & (cfg_status == 2'd0) & (cfg_target[3:2] == 2'd0);
  assign cfg_write_now = cfg_write & (cfg_hit == '0);
  assign cfg_hold      = cfg_write & (cfg_hit != '0);

  assign wb_turn       = ~cfg_valid & pending_wb;
  assign wb_job        = pending_wb_kind != KIND_SEED;
  assign wb_seed_hold  = wb_turn & ~wb_job & (wb_hit != '0);
  assign wb_write      = wb_turn & ~wb_seed_hold;

  assign prefetch_read = ~cfg_valid & ~pending_wb & pending_prefetch & ~slot_valid[slot_tail]
                       & (prefetch_hit == '0);

  // No user write can change the flags in the cycle of a prefetch read, so the flag and the word
  // are taken at one point.
  assign prefetch_active = user_active[pending_prefetch_user];
  assign prefetch_take   = prefetch_read & prefetch_active;

  // State SRAM
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  assign sram_ce = cfg_read | cfg_write_now | wb_write | prefetch_read;
  assign sram_we = cfg_write_now | wb_write;

  always_comb begin
    sram_addr  = pending_prefetch_user;
    sram_wdata = {27'd0, pending_wb_word};
    if (cfg_valid) begin
      sram_addr  = cfg_user;
      sram_wdata = {144'd0, cfg_delay, cfg_freq, cfg_stamp, 32'd0};
    end else if (wb_turn) begin
      sram_addr = pending_wb_user;
      if (wb_job & slot_held[slot_head]) begin
        sram_wdata = {144'd0, slot_word[slot_head], 32'd0};
      end
    end
  end

  tfe_sram_64x256 u_state (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Pending requests
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_wb       <= 1'b0;
      pending_prefetch <= 1'b0;
    end else begin
      if (wb_valid) begin
        pending_wb <= 1'b1;
      end else if (wb_turn) begin
        pending_wb <= 1'b0;
      end
      if (prefetch_request) begin
        pending_prefetch <= 1'b1;
      end else if (prefetch_read) begin
        pending_prefetch <= 1'b0;
      end
    end
  end

  logic pending_wb_enable;
  logic pending_wb_clk;

  assign pending_wb_enable = wb_valid;

  tfe_clock_gate u_pending_wb_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (pending_wb_enable),
    .test_enable (test_enable),
    .gated_clk   (pending_wb_clk)
  );

  always_ff @(posedge pending_wb_clk) begin
    pending_wb_user <= wb_user;
    pending_wb_word <= wb_word[228:0];
    pending_wb_kind <= wb_kind;
  end

  always_ff @(posedge clk) begin
    if (prefetch_request) begin
      pending_prefetch_user <= prefetch_user;
    end
  end

  // Slot queue
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_held  <= '0;
      slot_head  <= '0;
      slot_tail  <= '0;
    end else begin
      if (prefetch_take) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_held[slot_tail]  <= 1'b0;
        slot_tail             <= slot_tail + 1'b1;
      end
      if (wb_turn & wb_job) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head             <= slot_head + 1'b1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((cfg_hold & cfg_hit[slot]) | (wb_seed_hold & wb_hit[slot])) begin
          slot_held[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_take) begin
      slot_user[slot_tail] <= pending_prefetch_user;
    end
  end

  // Held words, one gate per slot
  logic [SLOTS-1:0] slot_word_enable;
  logic [SLOTS-1:0] slot_word_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_word
    logic [79:0] word;

    assign slot_word_enable[slot] = (cfg_hold & cfg_hit[slot]) | (wb_seed_hold & wb_hit[slot]);

    tfe_clock_gate u_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (slot_word_enable[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_word_clk[slot])
    );

    always_ff @(posedge slot_word_clk[slot]) begin
      if (cfg_hold & cfg_hit[slot]) begin
        word <= {cfg_delay, cfg_freq, cfg_stamp};
      end else begin
        word <= pending_wb_word[111:32];
      end
    end

    assign slot_word[slot] = word;
  end

  // User flags
  // A held write or seed sets its flags at once, so the replaced write-back leaves them alone.
  // The flags share one gate, which opens for any write, write-back or drop and in reset.
  logic [63:0] prompt_valid;
  logic        flags_enable;
  logic        flags_clk;

  assign flags_enable = rst | cfg_write | wb_turn | drop_first;

  tfe_clock_gate u_flags_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (flags_enable),
    .test_enable (test_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (rst) begin
      user_active  <= '0;
      prompt_valid <= '0;
    end else begin
      for (int user = 0; user < 64; user++) begin
        if (cfg_write & (cfg_user == 6'(user))) begin
          user_active[user]  <= cfg_active;
          prompt_valid[user] <= 1'b0;
        end
        if (wb_turn & (pending_wb_user == 6'(user))) begin
          if (~wb_job) begin
            user_active[user]  <= 1'b1;
            prompt_valid[user] <= 1'b0;
          end else if (~slot_held[slot_head]) begin
            prompt_valid[user] <= pending_wb_kind == KIND_FIRST;
          end
        end
        if (drop_first) begin
          prompt_valid[user] <= 1'b0;
        end
      end
    end
  end

  // Prefetch result
  logic prefetch_reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_reading <= 1'b0;
      prefetch_done    <= 1'b0;
    end else begin
      prefetch_reading <= prefetch_read;
      prefetch_done    <= prefetch_reading;
    end
  end

  logic prefetch_word_enable;
  logic prefetch_word_clk;

  assign prefetch_word_enable = prefetch_reading;

  tfe_clock_gate u_prefetch_word_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (prefetch_word_enable),
    .test_enable (test_enable),
    .gated_clk   (prefetch_word_clk)
  );

  always_ff @(posedge clk) begin
    if (prefetch_read) begin
      prefetch_prompt_valid <= prompt_valid[pending_prefetch_user];
      prefetch_skip         <= ~prefetch_active;
    end
  end

  always_ff @(posedge prefetch_word_clk) begin
    prefetch_word <= sram_rdata;
  end

  // Reply pipeline
  logic        reply_valid;
  logic [1:0]  reply_words;
  logic [15:0] reply_fields;
  logic        reply_from_sram;
  logic        reply_from_flags;
  logic [5:0]  reply_user;
  logic [1:0]  reply_part;
  logic [63:0] reply_value;
  logic [63:0] cfg_value;
  logic [15:0] header_fields;

  assign reply_header = {48'd0, header_fields};

  always_comb begin
    case (cfg_target[2:0])
      3'd5:    cfg_value = {sample_count, lost_count, drop_count};
      3'd6:    cfg_value = {longest_capture, longest_job};
      3'd7:    cfg_value = {32'd0, gains};
      default: cfg_value = '0;
    endcase
    // Targets 9 to 15 end with status 2, so only target 8 reaches this with status 0
    if (cfg_target[3]) begin
      cfg_value = cfg_value | build_id;
    end
    if (cfg_status != 2'd0) begin
      cfg_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      reply_count <= '0;
    end else begin
      reply_valid <= cfg_valid;
      reply_count <= reply_valid ? reply_words : 2'd0;
    end
  end

  // Reply stages, a gate each
  logic request_enable;
  logic request_clk;
  logic reply_enable;
  logic reply_clk;

  assign request_enable = cfg_valid;
  assign reply_enable   = reply_valid;

  tfe_clock_gate u_request_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (request_enable),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  tfe_clock_gate u_reply_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (reply_enable),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge request_clk) begin
    reply_words      <= (cfg_cmd == CMD_READ) ? 2'd2 : 2'd1;
    reply_fields     <= {cfg_target, cfg_status, cfg_user, cfg_cmd};
    reply_from_sram  <= cfg_read;
    reply_from_flags <= (cfg_target == 4'd4) & (cfg_status == 2'd0);
    reply_user       <= cfg_user;
    reply_part       <= cfg_target[1:0];
    reply_value      <= cfg_value;
  end

  always_ff @(posedge reply_clk) begin
    header_fields <= reply_fields;
    if (reply_from_sram) begin
      reply_data <= sram_rdata[64*reply_part +: 64];
    end else if (reply_from_flags) begin
      reply_data <= {62'd0, prompt_valid[reply_user], user_active[reply_user]};
    end else begin
      reply_data <= reply_value;
    end
  end

  // Write-back order
  wb_single : assert property (
    @(posedge clk) disable iff (rst)
    wb_valid |-> ~pending_wb | wb_turn
  );

  wb_at_head : assert property (
    @(posedge clk) disable iff (rst)
    (wb_turn & wb_job) |-> slot_valid[slot_head] & (slot_user[slot_head] == pending_wb_user)
  );

  prefetch_single : assert property (
    @(posedge clk) disable iff (rst)
    prefetch_request |-> ~pending_prefetch
  );

endmodule
