// ---------------------------------------------------------------------------
// serdes_x4.sv: behavioural model of the four-lane PHY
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

  import xeng_phy_pkg::*;

  initial begin
    rx_data  = '0;
    rx_valid = 1'b0;
    rx_sop   = 1'b0;
  end

  // Launch and capture
  always @(posedge clk) begin
    rx_line_t    line;
    tx_capture_t capture;

    edge_count = edge_count + 1;

    line = '0;
    if (rx_queue.size() > 0)
      line = rx_queue.pop_front();

    rx_valid <= line.valid;
    rx_sop   <= line.sop;
    rx_data  <= line.data;
    sync_out <= line.sync;
    if (line.valid || line.sync)
      rx_log.push_back('{line: line, edge_index: edge_count});

    // tx_sop alone is logged too, so the bench can flag it
    if (tx_valid || tx_sop) begin
      capture.valid      = tx_valid;
      capture.sop        = tx_sop;
      capture.data       = tx_data;
      capture.edge_index = edge_count;
      tx_log.push_back(capture);
    end
  end

endmodule
