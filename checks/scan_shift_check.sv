// ---------------------------------------------------------------------------
// scan_shift_check.sv: drives and checks a pattern on every chain
// ---------------------------------------------------------------------------
// Fails on the partition netlist with one chain cut or two chains crossed,
// against the good netlist's lengths: see check-scan-bad in checks.mk.

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 256;
  localparam int LIMIT  = 1600;

  // Expected lengths and polarity, traced from the same netlist
  int length    [CHAINS];
  int inverting [CHAINS];
  int longest;

  // Pattern: one 16-bit LFSR a chain, each from its own seed
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][LIMIT + WINDOW + 2];
  int          first_known [CHAINS];
  int          errors [CHAINS];
  int          failures;

  initial begin
    scan_in  = '0;
    failures = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", chain), inverting[chain])) begin
        $error("scan shift: no expected length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 ^ (16'h1F3D * (chain + 1));
      first_known[chain] = -1;
      errors[chain] = 0;
    end
    if (longest > LIMIT) begin
      $error("scan shift: a chain of %0d flops is over the bench's %0d", longest, LIMIT);
      $finish;
    end

    // Shift: sample scan_out after edge k, then drive the bit for edge k + 1
    for (int edge_index = 0; edge_index <= longest + WINDOW; edge_index++) begin
      if (edge_index > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index > 0)
          check_output(chain, edge_index);
        sent[chain][edge_index + 1] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // Result
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0)
        $display("chain %0d: expected %0d flops, scan_out never known in %0d edges",
                 chain, length[chain], longest + WINDOW);
      else
        $display("chain %0d: expected %0d flops, scan_out known after %0d edges, %0d bits wrong of %0d",
                 chain, length[chain], first_known[chain], errors[chain], longest + WINDOW - first_known[chain] + 1);
      if (first_known[chain] != length[chain] || errors[chain] != 0)
        failures++;
    end
    if (failures != 0)
      $error("scan shift: FAIL, %0d chains", failures);
    else
      $display("scan shift: PASS");
    $finish;
  end

  // After edge k, the last flop of a chain of n holds the bit sent at edge
  // k - n + 1, inverted once a flop (QN) and once an inverter on the way.
  task automatic check_output(int chain, int edge_index);
    logic expected;
    if (first_known[chain] < 0) begin
      if ($isunknown(scan_out[chain]))
        return;
      first_known[chain] = edge_index;
    end
    if (edge_index < length[chain]) begin
      errors[chain]++;
      return;
    end
    expected = sent[chain][edge_index - length[chain] + 1] ^ inverting[chain][0];
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 4)
        $display("chain %0d: edge %0d scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
      errors[chain]++;
    end
  endtask

endmodule
