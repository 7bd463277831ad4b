// Update and result FIFOs with their port registers.
// Every word that enters a FIFO was reserved before, by the scheduler for a job's update and record
// and by the ingress for a reply, so a push never finds the FIFO full and the free counts already
// subtract what is promised. Each port register loads straight from its ready, which keeps
// valid/ready intact with one transfer per cycle.
module tfe_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        upd_push,
  input  logic [63:0] upd_word,
  input  logic        rec_push,
  input  logic [63:0] rec_word,
  input  logic [1:0]  reply_count,
  input  logic [63:0] reply_header,
  input  logic [63:0] reply_data,

  input  logic        upd_reserve,
  input  logic        rec_reserve,
  input  logic [1:0]  reply_reserve,
  output logic [3:0]  upd_free,
  output logic [4:0]  res_free,

  output logic [63:0] upd_data,
  output logic        upd_valid,
  input  logic        upd_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Update FIFO
  // Pointers carry a wrap bit, so emptiness is exact in every cycle. The count behind the free
  // space takes each pop one cycle late, which keeps the ready input out of the adders and only
  // understates the space for that cycle.
  logic [55:0] upd_fifo [8];
  logic [3:0]  upd_write_ptr;
  logic [3:0]  upd_read_ptr;
  logic [3:0]  upd_count;
  logic [3:0]  upd_reserved;
  logic [3:0]  upd_reserved_next;
  logic [3:0]  upd_count_next;
  logic        upd_popped;
  logic        upd_nonempty;
  logic        upd_several;
  logic        upd_load;
  logic        upd_pop;

  assign upd_load          = upd_ready | ~upd_valid;
  assign upd_pop           = upd_load & upd_nonempty;
  assign upd_count_next    = upd_count + {3'd0, upd_push} - {3'd0, upd_popped};
  assign upd_reserved_next = upd_reserved + {3'd0, upd_reserve} - {3'd0, upd_push};

  // Emptiness is kept in a register, so that upd_ready meets only that flag on its way to the
  // pointer and the port register, and the pointer compare runs a cycle ahead.
  assign upd_several = (upd_write_ptr - upd_read_ptr) > 4'd1;

  // One clock gate per entry, open only for the push that writes it
  logic [7:0] upd_entry_enable;
  logic [7:0] upd_entry_clk;

  // The update word's top byte is zero, so the FIFO and the port register hold the rest
  for (genvar entry = 0; entry < 8; entry++) begin : g_upd_entry
    logic [55:0] word;

    assign upd_entry_enable[entry] = upd_push & (upd_write_ptr[2:0] == 3'(entry));

    tfe_clock_gate u_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (upd_entry_enable[entry]),
      .test_enable (test_enable),
      .gated_clk   (upd_entry_clk[entry])
    );

    always_ff @(posedge upd_entry_clk[entry]) begin
      word <= upd_word[55:0];
    end

    assign upd_fifo[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_write_ptr <= '0;
      upd_read_ptr  <= '0;
      upd_count     <= '0;
      upd_reserved  <= '0;
      upd_popped    <= 1'b0;
      upd_nonempty  <= 1'b0;
      upd_free      <= 4'd8;
      upd_valid     <= 1'b0;
    end else begin
      if (upd_push) begin
        upd_write_ptr <= upd_write_ptr + 4'd1;
      end
      if (upd_pop) begin
        upd_read_ptr <= upd_read_ptr + 4'd1;
      end
      upd_popped   <= upd_pop;
      upd_nonempty <= upd_push | upd_several | (upd_nonempty & ~upd_pop);
      upd_count    <= upd_count_next;
      upd_reserved <= upd_reserved_next;
      upd_free     <= 4'd8 - upd_count_next - upd_reserved_next;
      if (upd_load) begin
        upd_valid <= upd_nonempty;
      end
    end
  end

  // The port register loads only a word that the FIFO holds
  logic upd_data_clk;

  tfe_clock_gate u_upd_data_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (upd_pop),
    .test_enable (test_enable),
    .gated_clk   (upd_data_clk)
  );

  logic [55:0] upd_fields;

  always_ff @(posedge upd_data_clk) begin
    upd_fields <= upd_fifo[upd_read_ptr[2:0]];
  end

  assign upd_data = {8'd0, upd_fields};

  // Result FIFO
  // A record and a two-word reply can arrive in the same cycle, so up to three words are written at
  // once, the record first. The two words of a reply stay adjacent.
  logic [65:0] res_fifo [16];
  logic [4:0]  res_write_ptr;
  logic [4:0]  res_read_ptr;
  logic [4:0]  res_count;
  logic [4:0]  res_reserved;
  logic [65:0] res_in [3];
  logic [1:0]  res_writes;
  logic        res_popped;
  logic        res_nonempty;
  logic        res_several;
  logic        res_load;
  logic        res_pop;
  logic [4:0]  res_count_next;
  logic [4:0]  res_reserved_next;

  always_comb begin
    res_in[0] = {1'b1, 1'b1, reply_header};
    res_in[1] = {1'b1, 1'b1, reply_data};
    res_in[2] = {1'b1, 1'b1, reply_data};
    if (reply_count == 2'd2) begin
      res_in[0][65] = 1'b0;
    end
    if (rec_push) begin
      res_in[0] = {1'b1, 1'b0, rec_word};
      res_in[1] = {(reply_count == 2'd1), 1'b1, reply_header};
    end
  end

  assign res_writes        = reply_count + {1'b0, rec_push};
  assign res_count_next    = res_count + {3'd0, res_writes} - {4'd0, res_popped};
  assign res_reserved_next = res_reserved + {3'd0, reply_reserve} + {4'd0, rec_reserve} - {3'd0, res_writes};
  assign res_several       = (res_write_ptr - res_read_ptr) > 5'd1;
  assign res_load          = m_axis_tready | ~m_axis_tvalid;
  assign res_pop           = res_load & res_nonempty;

  logic [15:0] res_entry_enable;
  logic [15:0] res_entry_clk;

  for (genvar entry = 0; entry < 16; entry++) begin : g_res_entry
    logic [3:0]  offset;
    logic [65:0] word;

    assign offset                  = 4'(entry) - res_write_ptr[3:0];
    assign res_entry_enable[entry] = offset < {2'd0, res_writes};

    tfe_clock_gate u_clock_gate (
      .clk         (clk),
      .reset       (rst),
      .enable      (res_entry_enable[entry]),
      .test_enable (test_enable),
      .gated_clk   (res_entry_clk[entry])
    );

    always_ff @(posedge res_entry_clk[entry]) begin
      word <= res_in[offset[1:0]];
    end

    assign res_fifo[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_write_ptr <= '0;
      res_read_ptr  <= '0;
      res_count     <= '0;
      res_reserved  <= '0;
      res_popped    <= 1'b0;
      res_nonempty  <= 1'b0;
      res_free      <= 5'd16;
      m_axis_tvalid <= 1'b0;
    end else begin
      res_write_ptr <= res_write_ptr + {3'd0, res_writes};
      if (res_pop) begin
        res_read_ptr <= res_read_ptr + 5'd1;
      end
      res_popped   <= res_pop;
      res_nonempty <= (res_writes != 2'd0) | res_several | (res_nonempty & ~res_pop);
      res_count    <= res_count_next;
      res_reserved <= res_reserved_next;
      res_free     <= 5'd16 - res_count_next - res_reserved_next;
      if (res_load) begin
        m_axis_tvalid <= res_nonempty;
      end
    end
  end

  // The port register loads only a word that the FIFO holds, so it keeps
  // its last word while the port is idle. tlast and tuser are control
  // outputs and are cleared in reset; tdata is data and is not.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (res_pop) begin
      {m_axis_tlast, m_axis_tuser} <= res_fifo[res_read_ptr[3:0]][65:64];
    end
  end

  // Result data gate
  // Gated for release 2.1's bank table (0.093 mW at LANES 6). The enable is res_pop, one flag away
  // from m_axis_tready as at the update port.
  logic tdata_clk;

  tfe_clock_gate u_tdata_clock_gate (
    .clk         (clk),
    .reset       (rst),
    .enable      (res_pop),
    .test_enable (test_enable),
    .gated_clk   (tdata_clk)
  );

  // Reset opens the gate, so the word is held in reset unless a pop is due, as on the free clock.
  // Only reset cycles see this select, and testing rst keeps its 64 loads off the ready's path.
  always_ff @(posedge tdata_clk) begin
    if (~rst | res_pop) begin
      m_axis_tdata <= res_fifo[res_read_ptr[3:0]][63:0];
    end
  end

  // FIFO invariants
  upd_push_reserved : assert property (
    @(posedge clk) disable iff (rst)
    upd_push |-> (upd_reserved != 4'd0) && (upd_write_ptr != {~upd_read_ptr[3], upd_read_ptr[2:0]})
  );

  upd_nonempty_exact : assert property (
    @(posedge clk) disable iff (rst)
    upd_nonempty == (upd_write_ptr != upd_read_ptr)
  );

  res_nonempty_exact : assert property (
    @(posedge clk) disable iff (rst)
    res_nonempty == (res_write_ptr != res_read_ptr)
  );

  res_push_reserved : assert property (
    @(posedge clk) disable iff (rst)
    (res_writes != 2'd0) |-> ({3'd0, res_writes} <= res_reserved) && (res_count_next <= 5'd16)
  );

endmodule
