// ---------------------------------------------------------------------------
// xeng_corr.sv: correlation partition
// ---------------------------------------------------------------------------

module xeng_corr #(
  // Only 16 elaborates. The 16 sums of a tile word fill the eight 64-bit
  // accumulator macros exactly, and 576 / 16 + 4 = 40 cycles is the slot.
  parameter int MACS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [63:0] smp_data,
  output logic        dmp_valid,
  output logic        dmp_sof,
  output logic [31:0] dmp_data,
  input  logic        scan_en,
  // Scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int SLICES = MACS / 2;

  if (MACS != 16) begin : g_tile_size
    $error("xeng_corr supports MACS = 16 only");
  end

  logic                       rst_n_q;
  logic                       smp_valid_q;
  logic                       smp_sof_q;
  logic [63:0]                smp_data_q;

  logic                       start;
  logic                       ready;
  logic                       ready_sof;
  logic [2:0]                 row;
  logic [2:0]                 column;
  logic [3:0][7:0]            operand_a;
  logic [3:0][7:0]            operand_b;
  logic [MACS-1:0][1:0][8:0]  product;
  logic                       mac_enable;
  logic                       read_enable;
  logic [6:0]                 read_address;
  logic                       read_capture;
  logic                       write_enable;
  logic [6:0]                 write_address;
  logic                       write_capture;
  logic                       write_zero;
  logic [MACS-1:0][31:0]      word;
  logic                       dump_load;
  logic                       dump_first;
  logic                       shift_end;
  logic                       beat_valid;
  logic                       beat_sof;
  logic [31:0]                beat_data;

  // Input registers
  always_ff @(posedge clk) begin
    rst_n_q    <= rst_n;
    smp_data_q <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_valid_q <= 1'b0;
      smp_sof_q   <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_sof_q   <= smp_sof;
    end
  end

  // Sample staging
  xeng_corr_sample u_sample (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .smp_valid (smp_valid_q),
    .smp_sof   (smp_sof_q),
    .smp_data  (smp_data_q),
    .start     (start),
    .row       (row),
    .column    (column),
    .ready     (ready),
    .ready_sof (ready_sof),
    .operand_a (operand_a),
    .operand_b (operand_b)
  );

  // Sequencer
  xeng_corr_control u_control (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .ready         (ready),
    .ready_sof     (ready_sof),
    .start         (start),
    .row           (row),
    .column        (column),
    .mac_enable    (mac_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_capture  (read_capture),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_capture (write_capture),
    .write_zero    (write_zero),
    .dump_load     (dump_load),
    .dump_first    (dump_first),
    .shift_end     (shift_end)
  );

  // Multipliers
  xeng_corr_mac u_mac (
    .clk         (clk),
    .test_enable (scan_en),
    .mac_enable  (mac_enable),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .product     (product)
  );

  // Accumulator slices, two beats of the tile word each
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    xeng_corr_slice u_slice (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_capture  (read_capture),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_capture (write_capture),
      .write_zero    (write_zero),
      .product       (product[2*slice +: 2]),
      .read_data     (word[2*slice +: 2])
    );
  end

  // Dump
  xeng_corr_dump u_dump (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .dump_load   (dump_load),
    .dump_first  (dump_first),
    .shift_end   (shift_end),
    .word        (word),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .beat_data   (beat_data)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dmp_valid <= 1'b0;
      dmp_sof   <= 1'b0;
    end else begin
      dmp_valid <= beat_valid;
      dmp_sof   <= beat_sof;
    end
  end

  always_ff @(posedge clk) begin
    dmp_data <= beat_data;
  end

  assign scan_out = 4'd0;

endmodule
