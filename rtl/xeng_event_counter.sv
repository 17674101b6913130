// ---------------------------------------------------------------------------
// xeng_event_counter.sv: 32-bit wrapping event counter
// ---------------------------------------------------------------------------
module xeng_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] increment,
  output logic [31:0]           count
);

  // The upper half takes its carry from flags that mark how far the lower
  // half is below the wrap, set a cycle ahead, so no carry ripples through
  // all 32 bits in one cycle. Both halves step on the same edge.
  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] step;
  logic        carry;

  assign step = 16'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low  <= 16'd0;
      high <= 16'd0;
    end else begin
      low  <= low + step;
      high <= high + {15'd0, carry};
    end
  end

  if (STEP_WIDTH == 1) begin : gen_single
    logic low_at_last;

    assign carry = increment[0] & low_at_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_at_last <= 1'b0;
      end else begin
        low_at_last <= low == 16'hFFFF - step;
      end
    end
  end else begin : gen_double
    logic low_at_last;
    logic low_before_last;

    // Steps of 0, 1 or 2
    assign carry = ((increment == 2'd1) & low_at_last)
                 | ((increment == 2'd2) & (low_at_last | low_before_last));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_at_last     <= 1'b0;
        low_before_last <= 1'b0;
      end else begin
        low_at_last     <= low == 16'hFFFF - step;
        low_before_last <= low == 16'hFFFE - step;
      end
    end
  end

  assign count = {high, low};

endmodule
