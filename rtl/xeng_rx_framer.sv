// ---------------------------------------------------------------------------
// xeng_rx_framer.sv: receive framer, set claim and bank writes
// ---------------------------------------------------------------------------
module xeng_rx_framer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                receive_rst_n,
  input  logic                scan_en,
  input  logic                rx_enable,
  input  logic                tu_sync,
  input  logic [63:0]         rx_data,
  input  logic                rx_valid,
  input  logic                rx_sop,
  input  logic                read_take,
  input  logic                read_release,
  input  logic                read_set,
  output logic [1:0][3:0]     bank_write_enable,
  output logic [7:0]          bank_write_address,
  output logic [127:0]        bank_write_data,
  output logic                full_valid,
  output logic                full_set,
  output logic [1:0][15:0]    set_seq,
  output logic [1:0]          set_busy,
  output logic                event_block,
  output logic                event_overrun,
  output logic                event_orphan,
  output logic [1:0]          event_malformed,
  output logic                event_discard,
  output logic                event_seq_gap
);

  localparam logic [7:0] HEADER_SYNC = 8'hA7;

  // -------------------------------------------------------------------------
  // Capture registers facing the PHY
  // -------------------------------------------------------------------------
  logic [63:0] rx_word;
  logic        rx_word_valid;
  logic        rx_word_sop;
  logic        sync_pulse;

  always_ff @(posedge clk) begin
    rx_word     <= rx_data;
    rx_word_sop <= rx_sop;
  end

  // receive_rst_n trails rst_n by one edge, so the first word taken is the
  // one launched on the third edge after the core reset is released.
  always_ff @(posedge clk) begin
    if (!receive_rst_n) begin
      rx_word_valid <= 1'b0;
      sync_pulse    <= 1'b0;
    end else begin
      rx_word_valid <= rx_valid;
      sync_pulse    <= tu_sync;
    end
  end

  // -------------------------------------------------------------------------
  // Packet and set state
  // -------------------------------------------------------------------------
  logic        packet_active;
  logic        packet_group;
  logic [15:0] packet_seq;
  logic [9:0]  packet_count;
  logic        packet_complete;
  logic        packet_long;
  logic        packet_claim_due;
  logic        packet_writing;

  logic        fill_active;
  logic        fill_set;
  logic        fill_group0_done;

  logic        sequence_valid;
  logic [15:0] sequence_expected;

  // Word classes. A packet stays active from its header until it ends or is
  // dropped, and only an active packet is judged short or long.
  logic        header_word;
  logic        header_bad;
  logic        header_accept;
  logic        header_group;
  logic [15:0] header_seq;
  logic        payload_word;
  logic        payload_counted;
  logic        payload_extra;

  assign header_word     = rx_word_valid & rx_word_sop;
  assign header_bad      = header_word & (rx_word[63:56] != HEADER_SYNC);
  assign header_accept   = header_word & ~header_bad & rx_enable;
  assign header_group    = rx_word[16];
  assign header_seq      = rx_word[15:0];
  assign payload_word    = rx_word_valid & ~rx_word_sop & packet_active & ~sync_pulse;
  assign payload_counted = payload_word & ~packet_complete;
  assign payload_extra   = payload_word & packet_complete & ~packet_long;

  // End of a packet. A sync pulse acts before a header in the same cycle.
  logic packet_short;
  logic fill_discard;
  logic fill_waiting;

  assign packet_short = header_word & packet_active & ~packet_complete & ~sync_pulse;
  assign fill_discard = (packet_short & packet_writing) | (sync_pulse & fill_active);
  assign fill_waiting = fill_active & fill_group0_done & ~fill_discard;

  // Group 1 joins the waiting group 0 of its block
  logic partner_match;
  logic partner_join;
  logic orphan;

  assign partner_match = fill_waiting & (set_seq[fill_set] == header_seq);
  assign partner_join  = header_accept & header_group & partner_match;
  assign orphan        = header_accept & header_group & ~partner_match;

  // Group 0 claims a set at its first row, flagged one word ahead
  logic claim_point;
  logic claim_reuse;
  logic claim;
  logic claim_set;
  logic overrun;
  logic sequence_gap;

  assign claim_point  = payload_counted & packet_claim_due;
  assign claim_reuse  = claim_point & fill_active;
  assign claim        = claim_reuse | (claim_point & ~(set_busy[0] & set_busy[1]));
  assign claim_set    = fill_active ? fill_set : set_busy[0];
  assign overrun      = claim_point & ~claim;
  assign sequence_gap = claim & sequence_valid & (packet_seq != sequence_expected);

  // Rows and packet completion
  logic       row_write;
  logic       write_set;
  logic [1:0] row_bank;
  logic       last_word;
  logic       block_done;
  logic       group0_done;

  assign row_write   = payload_counted & packet_count[0] & (packet_writing | claim);
  assign write_set   = claim_point ? claim_set : fill_set;
  assign row_bank    = packet_count[2:1] + packet_count[5:4] + {packet_group, 1'b0};
  assign last_word   = payload_counted & (packet_count == 10'd1023);
  assign block_done  = last_word & packet_writing & packet_group;
  assign group0_done = last_word & packet_writing & ~packet_group;

  // -------------------------------------------------------------------------
  // Packet registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
    end else if (header_word) begin
      packet_active <= header_accept & ~orphan;
    end else if (sync_pulse | overrun) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      packet_group     <= header_group;
      packet_seq       <= header_seq;
      packet_count     <= 10'd0;
      packet_complete  <= 1'b0;
      packet_long      <= 1'b0;
      packet_writing   <= partner_join;
      packet_claim_due <= 1'b0;
    end else begin
      if (payload_counted) begin
        packet_count     <= packet_count + 10'd1;
        packet_claim_due <= ~packet_group & (packet_count == 10'd0);
      end
      if (last_word) begin
        packet_complete <= 1'b1;
      end
      if (payload_extra) begin
        packet_long <= 1'b1;
      end
      if (claim) begin
        packet_writing <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Set ownership
  // -------------------------------------------------------------------------
  // The last row waits a cycle in the write register beside its set, so the
  // full set is offered to the reader a cycle later as well.
  logic block_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active    <= 1'b0;
      block_written  <= 1'b0;
      full_valid     <= 1'b0;
      sequence_valid <= 1'b0;
    end else begin
      if (claim) begin
        fill_active <= 1'b1;
      end else if (fill_discard | block_done) begin
        fill_active <= 1'b0;
      end
      block_written <= block_done;
      if (block_written) begin
        full_valid <= 1'b1;
      end else if (read_take) begin
        full_valid <= 1'b0;
      end
      if (sync_pulse) begin
        sequence_valid <= 1'b0;
      end else if (claim) begin
        sequence_valid <= 1'b1;
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : gen_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_busy[set] <= 1'b0;
      end else if (claim & (claim_set == set)) begin
        set_busy[set] <= 1'b1;
      end else if ((fill_discard & (fill_set == set)) | (read_release & (read_set == set))) begin
        set_busy[set] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (claim & (claim_set == set)) begin
        set_seq[set] <= packet_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      fill_set          <= claim_set;
      sequence_expected <= packet_seq + 16'd1;
    end
    if (claim) begin
      fill_group0_done <= 1'b0;
    end else if (group0_done) begin
      fill_group0_done <= 1'b1;
    end
    if (block_done) begin
      full_set <= fill_set;
    end
  end

  // -------------------------------------------------------------------------
  // Counter events
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_block     <= 1'b0;
      event_overrun   <= 1'b0;
      event_orphan    <= 1'b0;
      event_malformed <= 2'd0;
      event_discard   <= 1'b0;
      event_seq_gap   <= 1'b0;
    end else begin
      event_block     <= block_done;
      event_overrun   <= overrun;
      event_orphan    <= orphan;
      event_malformed <= {packet_short & header_bad, packet_short ^ header_bad ^ payload_extra};
      event_discard   <= fill_discard | claim_reuse;
      event_seq_gap   <= sequence_gap;
    end
  end

  // -------------------------------------------------------------------------
  // Bank write port
  // -------------------------------------------------------------------------
  logic        low_clk;
  logic        high_clk;
  logic [63:0] write_low;
  logic [63:0] write_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          bank_write_enable[set][bank] <= row_write & (write_set == set[0]) & (row_bank == bank[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= {packet_group, packet_count[9:4], packet_count[3]};
  end

  // Row halves
  xeng_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (payload_counted & ~packet_count[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  xeng_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (payload_counted & packet_count[0]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= rx_word;
  end

  always_ff @(posedge high_clk) begin
    write_high <= rx_word;
  end

  assign bank_write_data = {write_high, write_low};

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  full_set_single: assert property (@(posedge clk) disable iff (!rst_n) !(block_written && full_valid));

endmodule
