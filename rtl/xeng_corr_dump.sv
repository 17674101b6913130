// ---------------------------------------------------------------------------
// xeng_corr_dump.sv: dump register and beat shifter
// ---------------------------------------------------------------------------

module xeng_corr_dump (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              dump_load,
  input  logic              dump_first,
  input  logic              shift_end,
  input  logic [15:0][31:0] word,
  output logic              beat_valid,
  output logic              beat_sof,
  output logic [31:0]       beat_data
);

  logic              shifting;
  logic              dump_clk;
  logic [15:0][31:0] dump;

  // Beat window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifting <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      shifting <= dump_load || (shifting && !shift_end);
      beat_sof <= dump_first;
    end
  end

  // Dump register, idle outside its load and shift cycles
  xeng_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_load || shifting),
    .test_enable (test_enable),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (dump_load)
      dump <= word;
    else
      dump <= {32'd0, dump[15:1]};
  end

  assign beat_valid = shifting;
  assign beat_data  = shifting ? dump[0] : 32'd0;

endmodule
