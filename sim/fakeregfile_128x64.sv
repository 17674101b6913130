// ---------------------------------------------------------------------------
// fakeregfile_128x64.sv: simulation model of the 128 x 64 1R1W macro
// ---------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        collision;
  logic        armed = 1'b0;

  // Both ports run on one clock in this design, so a read and a write of one
  // word at the same edge are taken as a collision. Both then return X.
  assign collision = ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in;

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !collision && !(^raddr_in === 1'bx))
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

  // Write port, bits where the mask is set
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !collision && !(^waddr_in === 1'bx))
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0 && !(^waddr_in === 1'bx))
      memory[waddr_in] <= 'x;
    else if (wen_in !== 1'b0)
      memory <= '{default: 'x};
  end

  // Collisions are judged from the first edge at which both ports are idle,
  // so the power-up state of the enables before reset acts is not judged.
  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0)
      armed <= 1'b1;
  end

  a_read_write_collision: assert property (
    @(posedge rclk) !(armed && collision)
  ) else $error("fakeregfile_128x64 %m: read and write of address %0d at the same edge", raddr_in);

  // The collision rule above holds only while both ports share one clock
  // edge, so a write edge without a read-clock edge is flagged.
  always @(posedge wclk) begin
    a_one_clock: assert (rclk === 1'b1)
      else $error("fakeregfile_128x64 %m: write clock edge without a read clock edge");
  end

endmodule
