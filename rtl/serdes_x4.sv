// ---------------------------------------------------------------------------
// serdes_x4.sv: four-lane PHY black box, ports only
// ---------------------------------------------------------------------------
module serdes_x4 (
  input  logic        clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sop,
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_sop
);

endmodule
