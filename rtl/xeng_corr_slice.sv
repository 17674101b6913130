// ---------------------------------------------------------------------------
// xeng_corr_slice.sv: accumulator macro with read, add and write-back
// ---------------------------------------------------------------------------

module xeng_corr_slice (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  input  logic                 read_capture,
  input  logic                 write_enable,
  input  logic [6:0]           write_address,
  input  logic                 write_capture,
  input  logic                 write_zero,
  input  logic [1:0][1:0][8:0] product,
  output logic [1:0][1:0][15:0] read_data
);

  logic                  read_clk;
  logic                  write_clk;
  logic [63:0]           macro_data;
  logic [1:0][1:0][15:0] sum;
  logic [1:0][1:0][15:0] write_data;

  xeng_acc_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Read register
  xeng_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // Add, 16-bit wrap
  for (genvar beat = 0; beat < 2; beat++) begin : g_beat
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign sum[beat][part] = read_data[beat][part] + 16'(signed'(product[beat][part]));
    end
  end

  // Sum register, which drives the write port
  xeng_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_capture),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_zero)
      write_data <= '0;
    else
      write_data <= sum;
  end

endmodule
