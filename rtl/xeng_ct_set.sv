// ---------------------------------------------------------------------------
// xeng_ct_set.sv: corner-turn set with its write and rotation registers
// ---------------------------------------------------------------------------
module xeng_ct_set (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          write_enable_in,
  input  logic [7:0]          write_address_in,
  input  logic [127:0]        write_data_in,
  input  logic                read_request,
  input  logic [7:0]          read_address_in,
  input  logic                read_half_in,
  input  logic [1:0]          read_rotation_in,
  output logic                read_enable,
  output logic [3:0][63:0]    rotate_data
);

  // -------------------------------------------------------------------------
  // Write register beside the banks
  // -------------------------------------------------------------------------
  logic [3:0]   write_enable;
  logic         write_clk;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= write_enable_in;
    end
  end

  xeng_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|write_enable_in),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_address_in;
    write_data    <= write_data_in;
  end

  // -------------------------------------------------------------------------
  // Read issue
  // -------------------------------------------------------------------------
  logic       read_half;
  logic [1:0] read_rotation;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= read_address_in;
    read_half     <= read_half_in;
    read_rotation <= read_rotation_in;
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------
  logic [3:0][127:0] read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    xeng_ct_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_data     (read_data[bank])
    );
  end

  // -------------------------------------------------------------------------
  // Read cycle: half select and rotation to partition order
  // -------------------------------------------------------------------------
  // One select bit per partition, bank and half, registered one-hot, so each
  // drives 64 bits. Nothing is selected after a cycle without a read, since
  // the bank outputs are then unknown.
  logic                  read_valid;
  logic [3:0][3:0][1:0]  select;
  logic [3:0][63:0]      rotate_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      select     <= '0;
    end else begin
      read_valid <= read_enable;
      for (int partition = 0; partition < 4; partition++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int half = 0; half < 2; half++) begin
            select[partition][bank][half] <= read_enable & (read_half == half[0])
                                           & (bank[1:0] == partition[1:0] + read_rotation);
          end
        end
      end
    end
  end

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      rotate_next[partition] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        rotate_next[partition] = rotate_next[partition]
                               | ({64{select[partition][bank][0]}} & read_data[bank][63:0])
                               | ({64{select[partition][bank][1]}} & read_data[bank][127:64]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Rotation register beside the banks
  // -------------------------------------------------------------------------
  logic rotate_clk;

  xeng_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_data <= rotate_next;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  bank_single_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && |write_enable));

endmodule
