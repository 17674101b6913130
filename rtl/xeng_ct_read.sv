// ---------------------------------------------------------------------------
// xeng_ct_read.sv: corner-turn read schedule and sample buses
// ---------------------------------------------------------------------------
module xeng_ct_read (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     full_valid,
  input  logic                     full_set,
  input  logic [1:0][15:0]         set_seq,
  output logic                     read_take,
  output logic                     read_release,
  output logic                     read_set,
  output logic [1:0]               read_request,
  output logic [7:0]               read_address,
  output logic                     read_half,
  output logic [1:0]               read_rotation,
  input  logic [1:0][3:0][63:0]    rotate_data,
  output logic                     header_push,
  output logic                     header_push_round,
  output logic [15:0]              header_push_seq,
  output logic [3:0]               smp_valid,
  output logic [3:0]               smp_sof,
  output logic [3:0][63:0]         smp_data
);

  localparam logic [5:0] SLOT_LAST = 6'd39;

  // -------------------------------------------------------------------------
  // Slot counter
  // -------------------------------------------------------------------------
  logic [5:0] slot_count;
  logic       slot_last;

  assign slot_last = slot_count == SLOT_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_last) begin
      slot_count <= 6'd0;
    end else begin
      slot_count <= slot_count + 6'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Set being read
  // -------------------------------------------------------------------------
  logic       read_active;
  logic [5:0] read_sample;
  logic       read_round;
  logic       sample_done;

  // A full set is taken at the end of the slot before its first read
  assign read_take    = slot_last & ~read_active & full_valid;
  assign sample_done  = read_active & (slot_count == 6'd3);
  assign read_release = sample_done & read_round & (read_sample == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_sample <= 6'd0;
      read_round  <= 1'b0;
    end else begin
      if (read_take) begin
        read_active <= 1'b1;
      end else if (read_release) begin
        read_active <= 1'b0;
      end
      if (sample_done) begin
        {read_round, read_sample} <= {read_round, read_sample} + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_set <= full_set;
    end
  end

  // -------------------------------------------------------------------------
  // Issue: bank reads in slot cycles 0 to 3
  // -------------------------------------------------------------------------
  // Beat j reads row g = j[1], half w = j[0]. In one cycle all four banks of
  // the set read address {g, t, r}, and partition p takes bank (p + t + 2g)
  // mod 4. Each set registers its own copy of the request beside its banks.
  logic       issue_next;
  logic       issue_set_next;
  logic [1:0] issue_beat_next;

  assign issue_next      = (slot_last & (read_active | full_valid)) | (read_active & (slot_count < 6'd3));
  assign issue_set_next  = read_active ? read_set : full_set;
  assign issue_beat_next = slot_last ? 2'd0 : slot_count[1:0] + 2'd1;

  assign read_request  = {issue_next & issue_set_next, issue_next & ~issue_set_next};
  assign read_address  = {issue_beat_next[1], read_sample, read_round};
  assign read_half     = issue_beat_next[0];
  assign read_rotation = read_sample[1:0] + {issue_beat_next[1], 1'b0};

  // -------------------------------------------------------------------------
  // Beat valid, first beat and set, in step with the data
  // -------------------------------------------------------------------------
  logic issue_valid;
  logic issue_sof;
  logic issue_set;
  logic read_valid;
  logic read_sof;
  logic read_cycle_set;
  logic rotate_valid;
  logic rotate_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_sof    <= 1'b0;
      read_valid   <= 1'b0;
      read_sof     <= 1'b0;
      rotate_valid <= 1'b0;
      rotate_sof   <= 1'b0;
    end else begin
      issue_valid  <= issue_next;
      issue_sof    <= issue_next & (read_sample == 6'd0) & (issue_beat_next == 2'd0);
      read_valid   <= issue_valid;
      read_sof     <= issue_sof;
      rotate_valid <= read_valid;
      rotate_sof   <= read_sof;
    end
  end

  always_ff @(posedge clk) begin
    issue_set         <= issue_set_next;
    read_cycle_set    <= issue_set;
    header_push_round <= read_round;
    header_push_seq   <= set_seq[issue_set_next];
  end

  // Each round announces its frame header with its first read
  assign header_push = issue_sof;

  // -------------------------------------------------------------------------
  // Wire stage toward each partition, with the set select
  // -------------------------------------------------------------------------
  // The select is copied per partition, so each copy drives 64 bits.
  for (genvar partition = 0; partition < 4; partition++) begin : gen_partition
    logic rotate_set;
    logic wire_clk;

    always_ff @(posedge clk) begin
      rotate_set <= read_cycle_set;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        smp_valid[partition] <= 1'b0;
        smp_sof[partition]   <= 1'b0;
      end else begin
        smp_valid[partition] <= rotate_valid;
        smp_sof[partition]   <= rotate_sof;
      end
    end

    xeng_clock_gate u_wire_gate (
      .clk         (clk),
      .enable      (rotate_valid),
      .test_enable (scan_en),
      .gated_clk   (wire_clk)
    );

    always_ff @(posedge wire_clk) begin
      smp_data[partition] <= rotate_set ? rotate_data[1][partition] : rotate_data[0][partition];
    end
  end

endmodule
