// Job scheduler.
// Full captures wait in a queue of two, oldest first. A DMRS capture gets one job per active user in
// ascending order, each prefetched from the state port while the previous job streams, and a PRACH
// capture gets the passes of the request attached to it when it became full. A buffer is released
// once the last window on it has streamed. The scheduler also keeps the throughput counters and the
// enables of the two datapath clock gates.
module tfe_scheduler #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [1:0]   cap_full,
  input  logic [1:0]   cap_full_next,
  input  logic [1:0]   cap_kind [2],
  input  logic [1:0]   cap_cp_long,
  input  logic [31:0]  cap_stamp [2],
  output logic         cap_release,
  output logic         cap_release_buf,
  input  logic [31:0]  gains,

  input  logic         prach_valid,
  input  logic [5:0]   prach_user,
  input  logic [6:0]   prach_passes,
  input  logic [15:0]  prach_start,
  input  logic [15:0]  prach_offset,
  input  logic [31:0]  prach_freq,
  output logic         prach_pending,

  input  logic [63:0]  user_active,
  output logic         prefetch_request,
  output logic [5:0]   prefetch_user,
  input  logic         prefetch_done,
  input  logic         prefetch_skip,
  input  logic [255:0] prefetch_word,
  input  logic         prefetch_prompt_valid,

  input  logic [3:0]   upd_free,
  input  logic [4:0]   res_free,
  output logic         upd_reserve,
  output logic         rec_reserve,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_kind,
  output logic         job_buf,
  output logic [5:0]   job_user,
  output logic [31:0]  job_stamp,
  output logic         job_cp_long,
  output logic [255:0] job_state,
  output logic         job_prompt_valid,
  output logic [31:0]  job_gains,
  output logic [15:0]  job_h0,
  output logic         job_pass_first,
  output logic         job_pass_last,
  output logic [15:0]  job_offset,

  input  logic         stream_start,
  input  logic         stream_done,
  input  logic         job_done,
  input  logic         post_busy,

  output logic [31:0]  longest_job,
  output logic [31:0]  longest_capture,
  output logic         stream_clock_enable,
  output logic         post_clock_enable
);

  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_PRACH  = 2'd3;

  // Stream gate hold after the last window, covering the datapath pipeline behind the sample reader
  localparam logic [6:0] STREAM_TAIL = 7'd64;
  localparam logic [2:0] POST_TAIL   = 3'd4;

  // PRACH request
  // A pending request is attached to the next PRACH capture that becomes full, which frees the
  // pending register for the next request. The full flag comes two cycles behind the capture's
  // last sample, so a request whose last beat falls between the two already finds the pending
  // one taken.
  logic        pending;
  logic        attach;
  logic        attach_buf;
  logic        prach_taking;
  logic [1:0]  attached;
  logic [5:0]  pending_user;
  logic [6:0]  pending_passes;
  logic [15:0] pending_start;
  logic [15:0] pending_offset;
  logic [31:0] pending_freq;
  logic [5:0]  request_user [2];
  logic [6:0]  request_passes [2];
  logic [15:0] request_start [2];
  logic [15:0] request_offset [2];
  logic [31:0] request_freq [2];

  assign attach     = pending
                    & ((cap_full[0] & (cap_kind[0] == KIND_PRACH)) | (cap_full[1] & (cap_kind[1] == KIND_PRACH)));
  assign attach_buf = ~(cap_full[0] & (cap_kind[0] == KIND_PRACH));

  assign prach_taking  = ((cap_full[0] | cap_full_next[0]) & (cap_kind[0] == KIND_PRACH))
                       | ((cap_full[1] | cap_full_next[1]) & (cap_kind[1] == KIND_PRACH));
  assign prach_pending = pending & ~prach_taking;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (prach_valid) begin
      pending <= 1'b1;
    end else if (attach) begin
      pending <= 1'b0;
    end
  end

  logic pending_enable;
  logic pending_clk;

  assign pending_enable = prach_valid;

  tfe_clock_gate u_pending_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (pending_enable),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_user   <= prach_user;
    pending_passes <= prach_passes;
    pending_start  <= prach_start;
    pending_offset <= prach_offset;
    pending_freq   <= prach_freq;
  end

  logic [1:0] request_enable;
  logic [1:0] request_clk;

  for (genvar b = 0; b < 2; b++) begin : g_request
    logic [5:0]  user;
    logic [6:0]  passes;
    logic [15:0] start;
    logic [15:0] offset;
    logic [31:0] freq;

    assign request_enable[b] = attach & (attach_buf == 1'(b));

    tfe_clock_gate u_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (request_enable[b]),
      .test_enable (test_enable),
      .gated_clk   (request_clk[b])
    );

    always_ff @(posedge request_clk[b]) begin
      user   <= pending_user;
      passes <= pending_passes;
      start  <= pending_start;
      offset <= pending_offset;
      freq   <= pending_freq;
    end

    assign request_user[b]   = user;
    assign request_passes[b] = passes;
    assign request_start[b]  = start;
    assign request_offset[b] = offset;
    assign request_freq[b]   = freq;
  end

  // Capture queue
  logic [1:0]  queued;
  logic        head;
  logic        take;
  logic [31:0] capture_gains [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      queued   <= '0;
      head     <= 1'b0;
      attached <= '0;
    end else begin
      if (take) begin
        queued[head] <= 1'b0;
        head         <= ~head;
      end
      if (cap_full != 2'b00) begin
        if ((queued == 2'b00) | (take & ~queued[~head])) begin
          head <= ~cap_full[0];
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (cap_full[b]) begin
          queued[b]   <= 1'b1;
          attached[b] <= attach & (attach_buf == 1'(b));
        end
      end
    end
  end

  logic [1:0] capture_gains_enable;
  logic [1:0] capture_gains_clk;

  for (genvar b = 0; b < 2; b++) begin : g_capture_gains
    logic [31:0] word;

    assign capture_gains_enable[b] = cap_full[b];

    tfe_clock_gate u_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (capture_gains_enable[b]),
      .test_enable (test_enable),
      .gated_clk   (capture_gains_clk[b])
    );

    always_ff @(posedge capture_gains_clk[b]) begin
      word <= gains;
    end

    assign capture_gains[b] = word;
  end

  // Job sequence
  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    PICK,
    PREFETCH,
    OFFER,
    PASS
  } phase_t;

  phase_t      phase;
  logic        current;
  logic        current_prach;
  logic [63:0] remaining;
  logic [63:0] candidates;
  logic [6:0]  pass;
  logic        offer;
  logic        space;
  logic        needs_output;
  logic        accept;
  logic        next_found;
  logic [5:0]  next_user;
  logic [1:0]  issued_all;

  // Lowest candidate, found in groups of eight
  logic [7:0] group_any;
  logic [2:0] group_first [8];
  logic [2:0] first_group;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group]   = candidates[8*group +: 8] != 8'd0;
      group_first[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (candidates[8*group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end
    first_group = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = 3'(group);
      end
    end
  end

  assign next_found = group_any != 8'd0;
  assign next_user  = {first_group, group_first[first_group]};

  assign take         = (phase == IDLE) & queued[head];
  assign needs_output = (job_kind == KIND_SECOND) | ((job_kind == KIND_PRACH) & job_pass_first);
  assign space        = ~needs_output | ((upd_free != 4'd0) & (res_free >= 5'd3));
  assign job_valid    = offer & stream_clock_enable & post_clock_enable & space;
  assign accept       = job_valid & job_ready;
  assign upd_reserve  = accept & needs_output;
  assign rec_reserve  = accept & needs_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase            <= IDLE;
      offer            <= 1'b0;
      prefetch_request <= 1'b0;
      issued_all       <= '0;
    end else begin
      prefetch_request <= 1'b0;
      case (phase)
        IDLE: begin
          if (take) begin
            issued_all[head] <= 1'b0;
            if (cap_kind[head] != KIND_PRACH) begin
              phase <= SCAN;
            end else if (attached[head]) begin
              phase <= PASS;
              offer <= 1'b1;
            end else begin
              issued_all[head] <= 1'b1;
            end
          end
        end
        SCAN: begin
          phase <= PICK;
        end
        PICK: begin
          if (next_found) begin
            phase            <= PREFETCH;
            prefetch_request <= 1'b1;
          end else begin
            phase               <= IDLE;
            issued_all[current] <= 1'b1;
          end
        end
        PREFETCH: begin
          if (prefetch_done & prefetch_skip) begin
            phase <= SCAN;
          end else if (prefetch_done) begin
            phase <= OFFER;
            offer <= 1'b1;
          end
        end
        OFFER: begin
          if (accept) begin
            phase <= SCAN;
            offer <= 1'b0;
          end
        end
        PASS: begin
          if (accept & job_pass_last) begin
            phase               <= IDLE;
            offer               <= 1'b0;
            issued_all[current] <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Capture and job registers, gated on a capture taken or a job accepted
  logic job_enable;
  logic job_clk;
  logic candidates_enable;
  logic candidates_clk;

  assign job_enable        = take | accept;
  assign candidates_enable = phase == SCAN;

  tfe_clock_gate u_job_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (job_enable),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  tfe_clock_gate u_candidates_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (candidates_enable),
    .test_enable (test_enable),
    .gated_clk   (candidates_clk)
  );

  always_ff @(posedge job_clk) begin
    if (take) begin
      current       <= head;
      current_prach <= cap_kind[head] == KIND_PRACH;
      remaining     <= '1;
      pass          <= '0;
      job_h0        <= request_start[head];
    end
    if (accept) begin
      remaining <= remaining & ~((64'd2 << job_user) - 64'd1);
      pass      <= pass + 7'd1;
      job_h0 <= job_h0 + 16'(LANES);
    end
  end

  always_ff @(posedge candidates_clk) begin
    candidates <= user_active & remaining;
  end

  always_ff @(posedge clk) begin
    if ((phase == PICK) & next_found) begin
      prefetch_user <= next_user;
    end
  end

  // Descriptor
  logic [255:0] prach_state;

  assign prach_state      = {144'd0, 16'd0, request_freq[current], cap_stamp[current], 32'd0};
  assign job_kind         = cap_kind[current];
  assign job_buf          = current;
  assign job_user         = current_prach ? request_user[current] : prefetch_user;
  assign job_stamp        = cap_stamp[current];
  assign job_cp_long      = cap_cp_long[current];
  assign job_state        = current_prach ? prach_state : prefetch_word;
  assign job_prompt_valid = ~current_prach & prefetch_prompt_valid;
  assign job_gains        = capture_gains[current];
  assign job_pass_first   = ~current_prach | (pass == 7'd0);
  assign job_pass_last    = ~current_prach | (pass == request_passes[current] - 7'd1);
  assign job_offset       = request_offset[current];

  // Windows and jobs in flight
  // Each accepted descriptor is remembered until its window has streamed, and each job until its
  // write-back, so that stream and job events are matched to their buffer in order.
  logic [3:0] stream_buffer;
  logic [3:0] stream_dmrs;
  logic [1:0] stream_write_ptr;
  logic [1:0] stream_start_ptr;
  logic [1:0] stream_done_ptr;
  logic [3:0] job_buf_fifo;
  logic [1:0] job_write_ptr;
  logic [1:0] job_read_ptr;
  logic [2:0] streams_open [2];
  logic [2:0] jobs_open [2];
  logic [1:0] in_use;
  logic [1:0] released;
  logic       done_buf;
  logic       done_last;
  logic       job_end_buf;

  assign done_buf    = stream_buffer[stream_done_ptr];
  assign done_last   = stream_done & issued_all[done_buf] & (streams_open[done_buf] == 3'd1);
  assign job_end_buf = job_buf_fifo[job_read_ptr];

  always_ff @(posedge clk) begin
    if (accept) begin
      stream_buffer[stream_write_ptr] <= current;
      stream_dmrs[stream_write_ptr]   <= ~current_prach;
    end
    if (accept & job_pass_first) begin
      job_buf_fifo[job_write_ptr] <= current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_write_ptr <= '0;
      stream_start_ptr <= '0;
      stream_done_ptr  <= '0;
      job_write_ptr    <= '0;
      job_read_ptr     <= '0;
      in_use           <= '0;
      released         <= '0;
      cap_release      <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        streams_open[b] <= '0;
        jobs_open[b]    <= '0;
      end
    end else begin
      cap_release <= 1'b0;
      if (accept) begin
        stream_write_ptr <= stream_write_ptr + 2'd1;
      end
      if (stream_start) begin
        stream_start_ptr <= stream_start_ptr + 2'd1;
      end
      if (stream_done) begin
        stream_done_ptr <= stream_done_ptr + 2'd1;
      end
      if (accept & job_pass_first) begin
        job_write_ptr <= job_write_ptr + 2'd1;
      end
      if (job_done) begin
        job_read_ptr <= job_read_ptr + 2'd1;
      end
      for (int b = 0; b < 2; b++) begin
        streams_open[b] <= streams_open[b] + {2'd0, accept & (current == 1'(b))}
                         - {2'd0, stream_done & (done_buf == 1'(b))};
        jobs_open[b]    <= jobs_open[b] + {2'd0, accept & job_pass_first & (current == 1'(b))}
                         - {2'd0, job_done & (job_end_buf == 1'(b))};
      end
      if (take) begin
        in_use[head]   <= 1'b1;
        released[head] <= 1'b0;
      end
      if (in_use[0] & issued_all[0] & (streams_open[0] == 3'd0) & ~released[0]) begin
        released[0]     <= 1'b1;
        cap_release     <= 1'b1;
        cap_release_buf <= 1'b0;
      end else if (in_use[1] & issued_all[1] & (streams_open[1] == 3'd0) & ~released[1]) begin
        released[1]     <= 1'b1;
        cap_release     <= 1'b1;
        cap_release_buf <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (in_use[b] & issued_all[b] & (jobs_open[b] == 3'd0) & released[b]) begin
          in_use[b] <= 1'b0;
        end
      end
    end
  end

  // Longest DMRS job
  // A job counts from its stream start to the next job's stream start, and the last job of a
  // capture to the end of its window. Each buffer has its own timer, because the next capture's
  // first stream can start before the last window on the other buffer has ended.
  logic        start_dmrs;
  logic        start_buf;
  logic [1:0]  job_timing;
  logic [31:0] job_cycles [2];
  logic [31:0] start_cycles;
  logic [31:0] end_cycles;
  logic [31:0] finished_job;

  assign start_dmrs = stream_start & stream_dmrs[stream_start_ptr];
  assign start_buf  = stream_buffer[stream_start_ptr];

  for (genvar b = 0; b < 2; b++) begin : g_job_timer
    always_ff @(posedge clk) begin
      if (rst) begin
        job_timing[b] <= 1'b0;
        job_cycles[b] <= '0;
      end else if (start_dmrs & (start_buf == 1'(b))) begin
        job_timing[b] <= 1'b1;
        job_cycles[b] <= 32'd1;
      end else begin
        if (job_timing[b]) begin
          job_cycles[b] <= job_cycles[b] + 32'd1;
        end
        if (done_last & (done_buf == 1'(b))) begin
          job_timing[b] <= 1'b0;
        end
      end
    end
  end

  assign start_cycles = (start_dmrs & job_timing[start_buf]) ? job_cycles[start_buf] : 32'd0;
  assign end_cycles   = (done_last & job_timing[done_buf]) ? job_cycles[done_buf] : 32'd0;
  assign finished_job = (end_cycles > start_cycles) ? end_cycles : start_cycles;

  logic longest_job_enable;
  logic longest_job_clk;

  assign longest_job_enable = rst | (finished_job > longest_job);

  tfe_clock_gate u_longest_job_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (longest_job_enable),
    .test_enable (test_enable),
    .gated_clk   (longest_job_clk)
  );

  always_ff @(posedge longest_job_clk) begin
    if (rst) begin
      longest_job <= '0;
    end else begin
      longest_job <= finished_job;
    end
  end

  // Longest capture
  // From the cycle a buffer becomes full to the write-back of its last job.
  logic [31:0] capture_cycles [2];
  logic [1:0]  capture_finish;

  for (genvar b = 0; b < 2; b++) begin : g_capture_timer
    assign capture_finish[b] = in_use[b] & issued_all[b] & (jobs_open[b] == 3'd0) & released[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        capture_cycles[b] <= '0;
      end else if (cap_full[b]) begin
        capture_cycles[b] <= 32'd1;
      end else begin
        capture_cycles[b] <= capture_cycles[b] + 32'd1;
      end
    end
  end

  logic [31:0] finished_cycles [2];
  logic [31:0] finished_longer;

  assign finished_cycles[0] = capture_finish[0] ? capture_cycles[0] : 32'd0;
  assign finished_cycles[1] = capture_finish[1] ? capture_cycles[1] : 32'd0;
  assign finished_longer    = (finished_cycles[1] > finished_cycles[0]) ? finished_cycles[1] : finished_cycles[0];

  logic longest_capture_enable;
  logic longest_capture_clk;

  assign longest_capture_enable = rst | (finished_longer > longest_capture);

  tfe_clock_gate u_longest_capture_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (longest_capture_enable),
    .test_enable (test_enable),
    .gated_clk   (longest_capture_clk)
  );

  always_ff @(posedge longest_capture_clk) begin
    if (rst) begin
      longest_capture <= '0;
    end else begin
      longest_capture <= finished_longer;
    end
  end

  // Clock gate enables
  // Both gates are open in reset so that gated units see it. After the last event each gate stays
  // open a few cycles, long enough for the units' one-cycle pulses to fall back to zero.
  logic [6:0] stream_hold;
  logic [2:0] post_hold;
  logic       stream_busy;
  logic       post_open;

  assign stream_busy = offer | (streams_open[0] != 3'd0) | (streams_open[1] != 3'd0);
  assign post_open   = offer | post_busy | (jobs_open[0] != 3'd0) | (jobs_open[1] != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_hold         <= STREAM_TAIL;
      post_hold           <= POST_TAIL;
      stream_clock_enable <= 1'b1;
      post_clock_enable   <= 1'b1;
    end else begin
      if (stream_busy) begin
        stream_hold <= STREAM_TAIL;
      end else if (stream_hold != 7'd0) begin
        stream_hold <= stream_hold - 7'd1;
      end
      if (post_open) begin
        post_hold <= POST_TAIL;
      end else if (post_hold != 3'd0) begin
        post_hold <= post_hold - 3'd1;
      end
      stream_clock_enable <= stream_busy | (stream_hold != 7'd0);
      post_clock_enable   <= post_open | (post_hold != 3'd0);
    end
  end

  // Queue bounds
  full_buffer_not_queued : assert property (
    @(posedge clk) disable iff (rst)
    (cap_full != 2'b00) |-> ((cap_full & (queued | in_use)) == 2'b00)
  );

  stream_fifo_bound : assert property (
    @(posedge clk) disable iff (rst)
    accept |-> (stream_write_ptr + 2'd1 != stream_done_ptr)
  );

endmodule
