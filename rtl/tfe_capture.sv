// Symbol capture into the two capture SRAMs.
// A marker of kind 2 to 6 starts a capture in a free buffer, the one not used last first, and the
// buffer then takes every sample until it holds the capture's length. Both buffers can fill at once,
// so the guard samples of one DMRS capture are also the first samples of the next. A full buffer is
// reported to the scheduler and stays busy until the scheduler releases it.
module tfe_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [2:0]   sample_marker,
  output logic [31:0]  sample_count,

  output logic [1:0]   full,
  output logic [1:0]   full_next,
  output logic [1:0]   kind [2],
  output logic [1:0]   cp_long,
  output logic [31:0]  stamp [2],
  input  logic         release_valid,
  input  logic         release_buf,
  output logic         drop_first,
  output logic [15:0]  drop_count,

  input  logic         rd_en,
  input  logic         rd_buf,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_PRACH  = 2'd3;

  // Input register
  // The sample counter runs at the ingress beat so that a user write takes the count of the samples
  // before it. Each sample then waits one cycle here with its own index before it is stored.
  logic        in_valid;
  logic [31:0] in_data;
  logic [2:0]  in_marker;
  logic [31:0] in_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sample_valid;
    end
  end

  // The input register loads only with a sample, as nothing reads it without in_valid.
  logic in_enable;
  logic in_clk;

  assign in_enable = sample_valid;

  tfe_clock_gate u_in_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (in_enable),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  // Sample counter
  // It shares the input register's gate, which has exactly its load condition (release 2.1's bank
  // table, 0.045 mW at LANES 6).
  always_ff @(posedge in_clk) begin
    if (rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data   <= sample_data;
    in_marker <= sample_marker;
    in_index  <= sample_count;
  end

  // Marker decode
  logic       start;
  logic [1:0] start_kind;
  logic       start_cp_long;

  always_comb begin
    start         = in_valid;
    start_kind    = KIND_PRACH;
    start_cp_long = 1'b0;
    case (in_marker)
      3'd2: begin
        start_kind    = KIND_FIRST;
      end
      3'd3: begin
        start_kind    = KIND_FIRST;
        start_cp_long = 1'b1;
      end
      3'd4: begin
        start_kind    = KIND_SECOND;
      end
      3'd5: begin
        start_kind    = KIND_SECOND;
        start_cp_long = 1'b1;
      end
      3'd6: begin
        start_kind    = KIND_PRACH;
      end
      default: begin
        start         = 1'b0;
      end
    endcase
  end

  // Buffer choice
  logic [1:0] busy;
  logic       last_used;
  logic       pick_other;
  logic       pick_last;
  logic       take;
  logic       take_buf;

  assign pick_other = ~busy[~last_used];
  assign pick_last  = ~busy[last_used];
  assign take       = start & (pick_other | pick_last);
  assign take_buf   = pick_other ? ~last_used : last_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_used  <= 1'b1;
      drop_first <= 1'b0;
    end else begin
      drop_first <= start & ~take & (start_kind == KIND_FIRST);
      if (take) begin
        last_used <= take_buf;
      end
    end
  end

  // Drop counter, saturating
  // The saturation test stays on the data to keep the 16-bit compare off the gate's enable, so a
  // full count reloads its own value.
  logic drop_enable;
  logic drop_clk;

  assign drop_enable = start & ~take;

  tfe_clock_gate u_drop_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (drop_enable),
    .test_enable (test_enable),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (rst) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'(drop_count != 16'hffff);
    end
  end

  // Per-buffer filling
  logic [1:0]   filling;
  logic [8:0]   words [2];
  logic [1:0]   position [2];
  logic [95:0]  packed_samples [2];
  logic [1:0]   write_en;
  logic [7:0]   write_addr [2];
  logic [127:0] write_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         first;
    logic         store;
    logic [1:0]   slot;
    logic [8:0]   length_words;
    logic         header_enable;
    logic         header_clk;
    logic [2:0]   packed_enable;
    logic [2:0]   packed_clk;
    logic         write_enable;
    logic         write_clk;
    logic [1:0]   header_kind;
    logic         header_cp_long;
    logic [31:0]  header_stamp;
    logic [7:0]   word_addr;
    logic [127:0] word_data;

    assign first        = take & (take_buf == 1'(b));
    assign store        = in_valid & (filling[b] | first);
    assign slot         = first ? 2'd0 : position[b];
    assign full_next[b] = ~first & store & (slot == 2'd3) & (words[b] == length_words - 9'd1);

    always_comb begin
      if (kind[b] == KIND_PRACH) begin
        length_words = 9'd256;
      end else if (cp_long[b]) begin
        length_words = 9'd143;
      end else begin
        length_words = 9'd141;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[b]     <= 1'b0;
        filling[b]  <= 1'b0;
        full[b]     <= 1'b0;
        write_en[b] <= 1'b0;
      end else begin
        full[b]     <= 1'b0;
        write_en[b] <= store & (slot == 2'd3);
        if (first) begin
          busy[b]    <= 1'b1;
          filling[b] <= 1'b1;
        end else if (full_next[b]) begin
          filling[b] <= 1'b0;
          full[b]    <= 1'b1;
        end
        if (release_valid & (release_buf == 1'(b))) begin
          busy[b] <= 1'b0;
        end
      end
    end

    // Capture header, packed samples and SRAM word, each behind its own gate
    assign header_enable = first;
    assign write_enable  = store & (slot == 2'd3);

    tfe_clock_gate u_header_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (header_enable),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    tfe_clock_gate u_write_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge header_clk) begin
      header_kind    <= start_kind;
      header_cp_long <= start_cp_long;
      header_stamp   <= in_index;
    end

    assign kind[b]    = header_kind;
    assign cp_long[b] = header_cp_long;
    assign stamp[b]   = header_stamp;

    always_ff @(posedge clk) begin
      if (first) begin
        words[b] <= '0;
      end else if (store & (slot == 2'd3)) begin
        words[b] <= words[b] + 9'd1;
      end
      if (store) begin
        position[b] <= slot + 2'd1;
      end
    end

    for (genvar part = 0; part < 3; part++) begin : g_packed
      logic [31:0] sample;

      assign packed_enable[part] = store & (slot == 2'(part));

      tfe_clock_gate u_clock_gate (
        .clk         (clk),
        .reset       (rst),
        .enable      (packed_enable[part]),
        .test_enable (test_enable),
        .gated_clk   (packed_clk[part])
      );

      always_ff @(posedge packed_clk[part]) begin
        sample <= in_data;
      end

      assign packed_samples[b][32*part +: 32] = sample;
    end

    always_ff @(posedge write_clk) begin
      word_addr <= words[b][7:0];
      word_data <= {in_data, packed_samples[b]};
    end

    assign write_addr[b] = word_addr;
    assign write_data[b] = word_data;
  end

  // Capture SRAMs
  // Writes come from registers. The sample reader drives the read enable and address from its own
  // registers, and reads target only full buffers, so the two never meet on one macro.
  logic [1:0]   sram_ce;
  logic [7:0]   sram_addr [2];
  logic [127:0] sram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_sram_port
    assign sram_ce[b]   = write_en[b] | (rd_en & (rd_buf == 1'(b)));
    assign sram_addr[b] = write_en[b] ? write_addr[b] : rd_addr;
  end

  tfe_sram_256x128 u_cap0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (write_en[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data[0]),
    .rdata (sram_rdata[0])
  );

  tfe_sram_256x128 u_cap1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (write_en[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data[1]),
    .rdata (sram_rdata[1])
  );

  // Read data register
  // It loads only after a read, and holds the word while the reader takes its four samples.
  logic read_buf;
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_buf  <= rd_buf;
    read_done <= rd_en;
  end

  tfe_clock_gate u_read_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_buf ? sram_rdata[1] : sram_rdata[0];
  end

  // Read bound
  // A read of a buffer must stay below the words written into it (a window never leaves the capture).
  read_inside_capture : assert property (
    @(posedge clk) disable iff (rst)
    rd_en |-> (busy[rd_buf] & ~filling[rd_buf] & ({1'b0, rd_addr} < words[rd_buf]))
  );

  read_write_apart : assert property (
    @(posedge clk) disable iff (rst)
    rd_en |-> ~write_en[rd_buf]
  );

endmodule
