// Discriminator.
// The lane sums of a job are copied when the last lane finishes, and a sequencer works through them
// with one multiplier (4 bits a cycle), one divider (1 bit a cycle) and a 16-step CORDIC: lane powers
// and the peak, the early-late timing error, the quality and, for a second DMRS, the phase of the two
// prompts and the frequency error. A PRACH pass only finds its peak and keeps the best over the passes.
// Each register bank of the sequencer sits behind a clock gate that the states loading it open.
module tfe_discriminator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [29:0] sum_i [LANES],
  input  logic [29:0] sum_q [LANES],
  input  logic        sum_done,

  input  logic [1:0]  ctx_kind,
  input  logic        ctx_pass_first,
  input  logic        ctx_cp_long,
  input  logic [31:0] ctx_stamp,
  input  logic [15:0] ctx_h0,
  input  logic [255:0] ctx_state,
  input  logic        ctx_prompt_valid,

  output logic        disc_valid,
  output logic [15:0] disc_timing_error,
  output logic [15:0] disc_freq_error,
  output logic        disc_freq_valid,
  output logic [7:0]  disc_quality,
  output logic [3:0]  disc_peak_lane,
  output logic [15:0] disc_best_h,
  output logic [59:0] disc_prompt
);

  localparam int CENTRE = LANES / 2;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_PRACH  = 2'd3;

  typedef enum logic [4:0] {
    IDLE,
    POWER_I,
    POWER_I_WAIT,
    POWER_Q,
    POWER_Q_WAIT,
    POWER_USE,
    CLAMP,
    DELTA,
    DELTA_WAIT,
    TIMING,
    SHIFT,
    REDUCE,
    PRODUCT,
    PRODUCT_WAIT,
    CORDIC_START,
    CORDIC,
    SCALE,
    SCALE_WAIT,
    FREQ,
    FREQ_WAIT,
    BEST,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    SCAN,
    EARLY,
    LATE
  } power_step_t;

  state_t      state;
  power_step_t power_step;

  // Lane sums of the job
  // Release 2.1's bank table lists this copy bit by bit, 0.23 mW of clock at LANES 6 in all.
  logic signed [29:0] lane_i [LANES];
  logic signed [29:0] lane_q [LANES];
  logic               lane_enable;
  logic               lane_clk;

  assign lane_enable = (state == IDLE) & sum_done;

  tfe_clock_gate u_lane_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_i[k] <= sum_i[k];
      lane_q[k] <= sum_q[k];
    end
  end

  // Multiplier, 32 x 32 unsigned, 4 bits a cycle
  logic        mul_start;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_multiplicand;
  logic [31:0] mul_high;
  logic [31:0] mul_low;
  logic [3:0]  mul_count;
  logic        mul_done;
  logic [35:0] mul_sum;
  logic [63:0] mul_product;

  assign mul_sum     = 36'(mul_high) + 36'(mul_multiplicand) * 36'(mul_low[3:0]);
  assign mul_product = {mul_high, mul_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_count <= '0;
      mul_done  <= 1'b0;
    end else begin
      mul_done <= (mul_count == 4'd1);
      if (mul_start) begin
        mul_count <= 4'd8;
      end else if (mul_count != 4'd0) begin
        mul_count <= mul_count - 4'd1;
      end
    end
  end

  // Multiplier registers, gated while idle
  logic multiplicand_clk;
  logic partial_enable;
  logic partial_clk;

  assign partial_enable = mul_start | (mul_count != 4'd0);

  tfe_clock_gate u_multiplicand_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (mul_start),
    .test_enable (test_enable),
    .gated_clk   (multiplicand_clk)
  );

  tfe_clock_gate u_partial_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (partial_enable),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    mul_multiplicand <= mul_a;
  end

  always_ff @(posedge partial_clk) begin
    if (mul_start) begin
      mul_high <= '0;
      mul_low  <= mul_b;
    end else begin
      mul_high <= mul_sum[35:4];
      mul_low  <= {mul_sum[3:0], mul_low[31:4]};
    end
  end

  // Divider, restoring, one quotient bit a cycle
  // The caller loads the remainder with the dividend's high part and shifts in the low bits.
  logic        div_start;
  logic [67:0] div_remainder_start;
  logic [23:0] div_low_start;
  logic [66:0] div_divisor_start;
  logic [4:0]  div_bits;
  logic [67:0] div_remainder;
  logic [23:0] div_low;
  logic [66:0] div_divisor;
  logic [23:0] div_quotient;
  logic [4:0]  div_count;
  logic        div_done;
  logic [68:0] div_trial;
  logic [67:0] div_shifted;

  assign div_shifted = {div_remainder[66:0], div_low[23]};
  assign div_trial   = {1'b0, div_shifted} - {2'b00, div_divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      div_count <= '0;
      div_done  <= 1'b0;
    end else begin
      div_done <= (div_count == 5'd1);
      if (div_start) begin
        div_count <= div_bits;
      end else if (div_count != 5'd0) begin
        div_count <= div_count - 5'd1;
      end
    end
  end

  // Divider registers, gated while idle
  logic divisor_clk;
  logic divide_enable;
  logic divide_clk;

  assign divide_enable = div_start | (div_count != 5'd0);

  tfe_clock_gate u_divisor_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (div_start),
    .test_enable (test_enable),
    .gated_clk   (divisor_clk)
  );

  tfe_clock_gate u_divide_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (divide_enable),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divisor_clk) begin
    div_divisor <= div_divisor_start;
  end

  always_ff @(posedge divide_clk) begin
    if (div_start) begin
      div_remainder <= div_remainder_start;
      div_low       <= div_low_start;
      div_quotient  <= '0;
    end else begin
      div_remainder <= div_trial[68] ? div_shifted : div_trial[67:0];
      div_low       <= {div_low[22:0], 1'b0};
      div_quotient  <= {div_quotient[22:0], !div_trial[68]};
    end
  end

  // Lane powers and the peak
  logic [3:0]  index;
  logic [59:0] power;
  logic [59:0] peak_power;
  logic [3:0]  peak_lane;
  logic [3:0]  centre_lane;
  logic [59:0] early;
  logic [59:0] late;
  logic [29:0] magnitude_i;
  logic [29:0] magnitude_q;

  localparam int INDEX_BITS = $clog2(LANES);

  logic signed [29:0] selected_i;
  logic signed [29:0] selected_q;

  assign selected_i  = lane_i[index[INDEX_BITS-1:0]];
  assign selected_q  = lane_q[index[INDEX_BITS-1:0]];
  assign magnitude_i = selected_i[29] ? 30'(-selected_i) : 30'(selected_i);
  assign magnitude_q = selected_q[29] ? 30'(-selected_q) : 30'(selected_q);

  // Early-late quotient and timing error
  logic [60:0]        early_late_sum;
  logic [69:0]        weighted;
  logic signed [8:0]  delta;
  logic signed [21:0] timing_sum;

  assign early_late_sum = 61'(early) + 61'(late);
  assign weighted       = (70'(late) << 8) + 70'(late) + 70'(early);
  assign timing_sum     = ((22'(signed'(ctx_h0)) + 22'(centre_lane)) <<< 4) + 22'(delta)
                          - 22'(signed'(ctx_state[111:96]));

  // Prompt reduction
  logic signed [29:0] prompt_a [2];
  logic signed [29:0] prompt_b [2];
  logic [29:0]        prompt_or;
  logic [29:0]        prompt_bits;
  logic [4:0]         prompt_length;
  logic [3:0]         reduce_shift;
  logic signed [16:0] reduced_a [2];
  logic signed [16:0] reduced_b [2];

  assign prompt_a[0] = lane_i[CENTRE];
  assign prompt_a[1] = lane_q[CENTRE];
  assign prompt_b[0] = ctx_state[197:168];
  assign prompt_b[1] = ctx_state[227:198];

  always_comb begin
    prompt_or = '0;
    for (int k = 0; k < 2; k++) begin
      prompt_or = prompt_or | (prompt_a[k][29] ? 30'(-prompt_a[k]) : 30'(prompt_a[k]));
      prompt_or = prompt_or | (prompt_b[k][29] ? 30'(-prompt_b[k]) : 30'(prompt_b[k]));
    end
    prompt_length = '0;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (prompt_bits[bit_index]) begin
        prompt_length = 5'(bit_index + 1);
      end
    end
  end

  function automatic logic signed [16:0] round_shift(input logic signed [29:0] value, input logic [3:0] shift);
    logic signed [30:0] biased;
    biased = 31'(value);
    if (shift != 4'd0) begin
      biased = biased + (31'sd1 <<< (shift - 4'd1));
    end
    return 17'(biased >>> shift);
  endfunction

  // Products of the reduced prompts, Z = A conj(B)
  logic [1:0]         product_step;
  logic               product_negative;
  logic signed [35:0] z_i;
  logic signed [35:0] z_q;
  logic signed [16:0] factor_x;
  logic signed [16:0] factor_y;
  logic [16:0]        factor_x_magnitude;
  logic [16:0]        factor_y_magnitude;

  assign factor_x_magnitude = factor_x[16] ? 17'(-factor_x) : 17'(factor_x);
  assign factor_y_magnitude = factor_y[16] ? 17'(-factor_y) : 17'(factor_y);

  always_comb begin
    case (product_step)
      2'd0: begin
        factor_x = reduced_a[0];
        factor_y = reduced_b[0];
      end
      2'd1: begin
        factor_x = reduced_a[1];
        factor_y = reduced_b[1];
      end
      2'd2: begin
        factor_x = reduced_a[1];
        factor_y = reduced_b[0];
      end
      default: begin
        factor_x = reduced_a[0];
        factor_y = reduced_b[1];
      end
    endcase
  end

  // CORDIC
  localparam logic [13:0] ATAN [16] = '{
    14'd8192, 14'd4836, 14'd2555, 14'd1297, 14'd651, 14'd326, 14'd163, 14'd81,
    14'd41, 14'd20, 14'd10, 14'd5, 14'd3, 14'd1, 14'd1, 14'd0
  };

  logic signed [35:0] cordic_x;
  logic signed [35:0] cordic_y;
  logic signed [17:0] cordic_t;
  logic [3:0]         cordic_step;
  logic signed [35:0] shifted_x;
  logic signed [35:0] shifted_y;

  logic [17:0]        angle_magnitude;

  assign angle_magnitude = cordic_t[17] ? 18'(-cordic_t) : 18'(cordic_t);
  assign shifted_x = cordic_x >>> cordic_step;
  assign shifted_y = cordic_y >>> cordic_step;

  // Frequency error
  logic [31:0]        elapsed;
  logic               elapsed_valid;
  logic signed [37:0] scaled_angle;
  logic signed [37:0] freq_numerator;
  logic [37:0]        freq_magnitude;
  logic [35:0]        freq_divisor;
  logic signed [24:0] freq_quotient;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      elapsed <= ctx_stamp + (ctx_cp_long ? 32'd44 : 32'd36) - ctx_state[63:32] - (ctx_state[228] ? 32'd44 : 32'd36);
    end
  end

  assign elapsed_valid = (elapsed != 32'd0) && !elapsed[31];
  assign freq_divisor  = {elapsed, 4'd0};

  assign scaled_angle   = (cordic_t[17] ? -38'(mul_product[26:0]) : 38'(mul_product[26:0])) + 38'({elapsed, 3'd0});
  assign freq_magnitude = freq_numerator[37] ? 38'(-freq_numerator) + 38'(freq_divisor) - 38'd1 : 38'(freq_numerator);

  assign freq_quotient = freq_numerator[37] ? -25'(div_quotient) : 25'(div_quotient);

  // Quality, the bit length of a power
  function automatic logic [7:0] bit_length(input logic [59:0] value);
    logic [7:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 60; bit_index++) begin
      if (value[bit_index]) begin
        length = 8'(bit_index + 1);
      end
    end
    return length;
  endfunction

  // PRACH, best over the passes
  logic [59:0] best_power;
  logic [15:0] best_h;
  logic [3:0]  best_lane;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      disc_valid <= 1'b0;
    end else begin
      disc_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (sum_done) begin
            state <= (ctx_kind == KIND_FIRST) ? FINISH : POWER_I;
          end
        end
        POWER_I: state <= POWER_I_WAIT;
        POWER_I_WAIT: begin
          if (mul_done) begin
            state <= POWER_Q;
          end
        end
        POWER_Q: state <= POWER_Q_WAIT;
        POWER_Q_WAIT: begin
          if (mul_done) begin
            state <= POWER_USE;
          end
        end
        POWER_USE: begin
          case (power_step)
            SCAN: begin
              if (index != 4'(LANES - 1)) begin
                state <= POWER_I;
              end else begin
                state <= (ctx_kind == KIND_PRACH) ? BEST : CLAMP;
              end
            end
            EARLY: state <= POWER_I;
            default: state <= DELTA;
          endcase
        end
        CLAMP: state <= POWER_I;
        DELTA: state <= (early_late_sum == '0) ? TIMING : DELTA_WAIT;
        DELTA_WAIT: begin
          if (div_done) begin
            state <= TIMING;
          end
        end
        TIMING: state <= (ctx_kind == KIND_SECOND && ctx_prompt_valid && elapsed_valid) ? SHIFT : FINISH;
        SHIFT: state <= REDUCE;
        REDUCE: state <= PRODUCT;
        PRODUCT: state <= PRODUCT_WAIT;
        PRODUCT_WAIT: begin
          if (mul_done) begin
            state <= (product_step == 2'd3) ? CORDIC_START : PRODUCT;
          end
        end
        CORDIC_START: state <= (z_i == '0 && z_q == '0) ? SCALE : CORDIC;
        CORDIC: begin
          if (cordic_step == 4'd15) begin
            state <= SCALE;
          end
        end
        SCALE: state <= SCALE_WAIT;
        SCALE_WAIT: begin
          if (mul_done) begin
            state <= FREQ;
          end
        end
        FREQ: state <= FREQ_WAIT;
        FREQ_WAIT: begin
          if (div_done) begin
            state <= FINISH;
          end
        end
        BEST: state <= FINISH;
        default: begin
          state      <= IDLE;
          disc_valid <= 1'b1;
        end
      endcase
    end
  end

  // Multiplier and divider requests
  always_comb begin
    mul_start           = 1'b0;
    mul_a               = 32'(magnitude_i);
    mul_b               = 32'(magnitude_i);
    div_start           = 1'b0;
    div_remainder_start = 68'(weighted >> 8);
    div_low_start       = {weighted[7:0], 16'd0};
    div_divisor_start   = 67'({early_late_sum, 1'b0});
    div_bits            = 5'd8;
    case (state)
      POWER_I: begin
        mul_start = 1'b1;
      end
      POWER_Q: begin
        mul_start = 1'b1;
        mul_a     = 32'(magnitude_q);
        mul_b     = 32'(magnitude_q);
      end
      PRODUCT: begin
        mul_start = 1'b1;
        mul_a     = 32'(factor_x_magnitude);
        mul_b     = 32'(factor_y_magnitude);
      end
      SCALE: begin
        mul_start = 1'b1;
        mul_a     = 32'(angle_magnitude);
        mul_b     = 32'd3750;
      end
      DELTA: begin
        // Both powers are unsigned, so their sum is zero only when both are. Testing them apart
        // keeps the 61-bit add off the divider's gate enables.
        div_start = (early != '0) | (late != '0);
      end
      FREQ: begin
        div_start           = 1'b1;
        div_remainder_start = 68'(freq_magnitude >> 24);
        div_low_start       = freq_magnitude[23:0];
        div_divisor_start   = 67'(freq_divisor);
        div_bits            = 5'd24;
      end
      default: begin
      end
    endcase
  end

  // Datapath of the sequencer
  logic best_taken;

  assign best_taken = ctx_pass_first || (peak_power > best_power);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        index      <= '0;
        power_step <= SCAN;
      end
      POWER_USE: begin
        case (power_step)
          SCAN: begin
            index <= index + 4'd1;
          end
          EARLY: begin
            index      <= centre_lane + 4'd2;
            power_step <= LATE;
          end
          default: begin
          end
        endcase
      end
      CLAMP: begin
        if (peak_lane < 4'd2) begin
          centre_lane <= 4'd2;
          index       <= 4'd0;
        end else if (peak_lane > 4'(LANES - 3)) begin
          centre_lane <= 4'(LANES - 3);
          index       <= 4'(LANES - 5);
        end else begin
          centre_lane <= peak_lane;
          index       <= peak_lane - 4'd2;
        end
        power_step <= EARLY;
      end
      DELTA: begin
        delta <= -9'sd64;
        if (early_late_sum == '0) begin
          delta <= 9'sd0;
        end
      end
      DELTA_WAIT: begin
        if (div_done) begin
          delta <= 9'(div_quotient[7:0]) - 9'sd64;
        end
      end
      TIMING: begin
        disc_quality    <= bit_length(peak_power);
        disc_peak_lane  <= peak_lane;
        disc_freq_error <= '0;
        disc_freq_valid <= 1'b0;
      end
      SHIFT: begin
        reduce_shift <= (prompt_length > 5'd15) ? 4'(prompt_length - 5'd15) : 4'd0;
      end
      REDUCE: begin
        product_step <= 2'd0;
      end
      PRODUCT: begin
        product_negative <= factor_x[16] ^ factor_y[16] ^ (product_step == 2'd3);
      end
      PRODUCT_WAIT: begin
        if (mul_done) begin
          product_step <= product_step + 2'd1;
        end
      end
      FREQ_WAIT: begin
        if (div_done) begin
          disc_freq_error <= (freq_quotient > 25'sd32767) ? 16'h7fff
                           : (freq_quotient < -25'sd32768) ? 16'h8000 : freq_quotient[15:0];
          disc_freq_valid <= 1'b1;
        end
      end
      BEST: begin
        if (best_taken) begin
          disc_quality   <= bit_length(peak_power);
          disc_peak_lane <= peak_lane;
        end else begin
          disc_quality   <= bit_length(best_power);
          disc_peak_lane <= best_lane;
        end
      end
      default: begin
      end
    endcase
  end

  // Gated banks of the sequencer
  // Reset opens every gate, so the gated banks of this unit load whatever their inputs hold in
  // reset. Nothing reads one of them after reset before a job has loaded it.
  logic power_enable;
  logic peak_enable;
  logic early_enable;
  logic late_enable;
  logic timing_enable;
  logic reduced_enable;
  logic z_i_enable;
  logic z_q_enable;
  logic cordic_enable;
  logic numerator_enable;
  logic best_enable;
  logic prompt_enable;

  assign power_enable     = mul_done & ((state == POWER_I_WAIT) | (state == POWER_Q_WAIT));
  assign peak_enable      = (state == POWER_USE) & (power_step == SCAN);
  assign early_enable     = (state == POWER_USE) & (power_step == EARLY);
  assign late_enable      = (state == POWER_USE) & (power_step != SCAN) & (power_step != EARLY);
  assign timing_enable    = (state == TIMING);
  assign reduced_enable   = (state == REDUCE);
  assign z_i_enable       = (state == REDUCE) | ((state == PRODUCT_WAIT) & mul_done & ~product_step[1]);
  assign z_q_enable       = (state == REDUCE) | ((state == PRODUCT_WAIT) & mul_done & product_step[1]);
  assign cordic_enable    = (state == CORDIC_START) | (state == CORDIC);
  assign numerator_enable = (state == SCALE_WAIT) & mul_done;
  assign best_enable      = (state == BEST);
  assign prompt_enable    = (state == FINISH);

  logic power_clk;
  logic peak_clk;
  logic early_clk;
  logic late_clk;
  logic timing_clk;
  logic reduced_clk;
  logic z_i_clk;
  logic z_q_clk;
  logic cordic_clk;
  logic numerator_clk;
  logic best_clk;
  logic prompt_clk;

  tfe_clock_gate u_power_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (power_enable),
    .test_enable (test_enable),
    .gated_clk   (power_clk)
  );

  tfe_clock_gate u_peak_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (peak_enable),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  tfe_clock_gate u_early_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (early_enable),
    .test_enable (test_enable),
    .gated_clk   (early_clk)
  );

  tfe_clock_gate u_late_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (late_enable),
    .test_enable (test_enable),
    .gated_clk   (late_clk)
  );

  tfe_clock_gate u_timing_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (timing_enable),
    .test_enable (test_enable),
    .gated_clk   (timing_clk)
  );

  tfe_clock_gate u_reduced_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (reduced_enable),
    .test_enable (test_enable),
    .gated_clk   (reduced_clk)
  );

  tfe_clock_gate u_z_i_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (z_i_enable),
    .test_enable (test_enable),
    .gated_clk   (z_i_clk)
  );

  tfe_clock_gate u_z_q_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (z_q_enable),
    .test_enable (test_enable),
    .gated_clk   (z_q_clk)
  );

  tfe_clock_gate u_cordic_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (cordic_enable),
    .test_enable (test_enable),
    .gated_clk   (cordic_clk)
  );

  tfe_clock_gate u_numerator_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (numerator_enable),
    .test_enable (test_enable),
    .gated_clk   (numerator_clk)
  );

  tfe_clock_gate u_best_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (best_enable),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  tfe_clock_gate u_prompt_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (prompt_enable),
    .test_enable (test_enable),
    .gated_clk   (prompt_clk)
  );

  // Lane powers
  always_ff @(posedge power_clk) begin
    if (state == POWER_Q_WAIT) begin
      power <= power + mul_product[59:0];
    end else begin
      power <= mul_product[59:0];
    end
  end

  // A 60-bit compare would make too deep an enable, so the peak and the best keep their compares
  // on the data and their gates open for the whole state.
  always_ff @(posedge peak_clk) begin
    if (index == 4'd0 || power > peak_power) begin
      peak_power <= power;
      peak_lane  <= index;
    end
  end

  always_ff @(posedge early_clk) begin
    early <= power;
  end

  always_ff @(posedge late_clk) begin
    late <= power;
  end

  // Timing error and the prompt's bits
  always_ff @(posedge timing_clk) begin
    disc_timing_error <= (timing_sum > 22'sd32767) ? 16'h7fff
                       : (timing_sum < -22'sd32768) ? 16'h8000 : timing_sum[15:0];
    prompt_bits       <= prompt_or;
  end

  // Reduced prompts and their products
  always_ff @(posedge reduced_clk) begin
    for (int k = 0; k < 2; k++) begin
      reduced_a[k] <= round_shift(prompt_a[k], reduce_shift);
      reduced_b[k] <= round_shift(prompt_b[k], reduce_shift);
    end
  end

  always_ff @(posedge z_i_clk) begin
    if (state == REDUCE) begin
      z_i <= '0;
    end else begin
      z_i <= product_negative ? z_i - 36'(mul_product[33:0]) : z_i + 36'(mul_product[33:0]);
    end
  end

  always_ff @(posedge z_q_clk) begin
    if (state == REDUCE) begin
      z_q <= '0;
    end else begin
      z_q <= product_negative ? z_q - 36'(mul_product[33:0]) : z_q + 36'(mul_product[33:0]);
    end
  end

  // CORDIC steps
  always_ff @(posedge cordic_clk) begin
    if (state == CORDIC_START) begin
      cordic_step <= '0;
      if (!z_i[35]) begin
        cordic_x <= z_i;
        cordic_y <= z_q;
        cordic_t <= 18'sd0;
      end else if (!z_q[35]) begin
        cordic_x <= z_q;
        cordic_y <= -z_i;
        cordic_t <= 18'sd16384;
      end else begin
        cordic_x <= -z_q;
        cordic_y <= z_i;
        cordic_t <= -18'sd16384;
      end
      if (z_i == '0 && z_q == '0) begin
        cordic_t <= 18'sd0;
      end
    end else begin
      cordic_step <= cordic_step + 4'd1;
      if (!cordic_y[35]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_t <= cordic_t + 18'(ATAN[cordic_step]);
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_t <= cordic_t - 18'(ATAN[cordic_step]);
      end
    end
  end

  always_ff @(posedge numerator_clk) begin
    freq_numerator <= scaled_angle;
  end

  // PRACH best over the passes
  always_ff @(posedge best_clk) begin
    if (best_taken) begin
      best_power  <= peak_power;
      best_h      <= ctx_h0 + 16'(peak_lane);
      best_lane   <= peak_lane;
      disc_best_h <= ctx_h0 + 16'(peak_lane);
    end else begin
      disc_best_h <= best_h;
    end
  end

  always_ff @(posedge prompt_clk) begin
    disc_prompt <= {lane_q[CENTRE], lane_i[CENTRE]};
  end

  // Parameter range and hand-off
  initial begin
    assert (LANES >= 6 && LANES <= 12);
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sum_done && state != IDLE));
    end
  end

endmodule
