// ---------------------------------------------------------------------------
// xeng_corr_mac.sv: operand and product registers of the 4 x 4 tile
// ---------------------------------------------------------------------------

module xeng_corr_mac (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    mac_enable,
  input  logic [3:0][7:0]         operand_a,
  input  logic [3:0][7:0]         operand_b,
  output logic [15:0][1:0][8:0]   product
);

  logic                  mac_clk;
  logic [3:0][7:0]       operand_a_q;
  logic [3:0][7:0]       operand_b_q;
  logic [15:0][1:0][8:0] product_d;

  // Idle between samples
  xeng_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_enable),
    .test_enable (test_enable),
    .gated_clk   (mac_clk)
  );

  // Operand register
  always_ff @(posedge mac_clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
  end

  // Products, beat m pairs a = m / 4 with b = m % 4
  for (genvar m = 0; m < 16; m++) begin : g_product
    xeng_corr_multiplier u_multiplier (
      .a          (operand_a_q[m / 4]),
      .b          (operand_b_q[m % 4]),
      .product_re (product_d[m][0]),
      .product_im (product_d[m][1])
    );
  end

  // Product register
  always_ff @(posedge mac_clk) begin
    product <= product_d;
  end

endmodule
