// ---------------------------------------------------------------------------
// xeng_reset_sync.sv: reset synchronizer with scan bypass
// ---------------------------------------------------------------------------
module xeng_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  // Asserted at once, released on the last stage's edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan test drives the reset directly
  assign reset_out_n = scan_mode ? reset_in_n : stage[STAGES-1];

endmodule
