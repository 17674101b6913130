// ---------------------------------------------------------------------------
// xeng_corr_control.sv: slot counter, tile sequencer and accumulator control
// ---------------------------------------------------------------------------

module xeng_corr_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ready,
  input  logic       ready_sof,
  output logic       start,
  output logic [2:0] row,
  output logic [2:0] column,
  output logic       mac_enable,
  output logic       read_enable,
  output logic [6:0] read_address,
  output logic       read_capture,
  output logic       write_enable,
  output logic [6:0] write_address,
  output logic       write_capture,
  output logic       write_zero,
  output logic       dump_load,
  output logic       dump_first,
  output logic       shift_end
);

  localparam int SLOT_CYCLES = 40;
  localparam int POSITIONS   = 36;
  localparam int DUMP_CYCLE  = 36;
  localparam int ROUND       = 64;
  localparam int BEATS       = 16;

  // A dump word reaches the dump register three cycles after its issue and
  // shifts out over the next 16 cycles.
  localparam int LAST_BEAT_CYCLE = (DUMP_CYCLE + 3 + BEATS) % SLOT_CYCLES;

  logic [5:0] slot;
  logic       slot_end;
  logic       sample_active;
  logic [5:0] sample_index;
  logic       round_set;
  logic [1:0] finished;
  logic       dump_set;
  logic       clear_active;
  logic       clear_set;
  logic [5:0] zero_position;
  logic       zero_wrap;

  logic       issue_accumulate;
  logic       issue_dump;
  logic       issue_zero;
  logic       issue_read;
  logic       issue_write;
  logic [6:0] issue_address;

  logic       accumulate_1;
  logic       accumulate_2;
  logic       write_1;
  logic       write_2;
  logic       zero_1;
  logic       zero_2;
  logic       dump_1;
  logic       dump_2;
  logic [6:0] address_2;
  logic [6:0] address_3;

  // Slot counter
  assign slot_end = slot == 6'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || slot_end)
      slot <= 6'd0;
    else
      slot <= slot + 6'd1;
  end

  // Sample start at the slot boundary
  assign start = slot_end && ready && !clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_active <= 1'b0;
      sample_index  <= 6'(ROUND - 1);
      round_set     <= 1'b1;
    end else if (slot_end) begin
      sample_active <= start;
      if (start && ready_sof) begin
        sample_index <= 6'd0;
        round_set    <= !round_set;
      end else if (start) begin
        sample_index <= sample_index + 6'd1;
      end
    end
  end

  // Finished sets
  assign dump_set = finished[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      finished <= 2'b00;
    else if (slot_end && sample_active && sample_index == 6'(ROUND - 1))
      finished[round_set] <= 1'b1;
    else if (issue_dump && zero_wrap)
      finished[dump_set] <= 1'b0;
  end

  // Clear after reset, then dump zeroing
  assign zero_wrap = zero_position == 6'(POSITIONS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_set     <= 1'b0;
      zero_position <= 6'd0;
    end else if (issue_zero && zero_wrap) begin
      clear_active  <= clear_active && !clear_set;
      clear_set     <= 1'b1;
      zero_position <= 6'd0;
    end else if (issue_zero) begin
      zero_position <= zero_position + 6'd1;
    end
  end

  // Issue
  // Positions issue in cycles 0 to 35, so the macros read at the edges that
  // end cycles 1 to 36 and write at those that end cycles 4 to 39. The dump
  // read in cycle 36 writes its zero at the edge that ends cycle 0, where
  // neither port is busy, so a read and a write never meet on one word.
  assign issue_accumulate = sample_active && slot < 6'(POSITIONS);
  assign issue_dump       = slot == 6'(DUMP_CYCLE) && |finished;
  assign issue_zero       = issue_dump || clear_active;
  assign issue_read       = issue_accumulate || issue_dump;
  assign issue_write      = issue_accumulate || issue_zero;

  always_comb begin
    if (issue_accumulate)
      issue_address = {round_set, slot};
    else if (clear_active)
      issue_address = {clear_set, zero_position};
    else
      issue_address = {dump_set, zero_position};
  end

  // Tile position of the operand select stage
  always_ff @(posedge clk) begin
    if (slot == 6'd0) begin
      row    <= 3'd0;
      column <= 3'd0;
    end else if (column == 3'd7) begin
      row    <= row + 3'd1;
      column <= row + 3'd1;
    end else begin
      column <= column + 3'd1;
    end
  end

  // Accumulator pipeline, which writes back d = 3 cycles after the read. Each
  // row names what is loaded at the edge that ends the cycle.
  //   issue     read_address, read_enable
  //   stage 1   macro read, operand register
  //   stage 2   read register, product register
  //   stage 3   sum register, write_address, write_enable, dump register
  //   stage 4   macro write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable   <= 1'b0;
      accumulate_1  <= 1'b0;
      write_1       <= 1'b0;
      dump_1        <= 1'b0;
      read_capture  <= 1'b0;
      accumulate_2  <= 1'b0;
      write_2       <= 1'b0;
      dump_2        <= 1'b0;
      write_capture <= 1'b0;
      dump_load     <= 1'b0;
      write_enable  <= 1'b0;
    end else begin
      read_enable   <= issue_read;
      accumulate_1  <= issue_accumulate;
      write_1       <= issue_write;
      dump_1        <= issue_dump;
      read_capture  <= read_enable;
      accumulate_2  <= accumulate_1;
      write_2       <= write_1;
      dump_2        <= dump_1;
      write_capture <= write_2;
      dump_load     <= dump_2;
      write_enable  <= write_capture;
    end
  end

  always_ff @(posedge clk) begin
    zero_1        <= issue_zero;
    zero_2        <= zero_1;
    write_zero    <= zero_2;
    read_address  <= issue_address;
    address_2     <= read_address;
    address_3     <= address_2;
    write_address <= address_3;
  end

  assign mac_enable = accumulate_1 || accumulate_2;
  assign dump_first = dump_load && address_3[5:0] == 6'd0;
  assign shift_end  = slot == 6'(LAST_BEAT_CYCLE);

  // Round checks
  a_round_length: assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> ready_sof == (sample_index == 6'(ROUND - 1))
  );

  a_round_set_dumped: assert property (
    @(posedge clk) disable iff (!rst_n)
    start && ready_sof |-> !finished[!round_set]
  );

endmodule
