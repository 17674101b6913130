// ---------------------------------------------------------------------------
// xeng_phy_pkg.sv: queues between the testbench and the PHY model
// ---------------------------------------------------------------------------
package xeng_phy_pkg;

  // Receive line, one per clk cycle
  typedef struct packed {
    logic        valid;
    logic        sop;
    logic        sync;
    logic [63:0] data;
  } rx_line_t;

  typedef struct packed {
    rx_line_t    line;
    longint      edge_index;
  } rx_launch_t;

  // Transmit word as captured at the PHY's clock pin
  typedef struct packed {
    logic        valid;
    logic        sop;
    logic [63:0] data;
    longint      edge_index;
  } tx_capture_t;

  // Lines waiting for launch, one popped at every rising edge
  rx_line_t    rx_queue[$];

  // Launched lines with valid or tu_sync set, and captured transmit words
  rx_launch_t  rx_log[$];
  tx_capture_t tx_log[$];

  // Rising edges of clk seen by the model
  longint      edge_count = 0;

  // tu_sync of the line launched at the last edge
  logic        sync_out = 1'b0;

  function automatic void push_line(rx_line_t line);
    rx_queue.push_back(line);
  endfunction

  function automatic int pending_lines();
    return rx_queue.size();
  endfunction

  // ===========================================================================
  // Receive stream builder
  // ===========================================================================
  class xeng_stream;

    // Word slots repeat every five cycles, two words in each at the full rate
    string        pattern;
    int           pattern_phase;
    bit           idle_noise;
    logic [255:0] block_rows [512];

    function new();
      pattern       = "10100";
      pattern_phase = 0;
      idle_noise    = 1'b1;
      foreach (block_rows[r])
        block_rows[r] = '0;
    endfunction

    // Idle lines carry noise, and sometimes rx_sop without rx_valid
    function rx_line_t idle_line();
      rx_line_t line = '0;
      if (idle_noise) begin
        line.data = {$urandom, $urandom};
        line.sop  = ($urandom_range(7) == 0);
      end
      return line;
    endfunction

    function void push(rx_line_t line);
      push_line(line);
      pattern_phase = (pattern_phase + 1) % pattern.len();
    endfunction

    function void put_idle(int cycles);
      repeat (cycles)
        push(idle_line());
    endfunction

    // The pattern's period is finished before the extra idle cycles, so the
    // rate limit holds and every later word moves by exactly that many cycles
    function void put_gap(int cycles);
      while (pattern_phase != 0)
        push(idle_line());
      repeat (cycles)
        push_line(idle_line());
    endfunction

    // Waits for the next word slot of the rate pattern
    function void put_word(bit sop, logic [63:0] data);
      rx_line_t line = '0;
      while (pattern[pattern_phase] != "1")
        push(idle_line());
      line.valid = 1'b1;
      line.sop   = sop;
      line.data  = data;
      push(line);
    endfunction

    function void put_sync();
      rx_line_t line = idle_line();
      line.sync = 1'b1;
      push(line);
    endfunction

    function logic [63:0] header_word(bit group, logic [15:0] seq, logic [7:0] sync = 8'hA7);
      logic [63:0] noise = {$urandom, $urandom};
      return {sync, noise[38:0], group, seq};
    endfunction

    function logic [63:0] payload_word(bit group, int n);
      int t = n / 16;
      int c = (n / 2) % 8;
      int w = n % 2;
      return block_rows[t * 8 + c][128 * group + 64 * w +: 64];
    endfunction

    function void put_body(bit group, int words, int sync_before = -1);
      for (int n = 0; n < words; n++) begin
        if (n == sync_before)
          put_sync();
        put_word(1'b0, n < 1024 ? payload_word(group, n) : {$urandom, $urandom});
      end
    endfunction

    function void put_packet(bit group, logic [15:0] seq, int words = 1024,
                                       int sync_before = -1, logic [7:0] sync = 8'hA7);
      put_word(1'b1, header_word(group, seq, sync));
      put_body(group, words, sync_before);
    endfunction

    function void put_block(logic [15:0] seq);
      put_packet(1'b0, seq);
      put_packet(1'b1, seq);
    endfunction

    // Sample patterns
    function void random_block();
      for (int k = 0; k < 4096; k++)
        block_rows[k / 8][32 * (k % 8) +: 32] = $urandom;
    endfunction

    function void constant_block(logic [7:0] value);
      foreach (block_rows[r])
        block_rows[r] = {32{value}};
    endfunction

    // Each input takes one corner of the range for the whole block
    function logic [7:0] corner(int pick);
      case (pick % 4)
        0:       return 8'h88;
        1:       return 8'h87;
        2:       return 8'h78;
        default: return 8'h77;
      endcase
    endfunction

    function void corner_block(bit per_sample);
      int pick [256];
      foreach (pick[k])
        pick[k] = $urandom_range(3);
      for (int k = 0; k < 16384; k++)
        block_rows[k / 32][8 * (k % 32) +: 8] = corner(per_sample ? $urandom_range(3) : pick[k % 256]);
    endfunction

  endclass

endpackage
