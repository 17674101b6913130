// ---------------------------------------------------------------------------
// xeng_corr_multiplier.sv: complex product with conjugate, 4-bit parts
// ---------------------------------------------------------------------------

module xeng_corr_multiplier (
  input  logic [7:0]        a,
  input  logic [7:0]        b,
  output logic signed [8:0] product_re,
  output logic signed [8:0] product_im
);

  logic signed [3:0] a_re;
  logic signed [3:0] a_im;
  logic signed [3:0] b_re;
  logic signed [3:0] b_im;

  assign a_re = a[7:4];
  assign a_im = a[3:0];
  assign b_re = b[7:4];
  assign b_im = b[3:0];

  // a * conj(b)
  assign product_re = 9'(a_re * b_re) + 9'(a_im * b_im);
  assign product_im = 9'(a_im * b_re) - 9'(a_re * b_im);

endmodule
