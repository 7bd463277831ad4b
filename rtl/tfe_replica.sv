// Replica store and replica stream.
// Four SRAM banks hold 512 two-bit complex replica samples for each of 16 users. During a job the
// user's bank is read once every 32 cycles into that bank's output register, which then shifts one
// sample a cycle into the bank mux. A four-tap delay line after the mux gives the replica delayed by
// 0 to 3 samples to every lane. Replica writes from the ingress wait in a one-word buffer for a cycle
// in which their bank is not read.
module tfe_replica (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         rep_wr_valid,
  input  logic [5:0]   rep_wr_user,
  input  logic [3:0]   rep_wr_word,
  input  logic [127:0] rep_wr_data,

  input  logic         stream_start,
  input  logic [5:0]   stream_user,

  output logic         rep_load,
  output logic [15:0]  rep_data,
  output logic [3:0]   rep_valid,
  output logic [3:0]   rep_first,
  output logic [3:0]   rep_last
);

  localparam int SAMPLES = 512;

  // Replica timing
  // Sample m must reach tap 0 sixteen cycles after the job's stream_start plus m, where the
  // interpolators deliver output m: 4 cycles in the sample reader, 6 in the derotator, 1 on the
  // broadcast and 5 in the interpolator. The replica schedule starts 12 cycles after stream_start,
  // so that it ends before the next job's schedule begins.
  localparam int START_DELAY = 12;
  localparam int HEAD_FIRST  = 3;
  localparam int HEAD_LAST   = HEAD_FIRST + SAMPLES - 1;

  logic [START_DELAY-1:0] start_delay;
  logic                   schedule_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], stream_start};
    end
  end

  assign schedule_start = start_delay[START_DELAY-1];

  // Schedule counter
  logic       running;
  logic [9:0] count;
  logic [1:0] bank;
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count   <= '0;
    end else if (schedule_start) begin
      running <= 1'b1;
      count   <= 10'd1;
    end else if (running) begin
      count <= count + 10'd1;
      if (count == 10'(HEAD_LAST)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_start) begin
      bank <= stream_user[5:4];
      slot <= stream_user[3:0];
    end
  end

  // Bank read requests, one word of 32 samples every 32 cycles
  logic       read_request;
  logic [1:0] read_bank;
  logic [7:0] read_addr;

  always_comb begin
    read_request = 1'b0;
    read_bank    = bank;
    read_addr    = {slot, count[8:5]};
    if (schedule_start) begin
      read_request = 1'b1;
      read_bank    = stream_user[5:4];
      read_addr    = {stream_user[3:0], 4'd0};
    end else if (running && count[4:0] == 5'd0 && count < 10'(SAMPLES)) begin
      read_request = 1'b1;
    end
  end

  // Write buffer
  logic         write_pending;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_go;

  assign write_go = write_pending && !(read_request && read_bank == write_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (rep_wr_valid) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  logic write_enable;
  logic write_clk;

  assign write_enable = rep_wr_valid;

  tfe_clock_gate u_write_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= rep_wr_user[5:4];
    write_addr <= {rep_wr_user[3:0], rep_wr_word};
    write_data <= rep_wr_data;
  end

  // SRAM port registers
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_addr [4];
  logic [127:0] sram_rdata [4];
  logic [3:0]   read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce   <= '0;
      sram_we   <= '0;
      read_done <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sram_ce[b] <= (read_request && read_bank == 2'(b)) || (write_go && write_bank == 2'(b));
        sram_we[b] <= !(read_request && read_bank == 2'(b)) && write_go && write_bank == 2'(b);
      end
      read_done <= sram_ce & ~sram_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_request && read_bank == 2'(b)) begin
        sram_addr[b] <= read_addr;
      end else if (write_go && write_bank == 2'(b)) begin
        sram_addr[b] <= write_addr;
      end
    end
  end

  tfe_sram_256x128 u_rep0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data),
    .rdata (sram_rdata[0])
  );

  tfe_sram_256x128 u_rep1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data),
    .rdata (sram_rdata[1])
  );

  tfe_sram_256x128 u_rep2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (write_data),
    .rdata (sram_rdata[2])
  );

  tfe_sram_256x128 u_rep3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (write_data),
    .rdata (sram_rdata[3])
  );

  // Bank output registers, shifting out one sample a cycle
  logic [127:0] bank_word [4];
  logic         head_valid;
  logic         head_first;
  logic         head_last;

  assign head_valid = running && count >= 10'(HEAD_FIRST);
  assign head_first = running && count == 10'(HEAD_FIRST);
  assign head_last  = running && count == 10'(HEAD_LAST);

  // Only the bank of the streaming job shifts, so each bank has its own gate.
  logic [3:0] bank_word_enable;
  logic [3:0] bank_word_clk;

  for (genvar b = 0; b < 4; b++) begin : g_bank_word
    logic [127:0] word;

    assign bank_word_enable[b] = read_done[b] | (head_valid && bank == 2'(b));

    tfe_clock_gate u_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (bank_word_enable[b]),
      .test_enable (test_enable),
      .gated_clk   (bank_word_clk[b])
    );

    always_ff @(posedge bank_word_clk[b]) begin
      if (read_done[b]) begin
        word <= sram_rdata[b];
      end else begin
        word <= {4'd0, word[127:4]};
      end
    end

    assign bank_word[b] = word;
  end

  // Bank mux and delay line, the near end of the hop to the lanes
  always_ff @(posedge clk) begin
    rep_data <= {rep_data[11:0], bank_word[bank][3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_valid <= '0;
      rep_first <= '0;
      rep_last  <= '0;
      rep_load  <= 1'b0;
    end else begin
      rep_valid <= {rep_valid[2:0], head_valid};
      rep_first <= {rep_first[2:0], head_first};
      rep_last  <= {rep_last[2:0], head_last};
      rep_load  <= running && count == 10'(HEAD_FIRST - 1);
    end
  end

  // At most one replica word every four cycles, so the buffer is always empty when one arrives
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rep_wr_valid && write_pending));
    end
  end

endmodule
