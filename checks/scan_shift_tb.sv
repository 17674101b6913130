// ---------------------------------------------------------------------------
// scan_shift_tb.sv: shift bench of the partition netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clock, 10 ns
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [3:0] scan_in;
  logic [3:0] scan_out;

  xeng_corr dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .smp_valid (1'b0),
    .smp_sof   (1'b0),
    .smp_data  (64'd0),
    .dmp_valid (),
    .dmp_sof   (),
    .dmp_data  (),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
