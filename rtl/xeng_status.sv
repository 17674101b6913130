// ---------------------------------------------------------------------------
// xeng_status.sv: core counters and register snapshot
// ---------------------------------------------------------------------------
module xeng_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_block,
  input  logic        event_frame,
  input  logic        event_overrun,
  input  logic        event_orphan,
  input  logic [1:0]  event_malformed,
  input  logic        event_discard,
  input  logic        event_seq_gap,
  input  logic [2:0]  status,
  input  logic        request,
  input  logic [2:0]  register_index,
  output logic        acknowledge,
  output logic [31:0] snapshot
);

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------
  logic [31:0] blocks;
  logic [31:0] frames;
  logic [31:0] overruns;
  logic [31:0] orphans;
  logic [31:0] malformed;
  logic [31:0] discards;
  logic [31:0] seq_gaps;

  xeng_event_counter u_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_block),
    .count     (blocks)
  );

  xeng_event_counter u_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_frame),
    .count     (frames)
  );

  xeng_event_counter u_overruns (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_overrun),
    .count     (overruns)
  );

  xeng_event_counter u_orphans (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_orphan),
    .count     (orphans)
  );

  xeng_event_counter #(
    .STEP_WIDTH (2)
  ) u_malformed (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_malformed),
    .count     (malformed)
  );

  xeng_event_counter u_discards (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_discard),
    .count     (discards)
  );

  xeng_event_counter u_seq_gaps (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_seq_gap),
    .count     (seq_gaps)
  );

  // -------------------------------------------------------------------------
  // Snapshot handshake, core side
  // -------------------------------------------------------------------------
  logic        request_sync;
  logic [31:0] selected;

  xeng_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The index is held by the APB side while the request is high
  always_comb begin
    case (register_index)
      3'd0:    selected = {29'd0, status};
      3'd1:    selected = blocks;
      3'd2:    selected = frames;
      3'd3:    selected = overruns;
      3'd4:    selected = orphans;
      3'd5:    selected = malformed;
      3'd6:    selected = discards;
      default: selected = seq_gaps;
    endcase
  end

  // A request that is already high while the core is in reset is stale: the
  // APB side may have taken the acknowledge from before the reset and be
  // loading its read data from the snapshot. The core neither answers nor
  // reloads the snapshot until that request has fallen, and never loads it
  // in reset, so the snapshot stays as loaded until the request falls.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      stale       <= 1'b1;
    end else begin
      acknowledge <= request_sync & ~stale;
      if (!request_sync) begin
        stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & request_sync & ~acknowledge & ~stale) begin
      snapshot <= selected;
    end
  end

endmodule
