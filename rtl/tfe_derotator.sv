// NCO and derotator.
// While the previous job streams, the setup multiplies the NCO frequency by the samples elapsed since
// the stored stamp and by the window start, giving the write-back phase and the start phase. During
// the stream the phase advances by the frequency every sample and a quarter-wave table gives the
// sine and cosine that rotate each sample back by the tracked Doppler.
module tfe_derotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        job_accept,
  input  logic [31:0] job_stamp,
  input  logic [31:0] job_phase,
  input  logic [31:0] job_phase_stamp,
  input  logic [31:0] job_freq,
  input  logic        grid_valid,
  input  logic [9:0]  grid_a0,
  output logic        setup_done,
  input  logic        stream_start,
  output logic [31:0] stream_phase,

  input  logic        x_valid,
  input  logic        x_first,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,

  output logic        y_first,
  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  // Setup multiply
  // A shift-and-add over the multiplier bits, first the elapsed samples (32 steps), then the
  // window start (10 steps). Only the low 32 bits are kept, as the phase wraps.
  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_ELAPSED,
    SETUP_WAIT_GRID,
    SETUP_OFFSET
  } setup_state_t;

  setup_state_t setup_state;
  logic [5:0]   setup_count;
  logic [31:0]  multiplicand;
  logic [31:0]  multiplier;
  logic [31:0]  product;
  logic [31:0]  setup_freq;
  logic [31:0]  setup_wb_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_state <= SETUP_IDLE;
      setup_done  <= 1'b0;
      setup_count <= '0;
    end else if (job_accept) begin
      setup_state <= SETUP_ELAPSED;
      setup_done  <= 1'b0;
      setup_count <= 6'd31;
    end else begin
      case (setup_state)
        SETUP_ELAPSED: begin
          setup_count <= setup_count - 6'd1;
          if (setup_count == 6'd0) begin
            setup_state <= SETUP_WAIT_GRID;
          end
        end
        SETUP_WAIT_GRID: begin
          if (grid_valid) begin
            setup_state <= SETUP_OFFSET;
            setup_count <= 6'd9;
          end
        end
        SETUP_OFFSET: begin
          setup_count <= setup_count - 6'd1;
          if (setup_count == 6'd0) begin
            setup_state <= SETUP_IDLE;
            setup_done  <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Multiplier and setup registers, gated off between setups
  logic multiply_enable;
  logic multiply_clk;
  logic setup_freq_enable;
  logic setup_freq_clk;
  logic wb_phase_enable;
  logic wb_phase_clk;

  assign multiply_enable   = job_accept | (setup_state != SETUP_IDLE);
  assign setup_freq_enable = job_accept;
  assign wb_phase_enable   = ~job_accept & (setup_state == SETUP_WAIT_GRID);

  tfe_clock_gate u_multiply_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  tfe_clock_gate u_setup_freq_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (setup_freq_enable),
    .test_enable (test_enable),
    .gated_clk   (setup_freq_clk)
  );

  tfe_clock_gate u_wb_phase_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (wb_phase_enable),
    .test_enable (test_enable),
    .gated_clk   (wb_phase_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (job_accept) begin
      multiplicand <= job_freq;
      multiplier   <= job_stamp - job_phase_stamp;
      product      <= job_phase;
    end else if (setup_state == SETUP_WAIT_GRID) begin
      multiplicand <= setup_freq;
      multiplier   <= {22'd0, grid_a0};
    end else begin
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end
  end

  always_ff @(posedge setup_freq_clk) begin
    setup_freq <= job_freq;
  end

  always_ff @(posedge wb_phase_clk) begin
    setup_wb_phase <= product;
  end

  // Start values for the job that streams next
  logic [31:0] start_phase;
  logic [31:0] start_freq;

  logic start_enable;
  logic start_clk;

  assign start_enable = stream_start;

  tfe_clock_gate u_start_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (start_enable),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_phase  <= product;
    start_freq   <= setup_freq;
    stream_phase <= setup_wb_phase;
  end

  // Phase accumulator
  logic [31:0] phase;
  logic [31:0] freq;
  logic [31:0] phase_next;
  logic [31:0] x0;

  tfe_adder #(
    .WIDTH (32)
  ) u_phase_adder (
    .a         (phase),
    .b         (freq),
    .carry_in  (1'b0),
    .sum       (phase_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (x_valid) begin
      if (x_first) begin
        phase <= start_phase;
        freq  <= start_freq;
      end else begin
        phase <= phase_next;
      end
    end
    x0 <= {x_q, x_i};
  end

  // Table addresses
  logic [1:0]  quadrant;
  logic [7:0]  step;
  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic        sin_negative;
  logic        cos_negative;
  logic [31:0] x1;

  assign quadrant = phase[31:30];
  assign step     = phase[29:22];

  always_ff @(posedge clk) begin
    sin_index    <= quadrant[0] ? ~step : step;
    cos_index    <= quadrant[0] ? step : ~step;
    sin_negative <= quadrant[1];
    cos_negative <= quadrant[1] ^ quadrant[0];
    x1           <= x0;
  end

  // Quarter-wave table, T[i] = round(2047 sin(2 pi (i + 0.5) / 1024))
  // The rows are printed by sine_table.py in this folder.
  localparam logic [10:0] QUARTER_SINE [256] = '{
    11'd6, 11'd19, 11'd31, 11'd44, 11'd57, 11'd69, 11'd82, 11'd94,
    11'd107, 11'd119, 11'd132, 11'd144, 11'd157, 11'd169, 11'd182, 11'd194,
    11'd207, 11'd219, 11'd232, 11'd244, 11'd257, 11'd269, 11'd282, 11'd294,
    11'd307, 11'd319, 11'd331, 11'd344, 11'd356, 11'd369, 11'd381, 11'd393,
    11'd406, 11'd418, 11'd430, 11'd442, 11'd455, 11'd467, 11'd479, 11'd491,
    11'd503, 11'd516, 11'd528, 11'd540, 11'd552, 11'd564, 11'd576, 11'd588,
    11'd600, 11'd612, 11'd624, 11'd636, 11'd648, 11'd660, 11'd672, 11'd684,
    11'd696, 11'd707, 11'd719, 11'd731, 11'd743, 11'd754, 11'd766, 11'd778,
    11'd789, 11'd801, 11'd812, 11'd824, 11'd835, 11'd847, 11'd858, 11'd870,
    11'd881, 11'd892, 11'd903, 11'd915, 11'd926, 11'd937, 11'd948, 11'd959,
    11'd970, 11'd982, 11'd993, 11'd1003, 11'd1014, 11'd1025, 11'd1036, 11'd1047,
    11'd1058, 11'd1068, 11'd1079, 11'd1090, 11'd1100, 11'd1111, 11'd1122, 11'd1132,
    11'd1142, 11'd1153, 11'd1163, 11'd1174, 11'd1184, 11'd1194, 11'd1204, 11'd1214,
    11'd1224, 11'd1234, 11'd1244, 11'd1254, 11'd1264, 11'd1274, 11'd1284, 11'd1294,
    11'd1303, 11'd1313, 11'd1323, 11'd1332, 11'd1342, 11'd1351, 11'd1361, 11'd1370,
    11'd1379, 11'd1389, 11'd1398, 11'd1407, 11'd1416, 11'd1425, 11'd1434, 11'd1443,
    11'd1452, 11'd1461, 11'd1469, 11'd1478, 11'd1487, 11'd1495, 11'd1504, 11'd1513,
    11'd1521, 11'd1529, 11'd1538, 11'd1546, 11'd1554, 11'd1562, 11'd1570, 11'd1578,
    11'd1586, 11'd1594, 11'd1602, 11'd1610, 11'd1618, 11'd1625, 11'd1633, 11'd1640,
    11'd1648, 11'd1655, 11'd1663, 11'd1670, 11'd1677, 11'd1684, 11'd1691, 11'd1699,
    11'd1705, 11'd1712, 11'd1719, 11'd1726, 11'd1733, 11'd1739, 11'd1746, 11'd1753,
    11'd1759, 11'd1765, 11'd1772, 11'd1778, 11'd1784, 11'd1790, 11'd1796, 11'd1802,
    11'd1808, 11'd1814, 11'd1820, 11'd1826, 11'd1831, 11'd1837, 11'd1842, 11'd1848,
    11'd1853, 11'd1858, 11'd1864, 11'd1869, 11'd1874, 11'd1879, 11'd1884, 11'd1889,
    11'd1894, 11'd1898, 11'd1903, 11'd1908, 11'd1912, 11'd1917, 11'd1921, 11'd1925,
    11'd1929, 11'd1934, 11'd1938, 11'd1942, 11'd1946, 11'd1950, 11'd1953, 11'd1957,
    11'd1961, 11'd1964, 11'd1968, 11'd1971, 11'd1975, 11'd1978, 11'd1981, 11'd1984,
    11'd1987, 11'd1990, 11'd1993, 11'd1996, 11'd1999, 11'd2001, 11'd2004, 11'd2006,
    11'd2009, 11'd2011, 11'd2014, 11'd2016, 11'd2018, 11'd2020, 11'd2022, 11'd2024,
    11'd2026, 11'd2028, 11'd2029, 11'd2031, 11'd2032, 11'd2034, 11'd2035, 11'd2037,
    11'd2038, 11'd2039, 11'd2040, 11'd2041, 11'd2042, 11'd2043, 11'd2044, 11'd2044,
    11'd2045, 11'd2045, 11'd2046, 11'd2046, 11'd2047, 11'd2047, 11'd2047, 11'd2047
  };

  logic [10:0] sin_magnitude;
  logic [10:0] cos_magnitude;
  logic        sin_negative2;
  logic        cos_negative2;
  logic [31:0] x2;

  always_ff @(posedge clk) begin
    sin_magnitude <= QUARTER_SINE[sin_index];
    cos_magnitude <= QUARTER_SINE[cos_index];
    sin_negative2 <= sin_negative;
    cos_negative2 <= cos_negative;
    x2            <= x1;
  end

  // Signed sine and cosine
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic [31:0]        x3;

  always_ff @(posedge clk) begin
    sine   <= sin_negative2 ? -12'(sin_magnitude) : 12'(sin_magnitude);
    cosine <= cos_negative2 ? -12'(cos_magnitude) : 12'(cos_magnitude);
    x3     <= x2;
  end

  // Complex multiply
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [27:0] product_ic;
  logic signed [27:0] product_qs;
  logic signed [27:0] product_qc;
  logic signed [27:0] product_is;

  assign sample_i = x3[15:0];
  assign sample_q = x3[31:16];

  always_ff @(posedge clk) begin
    product_ic <= 28'(sample_i) * 28'(cosine);
    product_qs <= 28'(sample_q) * 28'(sine);
    product_qc <= 28'(sample_q) * 28'(cosine);
    product_is <= 28'(sample_i) * 28'(sine);
  end

  // Round half up at 11 bits and saturate to 16
  logic signed [28:0] rounded_i;
  logic signed [28:0] rounded_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign rounded_i = 29'(product_ic) + 29'(product_qs) + 29'sd1024;
  assign rounded_q = 29'(product_qc) - 29'(product_is) + 29'sd1024;
  assign scaled_i  = 18'(rounded_i >>> 11);
  assign scaled_q  = 18'(rounded_q >>> 11);

  always_ff @(posedge clk) begin
    y_i <= (scaled_i > 18'sd32767) ? 16'h7fff : (scaled_i < -18'sd32768) ? 16'h8000 : scaled_i[15:0];
    y_q <= (scaled_q > 18'sd32767) ? 16'h7fff : (scaled_q < -18'sd32768) ? 16'h8000 : scaled_q[15:0];
  end

  // Marker pipeline
  logic [4:0] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      y_first     <= 1'b0;
    end else begin
      first_delay <= {first_delay[3:0], x_valid & x_first};
      y_first     <= first_delay[4];
    end
  end

endmodule
