// ---------------------------------------------------------------------------
// xeng_corr_sample.sv: sample staging buffers and operand select
// ---------------------------------------------------------------------------

module xeng_corr_sample (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            smp_valid,
  input  logic            smp_sof,
  input  logic [63:0]     smp_data,
  input  logic            start,
  input  logic [2:0]      row,
  input  logic [2:0]      column,
  output logic            ready,
  output logic            ready_sof,
  output logic [3:0][7:0] operand_a,
  output logic [3:0][7:0] operand_b
);

  logic [1:0]            beat;
  logic                  first_beat;
  logic                  last_beat;
  logic                  write_buffer;
  logic                  working_buffer;
  logic [3:0][63:0]      buffer [2];
  logic [1:0]            buffer_sof;
  logic [7:0][31:0]      working_sample;

  assign first_beat = smp_valid && beat == 2'd0;
  assign last_beat  = smp_valid && beat == 2'd3;

  // Beat count
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= 2'd0;
    else if (smp_valid)
      beat <= beat + 2'd1;
    else
      beat <= 2'd0;
  end

  // Staging buffers
  // Two are enough because first beats are at least 40 cycles apart, so a
  // buffer is refilled only after its sample's last operand select.
  always_ff @(posedge clk) begin
    if (smp_valid)
      buffer[write_buffer][beat] <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (first_beat)
      buffer_sof[write_buffer] <= smp_sof;
  end

  // Buffer hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      ready        <= 1'b0;
    end else if (last_beat) begin
      write_buffer <= !write_buffer;
      ready        <= 1'b1;
    end else if (start) begin
      ready        <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      working_buffer <= !write_buffer;
  end

  assign ready_sof = buffer_sof[!write_buffer];

  // Operand select
  assign working_sample = buffer[working_buffer];
  assign operand_a      = working_sample[row];
  assign operand_b      = working_sample[column];

  // Sample timing
  a_consecutive_beats: assert property (
    @(posedge clk) disable iff (!rst_n)
    smp_valid && beat != 2'd3 |=> smp_valid
  );

  /* verilator lint_off TICKCOUNT */
  for (genvar gap = 1; gap < 40; gap++) begin : g_spacing
    a_sample_spacing: assert property (
      @(posedge clk) disable iff (!rst_n)
      first_beat |-> !$past(first_beat, gap)
    );
  end
  /* verilator lint_on TICKCOUNT */

endmodule
