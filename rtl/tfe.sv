// TFE top: ports, reset registers, clock gates and unit instances

// Lane count of the build, 6 unless the build defines TFE_LANES
`ifndef TFE_LANES
`define TFE_LANES 6
`endif

module tfe #(
  parameter int LANES = `TFE_LANES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] upd_data,
  output logic        upd_valid,
  input  logic        upd_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset registers
  logic rst_port_n;
  logic rst;

  always_ff @(posedge clk_core) begin
    rst_port_n <= rst_core_n;
    rst        <= ~rst_port_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clock gates
  logic stream_clock_enable;
  logic post_clock_enable;
  logic clk_stream;
  logic clk_post;

  tfe_clock_gate u_stream_clock_gate (
    .clk         (clk_core),
    .reset       (rst),
    .enable      (stream_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  tfe_clock_gate u_post_clock_gate (
    .clk         (clk_core),
    .reset       (rst),
    .enable      (post_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_post)
  );

  // Samples and configuration
  logic         sample_valid;
  logic [31:0]  sample_data;
  logic [2:0]   sample_marker;
  logic [31:0]  sample_count;

  logic         rep_wr_valid;
  logic [5:0]   rep_wr_user;
  logic [3:0]   rep_wr_word;
  logic [127:0] rep_wr_data;

  logic         cfg_valid;
  logic [3:0]   cfg_cmd;
  logic [5:0]   cfg_user;
  logic [1:0]   cfg_status;
  logic [3:0]   cfg_target;
  logic         cfg_write;
  logic         cfg_active;
  logic [15:0]  cfg_delay;
  logic [31:0]  cfg_freq;
  logic [31:0]  cfg_stamp;

  logic [31:0]  gains;
  logic [15:0]  lost_count;
  logic [1:0]   reply_reserve;

  logic         prach_valid;
  logic [5:0]   prach_user;
  logic [6:0]   prach_passes;
  logic [15:0]  prach_start;
  logic [15:0]  prach_offset;
  logic [31:0]  prach_freq;
  logic         prach_pending;

  // Captures
  logic [1:0]   cap_full;
  logic [1:0]   cap_full_next;
  logic [1:0]   cap_kind [2];
  logic [1:0]   cap_cp_long;
  logic [31:0]  cap_stamp [2];
  logic         cap_release;
  logic         cap_release_buf;
  logic         drop_first;
  logic [15:0]  drop_count;

  logic         cap_rd_en;
  logic         cap_rd_buf;
  logic [7:0]   cap_rd_addr;
  logic [127:0] cap_rd_data;

  // Jobs
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic         job_buf;
  logic [5:0]   job_user;
  logic [31:0]  job_stamp;
  logic         job_cp_long;
  logic [255:0] job_state;
  logic         job_prompt_valid;
  logic [31:0]  job_gains;
  logic [15:0]  job_h0;
  logic         job_pass_first;
  logic         job_pass_last;
  logic [15:0]  job_offset;

  logic         stream_start;
  logic         stream_done;
  logic         job_done;
  logic [5:0]   job_done_user;

  logic [63:0]  user_active;
  logic         prefetch_request;
  logic [5:0]   prefetch_user;
  logic         prefetch_done;
  logic         prefetch_skip;
  logic [255:0] prefetch_word;
  logic         prefetch_prompt_valid;

  logic         post_busy;
  logic [31:0]  longest_job;
  logic [31:0]  longest_capture;

  // Results
  logic         wb_valid;
  logic [5:0]   wb_user;
  logic [255:0] wb_word;
  logic [1:0]   wb_kind;
  logic         upd_push;
  logic [63:0]  upd_word;
  logic         rec_push;
  logic [63:0]  rec_word;

  logic [1:0]   reply_count;
  logic [63:0]  reply_header;
  logic [63:0]  reply_data;

  logic         upd_reserve;
  logic         rec_reserve;
  logic [3:0]   upd_free;
  logic [4:0]   res_free;

  // Control units
  tfe_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk_core),
    .rst           (rst),
    .port_reset    (~rst_port_n),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_marker (sample_marker),
    .sample_count  (sample_count),
    .rep_wr_valid  (rep_wr_valid),
    .rep_wr_user   (rep_wr_user),
    .rep_wr_word   (rep_wr_word),
    .rep_wr_data   (rep_wr_data),
    .cfg_valid     (cfg_valid),
    .cfg_cmd       (cfg_cmd),
    .cfg_user      (cfg_user),
    .cfg_status    (cfg_status),
    .cfg_target    (cfg_target),
    .cfg_write     (cfg_write),
    .cfg_active    (cfg_active),
    .cfg_delay     (cfg_delay),
    .cfg_freq      (cfg_freq),
    .cfg_stamp     (cfg_stamp),
    .res_free      (res_free),
    .reply_reserve (reply_reserve),
    .lost_count    (lost_count),
    .gains         (gains),
    .prach_pending (prach_pending),
    .prach_valid   (prach_valid),
    .prach_user    (prach_user),
    .prach_passes  (prach_passes),
    .prach_start   (prach_start),
    .prach_offset  (prach_offset),
    .prach_freq    (prach_freq)
  );

  tfe_capture u_capture (
    .clk           (clk_core),
    .rst           (rst),
    .test_enable   (scan_en),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_marker (sample_marker),
    .sample_count  (sample_count),
    .full          (cap_full),
    .full_next     (cap_full_next),
    .kind          (cap_kind),
    .cp_long       (cap_cp_long),
    .stamp         (cap_stamp),
    .release_valid (cap_release),
    .release_buf   (cap_release_buf),
    .drop_first    (drop_first),
    .drop_count    (drop_count),
    .rd_en         (cap_rd_en),
    .rd_buf        (cap_rd_buf),
    .rd_addr       (cap_rd_addr),
    .rd_data       (cap_rd_data)
  );

  tfe_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                   (clk_core),
    .rst                   (rst),
    .test_enable           (scan_en),
    .cap_full              (cap_full),
    .cap_full_next         (cap_full_next),
    .cap_kind              (cap_kind),
    .cap_cp_long           (cap_cp_long),
    .cap_stamp             (cap_stamp),
    .cap_release           (cap_release),
    .cap_release_buf       (cap_release_buf),
    .gains                 (gains),
    .prach_valid           (prach_valid),
    .prach_user            (prach_user),
    .prach_passes          (prach_passes),
    .prach_start           (prach_start),
    .prach_offset          (prach_offset),
    .prach_freq            (prach_freq),
    .prach_pending         (prach_pending),
    .user_active           (user_active),
    .prefetch_request      (prefetch_request),
    .prefetch_user         (prefetch_user),
    .prefetch_done         (prefetch_done),
    .prefetch_skip         (prefetch_skip),
    .prefetch_word         (prefetch_word),
    .prefetch_prompt_valid (prefetch_prompt_valid),
    .upd_free              (upd_free),
    .res_free              (res_free),
    .upd_reserve           (upd_reserve),
    .rec_reserve           (rec_reserve),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_kind              (job_kind),
    .job_buf               (job_buf),
    .job_user              (job_user),
    .job_stamp             (job_stamp),
    .job_cp_long           (job_cp_long),
    .job_state             (job_state),
    .job_prompt_valid      (job_prompt_valid),
    .job_gains             (job_gains),
    .job_h0                (job_h0),
    .job_pass_first        (job_pass_first),
    .job_pass_last         (job_pass_last),
    .job_offset            (job_offset),
    .stream_start          (stream_start),
    .stream_done           (stream_done),
    .job_done              (job_done),
    .post_busy             (post_busy),
    .longest_job           (longest_job),
    .longest_capture       (longest_capture),
    .stream_clock_enable   (stream_clock_enable),
    .post_clock_enable     (post_clock_enable)
  );

  tfe_state #(
    .LANES (LANES)
  ) u_state_port (
    .clk                   (clk_core),
    .rst                   (rst),
    .test_enable           (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_cmd               (cfg_cmd),
    .cfg_user              (cfg_user),
    .cfg_status            (cfg_status),
    .cfg_target            (cfg_target),
    .cfg_write             (cfg_write),
    .cfg_active            (cfg_active),
    .cfg_delay             (cfg_delay),
    .cfg_freq              (cfg_freq),
    .cfg_stamp             (cfg_stamp),
    .wb_valid              (wb_valid),
    .wb_user               (wb_user),
    .wb_word               (wb_word),
    .wb_kind               (wb_kind),
    .prefetch_request      (prefetch_request),
    .prefetch_user         (prefetch_user),
    .prefetch_done         (prefetch_done),
    .prefetch_skip         (prefetch_skip),
    .prefetch_word         (prefetch_word),
    .prefetch_prompt_valid (prefetch_prompt_valid),
    .user_active           (user_active),
    .drop_first            (drop_first),
    .lost_count            (lost_count),
    .drop_count            (drop_count),
    .sample_count          (sample_count),
    .longest_job           (longest_job),
    .longest_capture       (longest_capture),
    .gains                 (gains),
    .reply_count           (reply_count),
    .reply_header          (reply_header),
    .reply_data            (reply_data)
  );

  tfe_egress u_egress (
    .clk           (clk_core),
    .rst           (rst),
    .test_enable   (scan_en),
    .upd_push      (upd_push),
    .upd_word      (upd_word),
    .rec_push      (rec_push),
    .rec_word      (rec_word),
    .reply_count   (reply_count),
    .reply_header  (reply_header),
    .reply_data    (reply_data),
    .upd_reserve   (upd_reserve),
    .rec_reserve   (rec_reserve),
    .reply_reserve (reply_reserve),
    .upd_free      (upd_free),
    .res_free      (res_free),
    .upd_data      (upd_data),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Datapath units
  logic         job_accept;
  logic         grid_valid;
  logic [9:0]   grid_a0;
  logic [1:0]   grid_p0;
  logic         setup_done;
  logic         stream_end;
  logic [5:0]   stream_user;
  logic [15:0]  stream_h0;
  logic         stream_clipped;
  logic [31:0]  stream_phase;
  logic         x_valid;
  logic         x_first;
  logic [15:0]  x_i;
  logic [15:0]  x_q;
  logic         y_first;
  logic [15:0]  y_i;
  logic [15:0]  y_q;
  logic [3:0]   z_first;
  logic [63:0]  z_i;
  logic [63:0]  z_q;
  logic         rep_load;
  logic [15:0]  rep_data;
  logic [3:0]   rep_valid;
  logic [3:0]   rep_first;
  logic [3:0]   rep_last;
  logic [29:0]  sum_i [LANES];
  logic [29:0]  sum_q [LANES];
  logic [LANES-1:0] sum_done;
  logic [1:0]   ctx_kind;
  logic         ctx_pass_first;
  logic         ctx_cp_long;
  logic [31:0]  ctx_stamp;
  logic [15:0]  ctx_h0;
  logic [255:0] ctx_state;
  logic         ctx_prompt_valid;
  logic         disc_valid;
  logic [15:0]  disc_timing_error;
  logic [15:0]  disc_freq_error;
  logic         disc_freq_valid;
  logic [7:0]   disc_quality;
  logic [3:0]   disc_peak_lane;
  logic [15:0]  disc_best_h;
  logic [59:0]  disc_prompt;

  assign job_accept = job_valid & job_ready;

  tfe_sample_reader #(
    .LANES (LANES)
  ) u_sample_reader (
    .clk            (clk_stream),
    .rst            (rst),
    .test_enable    (scan_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_kind       (job_kind),
    .job_buf        (job_buf),
    .job_user       (job_user),
    .job_cp_long    (job_cp_long),
    .job_delay      (job_state[111:96]),
    .job_h0         (job_h0),
    .grid_valid     (grid_valid),
    .grid_a0        (grid_a0),
    .setup_done     (setup_done),
    .stream_start   (stream_start),
    .stream_end     (stream_end),
    .stream_done    (stream_done),
    .stream_user    (stream_user),
    .grid_p0        (grid_p0),
    .stream_h0      (stream_h0),
    .stream_clipped (stream_clipped),
    .cap_rd_en      (cap_rd_en),
    .cap_rd_buf     (cap_rd_buf),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_data    (cap_rd_data),
    .x_valid        (x_valid),
    .x_first        (x_first),
    .x_i            (x_i),
    .x_q            (x_q)
  );

  tfe_derotator u_derotator (
    .clk             (clk_stream),
    .rst             (rst),
    .test_enable     (scan_en),
    .job_accept      (job_accept),
    .job_stamp       (job_stamp),
    .job_phase       (job_state[31:0]),
    .job_phase_stamp (job_state[63:32]),
    .job_freq        (job_state[95:64]),
    .grid_valid      (grid_valid),
    .grid_a0         (grid_a0),
    .setup_done      (setup_done),
    .stream_start    (stream_start),
    .stream_phase    (stream_phase),
    .x_valid         (x_valid),
    .x_first         (x_first),
    .x_i             (x_i),
    .x_q             (x_q),
    .y_first         (y_first),
    .y_i             (y_i),
    .y_q             (y_q)
  );

  for (genvar phase = 0; phase < 4; phase++) begin : g_interpolator
    tfe_interpolator #(
      .PHASE (phase)
    ) u_interpolator (
      .clk     (clk_stream),
      .rst     (rst),
      .y_first (y_first),
      .y_i     (y_i),
      .y_q     (y_q),
      .z_first (z_first[phase]),
      .z_i     (z_i[16*phase +: 16]),
      .z_q     (z_q[16*phase +: 16])
    );
  end

  tfe_replica u_replica (
    .clk          (clk_core),
    .rst          (rst),
    .test_enable  (scan_en),
    .rep_wr_valid (rep_wr_valid),
    .rep_wr_user  (rep_wr_user),
    .rep_wr_word  (rep_wr_word),
    .rep_wr_data  (rep_wr_data),
    .stream_start (stream_start),
    .stream_user  (stream_user),
    .rep_load     (rep_load),
    .rep_data     (rep_data),
    .rep_valid    (rep_valid),
    .rep_first    (rep_first),
    .rep_last     (rep_last)
  );

  // Lane selects
  // Their 2-bit banks load once a job in every lane, so one gate serves them all (release 2.1's
  // bank table, 0.018 mW at LANES 8).
  logic clk_select;

  tfe_clock_gate u_select_clock_gate (
    .clk         (clk_stream),
    .reset       (rst),
    .enable      (rep_load),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfe_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk        (clk_stream),
      .rst        (rst),
      .select_clk (clk_select),
      .grid_p0    (grid_p0),
      .rep_load   (rep_load),
      .rep_data   (rep_data),
      .rep_valid  (rep_valid),
      .rep_first  (rep_first),
      .rep_last   (rep_last),
      .z_i        (z_i),
      .z_q        (z_q),
      .z_first    (z_first[0]),
      .sum_i      (sum_i[lane]),
      .sum_q      (sum_q[lane]),
      .sum_done   (sum_done[lane])
    );
  end

  tfe_discriminator #(
    .LANES (LANES)
  ) u_discriminator (
    .clk               (clk_post),
    .rst               (rst),
    .test_enable       (scan_en),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .sum_done          (sum_done[LANES-1]),
    .ctx_kind          (ctx_kind),
    .ctx_pass_first    (ctx_pass_first),
    .ctx_cp_long       (ctx_cp_long),
    .ctx_stamp         (ctx_stamp),
    .ctx_h0            (ctx_h0),
    .ctx_state         (ctx_state),
    .ctx_prompt_valid  (ctx_prompt_valid),
    .disc_valid        (disc_valid),
    .disc_timing_error (disc_timing_error),
    .disc_freq_error   (disc_freq_error),
    .disc_freq_valid   (disc_freq_valid),
    .disc_quality      (disc_quality),
    .disc_peak_lane    (disc_peak_lane),
    .disc_best_h       (disc_best_h),
    .disc_prompt       (disc_prompt)
  );

  tfe_loop_filter u_loop_filter (
    .clk               (clk_post),
    .rst               (rst),
    .test_enable       (scan_en),
    .job_accept        (job_accept),
    .job_kind          (job_kind),
    .job_user          (job_user),
    .job_stamp         (job_stamp),
    .job_cp_long       (job_cp_long),
    .job_state         (job_state),
    .job_prompt_valid  (job_prompt_valid),
    .job_gains         (job_gains),
    .job_pass_first    (job_pass_first),
    .job_pass_last     (job_pass_last),
    .job_offset        (job_offset),
    .stream_start      (stream_start),
    .stream_end        (stream_end),
    .stream_h0         (stream_h0),
    .stream_clipped    (stream_clipped),
    .stream_phase      (stream_phase),
    .ctx_kind          (ctx_kind),
    .ctx_pass_first    (ctx_pass_first),
    .ctx_cp_long       (ctx_cp_long),
    .ctx_stamp         (ctx_stamp),
    .ctx_h0            (ctx_h0),
    .ctx_state         (ctx_state),
    .ctx_prompt_valid  (ctx_prompt_valid),
    .disc_valid        (disc_valid),
    .disc_timing_error (disc_timing_error),
    .disc_freq_error   (disc_freq_error),
    .disc_freq_valid   (disc_freq_valid),
    .disc_quality      (disc_quality),
    .disc_peak_lane    (disc_peak_lane),
    .disc_best_h       (disc_best_h),
    .disc_prompt       (disc_prompt),
    .wb_valid          (wb_valid),
    .wb_user           (wb_user),
    .wb_word           (wb_word),
    .wb_kind           (wb_kind),
    .upd_push          (upd_push),
    .upd_word          (upd_word),
    .rec_push          (rec_push),
    .rec_word          (rec_word),
    .job_done          (job_done),
    .job_done_user     (job_done_user),
    .post_busy         (post_busy)
  );

endmodule
