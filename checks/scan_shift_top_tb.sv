// ---------------------------------------------------------------------------
// scan_shift_top_tb.sv: shift bench of the top with its partitions
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_top_tb;

  // Both clocks shift at 10 ns, in phase, so that one bench edge serves the
  // chains of each.
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [19:0] scan_in;
  logic [19:0] scan_out;

  xeng_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .tu_sync     (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(20)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
