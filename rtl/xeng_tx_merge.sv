// ---------------------------------------------------------------------------
// xeng_tx_merge.sv: dump merge into transmit frames
// ---------------------------------------------------------------------------
module xeng_tx_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                dump_valid_in,
  input  logic                dump_sof_in,
  input  logic [3:0][31:0]    dump_data_in,
  input  logic                header_push,
  input  logic                header_push_round,
  input  logic [15:0]         header_push_seq,
  input  logic                station_request,
  input  logic [6:0]          station_data,
  output logic                station_acknowledge,
  output logic [63:0]         tx_data,
  output logic                tx_valid,
  output logic                tx_sop,
  output logic                frame_active,
  output logic                event_frame
);

  localparam logic [7:0] FRAME_SYNC = 8'hB4;

  // The 16 beats of a dump word enter on consecutive edges, the first with
  // the frame header going out. The FIFO gives up one beat every two cycles,
  // starting two edges after beat 0 is written, so by the edge that writes
  // beat 15 beats 0 to 6 have left and nine entries hold the burst.
  localparam int          DEPTH      = 9;
  localparam logic [3:0]  LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [9:0]  FRAME_LAST = 10'd575;

  // -------------------------------------------------------------------------
  // Dump capture
  // -------------------------------------------------------------------------
  logic             dump_valid;
  logic             dump_sof;
  logic [127:0]     dump_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_sof   <= 1'b0;
    end else begin
      dump_valid <= dump_valid_in;
      dump_sof   <= dump_valid_in & dump_sof_in;
    end
  end

  // One register per partition, placed beside that partition's dump pins
  for (genvar partition = 0; partition < 4; partition++) begin : gen_capture
    logic [31:0] data;

    always_ff @(posedge clk) begin
      data <= dump_data_in[partition];
    end

    assign dump_data[32 * partition +: 32] = data;
  end

  // -------------------------------------------------------------------------
  // Beat FIFO, one clock gate per entry
  // -------------------------------------------------------------------------
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   occupancy;
  logic [DEPTH-1:0][127:0] entry;
  logic         header_send;
  logic         word_send;
  logic         word_half;
  logic         pop;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clk;

    xeng_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (dump_valid & (write_pointer == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= dump_data;
    end
  end

  assign header_send = dump_sof;
  assign word_send   = ~header_send & (occupancy != 4'd0);
  assign pop         = word_send & word_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      occupancy     <= 4'd0;
      word_half     <= 1'b0;
    end else begin
      if (dump_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end
      occupancy <= occupancy + {3'd0, dump_valid} - {3'd0, pop};
      if (word_send) begin
        word_half <= ~word_half;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Header queue, one entry per round read
  // -------------------------------------------------------------------------
  logic [1:0]       queue_round;
  logic [1:0][15:0] queue_seq;
  logic             queue_head;
  logic             queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (header_push) begin
        queue_tail <= ~queue_tail;
      end
      if (header_send) begin
        queue_head <= ~queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      queue_round[queue_tail] <= header_push_round;
      queue_seq[queue_tail]   <= header_push_seq;
    end
  end

  // -------------------------------------------------------------------------
  // Copy of the station number
  // -------------------------------------------------------------------------
  logic       station_request_sync;
  logic [6:0] station_copy;
  logic       station_valid;

  xeng_sync u_station_request_sync (
    .clk      (clk),
    .data_in  (station_request),
    .data_out (station_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_acknowledge <= 1'b0;
      station_copy        <= 7'd0;
      station_valid       <= 1'b0;
    end else begin
      station_acknowledge <= station_request_sync;
      if (station_request_sync & ~station_acknowledge) begin
        station_copy  <= station_data;
        station_valid <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Transmit registers facing the PHY
  // -------------------------------------------------------------------------
  logic [127:0] head_entry;
  logic [63:0]  head_word;

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_entry = head_entry | ({128{read_pointer == index[3:0]}} & entry[index]);
    end
  end

  assign head_word  = word_half ? head_entry[127:64] : head_entry[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sop   <= 1'b0;
    end else begin
      tx_valid <= header_send | word_send;
      tx_sop   <= header_send;
    end
  end

  always_ff @(posedge clk) begin
    if (header_send) begin
      tx_data <= {FRAME_SYNC, 31'd0, station_valid, station_copy, queue_round[queue_head], queue_seq[queue_head]};
    end else begin
      tx_data <= head_word;
    end
  end

  // -------------------------------------------------------------------------
  // Frame progress
  // -------------------------------------------------------------------------
  logic [9:0] frame_pops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      event_frame  <= 1'b0;
    end else begin
      if (header_send) begin
        frame_active <= 1'b1;
      end else if (pop & (frame_pops == FRAME_LAST)) begin
        frame_active <= 1'b0;
      end
      event_frame <= header_send;
    end
  end

  always_ff @(posedge clk) begin
    if (header_send) begin
      frame_pops <= 10'd0;
    end else if (pop) begin
      frame_pops <= frame_pops + 10'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(dump_valid && !pop && (occupancy == 4'(DEPTH))));

  header_between_frames: assert property (@(posedge clk) disable iff (!rst_n)
    header_send |-> (occupancy == 4'd0) && !frame_active);

endmodule
