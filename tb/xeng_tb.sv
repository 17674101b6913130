// ---------------------------------------------------------------------------
// xeng_tb.sv: self-checking top-level testbench
// ---------------------------------------------------------------------------
module xeng_tb;

  import xeng_phy_pkg::*;
  import xeng_ref_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATE   = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_STATION = 12'h040;
  localparam logic [31:0] ID_VALUE     = 32'h5845_4E47;

  localparam int APB_WAIT_LIMIT = 64;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real    period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  logic   clk     = 1'b0;
  logic   pclk    = 1'b0;
  logic   rst_n   = 1'b1;
  logic   presetn = 1'b1;
  longint pclk_edges = 0;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    #0.2;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // pclk is offset so that its edges rarely meet those of clk
  initial begin
    #2.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tu_sync;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_out;

  assign tu_sync = sync_out;

  xeng_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tu_sync     (tu_sync),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Reference model feed
  // ===========================================================================
  xeng_reference model  = new();
  xeng_stream    stream = new();

  bit     core_held        = 1'b1;
  longint accept_from_edge = 0;
  longint release_edge     = 0;
  longint fall_edge        = 0;
  longint fall_pclk_edge   = 0;

  function automatic void service();
    rx_launch_t launch;
    while (rx_log.size() > 0) begin
      launch = rx_log.pop_front();
      if (core_held || launch.edge_index < accept_from_edge)
        continue;
      model.receive_word(launch.line, launch.edge_index);
      if (launch.line.sync)
        model.receive_sync(launch.edge_index);
    end
    while (tx_log.size() > 0)
      model.transmit_word(tx_log.pop_front());
  endfunction

  always @(negedge clk)
    service();

  // rst_n falls at a falling clk edge
  task automatic core_reset_assert();
    @(negedge clk);
    service();
    rst_n          = 1'b0;
    core_held      = 1'b1;
    fall_edge      = edge_count;
    fall_pclk_edge = pclk_edges;
    model.receive_reset();
    model.transmit_core_reset(edge_count);
  endtask

  // Called at a falling clk edge: edge 1 is the next rising edge
  function automatic void core_reset_release_now();
    service();
    rst_n            = 1'b1;
    core_held        = 1'b0;
    release_edge     = edge_count;
    accept_from_edge = edge_count + 3;
    model.transmit_core_release();
  endfunction

  // ===========================================================================
  // Station number
  // ===========================================================================
  localparam real    PCLK_NS       = 10.0;
  localparam real    FIRST_CLK_NS  = 0.2;
  localparam real    FIRST_PCLK_NS = 2.3;
  localparam real    EDGE_GUARD_NS = 0.02;
  localparam longint NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;

  // The resend has surely loaded the core's copy this long after rst_n
  // rises: the reset flag clears within five pclk edges, and the handshake
  // takes two more.
  localparam real    RESEND_NS     = 200.0;

  function automatic real clk_edge_ns(longint edge_index);
    return FIRST_CLK_NS + real'(edge_index - 1) * period_ns;
  endfunction

  function automatic real pclk_edge_ns(longint pclk_index);
    return FIRST_PCLK_NS + real'(pclk_index - 1) * PCLK_NS;
  endfunction

  // Index of the pclk edge at a time, or of the first one after it
  function automatic longint pclk_edge_index(real time_ns);
    return longint'($ceil((time_ns - FIRST_PCLK_NS) / PCLK_NS - 0.001)) + 1;
  endfunction

  // First clk edge later than a time
  function automatic longint clk_edge_after(real time_ns);
    longint edge_index = longint'($floor((time_ns - FIRST_CLK_NS) / period_ns)) + 1;
    while (edge_index > 1 && clk_edge_ns(edge_index - 1) > time_ns)
      edge_index--;
    while (clk_edge_ns(edge_index) <= time_ns)
      edge_index++;
    return edge_index;
  endfunction

  // The edge numbering of the PHY model against the clock's own times
  longint clk_edges = 0;
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges % 1024 == 1 && ($realtime - clk_edge_ns(clk_edges) > 0.0005 || clk_edge_ns(clk_edges) - $realtime > 0.0005))
      fail($sformatf("bench: clk edge %0d at %.3f ns, expected at %.3f ns", clk_edges, $realtime, clk_edge_ns(clk_edges)));
  end

  // Unhindered, the request rises at S + 2 and the core loads its copy at the
  // third clk edge after that, so headers rising from the next edge on carry
  // the number. A clk edge within the guard of the request may take it or not.
  function automatic void predict_load(real setup_ns, output longint may_edge, output longint must_edge);
    real    request_ns = setup_ns + 2.0 * PCLK_NS;
    longint first      = clk_edge_after(request_ns);
    may_edge  = first + 3;
    must_edge = first + 3;
    if (clk_edge_ns(first - 1) > request_ns - EDGE_GUARD_NS)
      may_edge--;
    if (clk_edge_ns(first) < request_ns + EDGE_GUARD_NS)
      must_edge++;
  endfunction

  // STATION as written, and the write in progress
  logic [6:0] station_value    = '0;
  bit         station_written  = 1'b0;
  bit         station_pending  = 1'b0;
  int         station_index    = 0;
  bit         station_precise  = 1'b0;
  bit         station_disturbed = 1'b0;
  bit         station_in_reset = 1'b0;
  bit         station_core_low = 1'b0;
  real        station_setup_ns = 0.0;
  real        station_end_ns   = -1.0e9;
  bit         station_end_own  = 1'b1;
  longint     resend_must_edge = 0;
  bit         station_near_reset = 1'b0;
  real        rst_fall_ns      = -1.0e9;
  real        rst_rise_ns      = -1.0e9;
  real        presetn_rise_ns  = -1.0e9;
  int         station_waits [16] = '{default: 0};

  // With both resets long settled and the last write ended by its own
  // handshake, the spec's steps fix the edge at which the core loads
  function automatic bit station_unhindered(real setup_ns);
    return rst_n === 1'b1 && setup_ns >= rst_rise_ns + RESEND_NS + 3.0 * PCLK_NS &&
           presetn === 1'b1 && setup_ns >= presetn_rise_ns + 6.0 * PCLK_NS &&
           (station_end_own || setup_ns >= station_end_ns + 4.0 * PCLK_NS);
  endfunction

  function automatic void station_setup(logic [6:0] value, real setup_ns);
    longint may_edge;
    longint must_edge;

    station_value     = value;
    station_written   = 1'b1;
    station_pending   = 1'b1;
    station_setup_ns  = setup_ns;
    station_disturbed = 1'b0;
    station_precise   = station_unhindered(setup_ns);
    station_core_low  = rst_n !== 1'b1;
    station_in_reset  = rst_n === 1'b0 && setup_ns >= rst_fall_ns + 4.0 * PCLK_NS;
    station_near_reset = station_core_low || setup_ns < rst_fall_ns + 4.0 * PCLK_NS;
    if (station_precise)
      predict_load(setup_ns, may_edge, must_edge);
    else begin
      may_edge  = clk_edge_after(setup_ns);
      must_edge = NEVER;
    end
    station_index = model.station_step({1'b1, value}, may_edge, must_edge);
  endfunction

  // A write near a core reset ends at R, the third pclk edge after rst_n
  // falls, or at once, and the resend carries its value. Other writes end
  // after their own handshake, behind a resend at most.
  function automatic void station_end(real end_ns, int waits, bit error);
    longint end_edge   = clk_edge_after(end_ns);
    longint setup_pclk = pclk_edge_index(station_setup_ns);
    longint end_pclk   = pclk_edge_index(end_ns);
    longint last_pclk  = pclk_edge_index(rst_fall_ns) + 3;

    station_pending = 1'b0;
    station_end_ns  = end_ns;
    station_end_own = !station_disturbed && !station_near_reset;
    if (error)
      fail($sformatf("STATION write of %02h set up at %.3f ns ended with pslverr", station_value, station_setup_ns));
    if (station_in_reset && waits != 0)
      fail($sformatf("STATION write set up at %.3f ns while the core is in reset took %0d wait states, expected none",
                     station_setup_ns, waits));
    if (station_disturbed || station_near_reset) begin
      if (end_pclk > setup_pclk + 1 && end_pclk > last_pclk)
        fail($sformatf("STATION write set up at %.3f ns, with rst_n falling at %.3f ns, ended at %.3f ns, after R",
                       station_setup_ns, rst_fall_ns, end_ns));
    end else if (station_precise) begin
      if (waits < 16)
        station_waits[waits]++;
      if (waits != 5)
        fail($sformatf("STATION write set up at %.3f ns took %0d wait states, expected 5", station_setup_ns, waits));
      if (end_edge <= model.station_steps[station_index].must_edge - 1)
        fail($sformatf("STATION write set up at %.3f ns ended at %.3f ns, before the core can load at edge %0d",
                       station_setup_ns, end_ns, model.station_steps[station_index].must_edge - 1));
    end else begin
      if (waits > 11)
        fail($sformatf("STATION write set up at %.3f ns took %0d wait states, expected at most 11", station_setup_ns, waits));
      model.station_steps[station_index].must_edge = end_edge > resend_must_edge ? end_edge : resend_must_edge;
    end
  endfunction

  // The copy clears within two clk edges, and no write in flight is sure to land
  always @(negedge rst_n) begin : core_fall
    longint fall_edge;
    fall_edge   = clk_edge_after($realtime);
    rst_fall_ns = $realtime;
    foreach (model.station_steps[i])
      if (model.station_steps[i].value[7] && model.station_steps[i].must_edge > fall_edge)
        model.station_steps[i].must_edge = NEVER;
    void'(model.station_step(8'h00, fall_edge + 1, fall_edge + 2));
    if (station_pending)
      station_disturbed = 1'b1;
  end

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    if (station_written) begin
      resend_must_edge = clk_edge_after($realtime + RESEND_NS);
      void'(model.station_step({1'b1, station_value}, clk_edge_after($realtime), resend_must_edge));
    end
  end

  // presetn at or before L + 1 keeps the request low, and after it the
  // request has been high for a pclk cycle, so the core loads as planned
  always @(negedge presetn) begin : apb_fall
    real    first_edge_ns;
    longint now_edge;
    first_edge_ns = pclk_edge_ns(pclk_edges + 1);
    now_edge      = clk_edge_after($realtime);

    if (station_pending) begin
      if (station_precise && !station_disturbed && first_edge_ns <= station_setup_ns + 2.0 * PCLK_NS + EDGE_GUARD_NS) begin
        model.station_steps[station_index].may_edge  = NEVER;
        model.station_steps[station_index].must_edge = NEVER;
      end else if (!(station_precise && !station_disturbed))
        model.station_steps[station_index].must_edge = NEVER;
      station_pending = 1'b0;
      station_end_own = 1'b0;
      station_end_ns  = $realtime;
    end
    foreach (model.station_steps[i])
      if (model.station_steps[i].value[7] && model.station_steps[i].must_edge > now_edge)
        model.station_steps[i].must_edge = NEVER;
    station_value   = '0;
    station_written = 1'b0;
  end

  always @(posedge presetn)
    presetn_rise_ns = $realtime;

  // ===========================================================================
  // APB master and checks
  // ===========================================================================
  bit     apb_in_access = 1'b0;
  longint apb_done_pclk = 0;

  // pready is low while the APB logic is in reset
  int apb_reset_edges = 0;
  always @(posedge pclk)
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
  always @(negedge pclk)
    if (!presetn && apb_reset_edges >= 2 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high at %0t while presetn is low", $time));

  // pslverr is high only in the last cycle of a transfer that ends in error.
  // Nothing is judged before presetn has first acted.
  bit apb_reset_seen = 1'b0;
  always @(negedge pclk) begin
    if (!presetn)
      apb_reset_seen = 1'b1;
    if (apb_reset_seen && apb_pslverr !== 1'b0 && !(apb_psel && apb_penable && apb_pready === 1'b1))
      fail($sformatf("apb_pslverr %b at %0t outside the last cycle of a transfer (psel %b penable %b pready %b)",
                     apb_pslverr, $time, apb_psel, apb_penable, apb_pready));
  end

  // Signals change 1 ns after a rising edge, so the design never samples
  // them in the step in which they change. The setup phase starts at once.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
    rdata       = '0;
    error       = 1'b0;
    waits       = 0;
    aborted     = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : $urandom;
    @(posedge pclk);
    if (write && address[11:2] == ADDR_STATION[11:2])
      station_setup(wdata[6:0], $realtime);
    #1.0;
    apb_penable   = 1'b1;
    apb_in_access = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted       = 1'b1;
        apb_in_access = 1'b0;
        return;
      end
      if (apb_pready === 1'b1) begin
        apb_done_pclk = pclk_edges + 1;
        rdata         = apb_prdata;
        error         = apb_pslverr;
        @(posedge pclk);
        if (write && address[11:2] == ADDR_STATION[11:2])
          station_end($realtime, waits, error);
        #1.0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_in_access = 1'b0;
        return;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("apb_pready not seen within %0d wait states (address %03h)", APB_WAIT_LIMIT, address));
      @(posedge pclk);
    end
  endtask

  // One process runs every transfer, so the transfer code exists once
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  bit          request_at_edge;
  int          requests_made   = 0;
  int          requests_served = 0;
  logic [31:0] reply_rdata;
  bit          reply_error;
  int          reply_waits;
  bit          reply_aborted;

  initial
    forever begin
      wait (requests_made != requests_served);
      if (request_at_edge) begin
        @(posedge pclk);
        #1.0;
      end
      apb_transfer(request_write, request_address, request_wdata,
                   reply_rdata, reply_error, reply_waits, reply_aborted);
      requests_served = requests_made;
    end

  // With at_edge set the setup phase starts 1 ns after the next rising edge
  task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input bit at_edge, output logic [31:0] rdata, output bit error,
                          output int waits, output bit aborted);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_at_edge = at_edge;
    requests_made++;
    wait (requests_served == requests_made);
    rdata   = reply_rdata;
    error   = reply_error;
    waits   = reply_waits;
    aborted = reply_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          output bit error, output int waits);
    bit aborted;
    apb_call(1'b0, address, '0, 1'b1, rdata, error, waits, aborted);
    if (aborted)
      fail($sformatf("read of %03h cut by presetn", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           output bit error, output int waits);
    logic [31:0] unused;
    bit          aborted;
    apb_call(1'b1, address, wdata, 1'b1, unused, error, waits, aborted);
    if (aborted)
      fail($sformatf("write of %03h cut by presetn", address));
  endtask

  // Registers in the pclk domain answer with no wait state. A wait state is
  // reported at the end of the run, so the rest of the run still checks.
  string wait_fault = "";

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input bit expect_error, input bit no_wait, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_read(address, data, error, waits);
    if (data !== expected || error !== expect_error)
      fail($sformatf("%s: read of %03h returned %08h pslverr %0b, expected %08h pslverr %0b",
                     what, address, data, error, expected, expect_error));
    if (no_wait && waits != 0 && wait_fault == "")
      wait_fault = $sformatf("%s: read of %03h took %0d wait states, expected none", what, address, waits);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata,
                              input bit expect_error, input string what);
    bit error;
    int waits;
    apb_write(address, wdata, error, waits);
    if (error !== expect_error)
      fail($sformatf("%s: write of %08h to %03h ended with pslverr %0b, expected %0b",
                     what, wdata, address, error, expect_error));
  endtask

  // A snapshot is taken somewhere in the access, a few cycles behind the port
  function automatic void check_live_value(int index, logic [31:0] data, longint first_edge,
                                           longint last_edge, string what);
    int low  = model.count_at(index, first_edge - 100);
    int high = model.count_at(index, last_edge + 80);
    if (data < low || data > high)
      fail($sformatf("%s: %s read %0d, expected %0d to %0d", what, counter_name(index), data, low, high));
  endfunction

  task automatic check_counter_live(int index, string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    longint      first_edge = edge_count;
    longint      last_edge;
    apb_read(counter_address(index), data, error, waits);
    last_edge = edge_count;
    if (error)
      fail($sformatf("%s: read of %s ended with pslverr", what, counter_name(index)));
    repeat (80) @(negedge clk);
    check_live_value(index, data, first_edge, last_edge, what);
  endtask

  task automatic check_counters_final(string what);
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_read(counter_address(i), 32'(model.count[i]), 1'b0, 1'b0, $sformatf("%s %s", what, counter_name(i)));
    expect_read(ADDR_STATUS, 32'h0, 1'b0, 1'b0, $sformatf("%s STATUS", what));
  endtask

  function automatic void expect_counts(int blocks, int overruns, int orphans, int malformed,
                                        int discards, int seq_gaps);
    int expected [NUM_COUNTERS];
    expected = '{blocks, 2 * blocks, overruns, orphans, malformed, discards, seq_gaps};
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (model.count[i] != expected[i])
        fail($sformatf("bench: reference %s is %0d, the stimulus was built for %0d",
                       counter_name(i), model.count[i], expected[i]));
  endfunction

  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    int          waits;
    for (int i = 0; i < 100; i++) begin
      apb_read(ADDR_STATE, data, error, waits);
      if (error)
        fail("STATE read ended with pslverr");
      if (data[0] == 1'b0)
        return;
    end
    fail("STATE.core_in_reset still 1 after 100 reads");
  endtask

  // ===========================================================================
  // Waiting
  // ===========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_headers(int headers);
    while (model.header_edges.size() < headers)
      @(negedge clk);
  endtask

  task automatic wait_stream_sent();
    while (pending_lines() > 0)
      @(negedge clk);
  endtask

  // Every expected frame out, then a quiet spell in which no frame may start
  task automatic wait_frames_done(int timeout_cycles, int quiet_cycles = 2000);
    int cycles = 0;
    wait_stream_sent();
    @(negedge clk);
    while (model.frames_pending() > 0 || model.tx_in_frame) begin
      @(negedge clk);
      cycles++;
      if (cycles > timeout_cycles)
        fail($sformatf("%0d expected frames still missing after %0d cycles", model.frames_pending(), cycles));
    end
    wait_cycles(quiet_cycles);
    if (model.tx_in_frame || model.frames_pending() > 0)
      fail("a frame started after the last expected one");
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================
  task automatic apb_reset_release_only();
    model.receive_reset();
    model.scoreboard_reset();

    // The resets must fall in the low phase of clk, clear of its next rising
    // edge, because the model counts the fall of tx_valid from edge_count
    #0.1;
    if (clk !== 1'b0 || clk_edge_ns(edge_count + 1) - $realtime < EDGE_GUARD_NS)
      fail($sformatf("bench: resets fall at %.3f ns, outside the low phase of clk ahead of edge %0d at %.3f ns",
                     $realtime, edge_count + 1, clk_edge_ns(edge_count + 1)));
    rst_n     = 1'b0;
    presetn   = 1'b0;
    core_held = 1'b1;
    model.transmit_core_reset(edge_count);
    repeat (3) @(posedge pclk);
    #(0.2 * PCLK_NS);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  task automatic start_up();
    apb_reset_release_only();
    @(negedge clk);
    core_reset_release_now();
  endtask

  // ===========================================================================
  // test=workload: full rate random blocks and the throughput figure
  // ===========================================================================
  localparam int WINDOW_FIRST  = 2;
  localparam int WINDOW_BLOCKS = 8;
  localparam int SLOT_CYCLES   = 40;

  // Two packets of 1,025 words at two words in five cycles
  localparam int BLOCK_CYCLES  = 5125;

  bit traffic_done = 1'b0;
  bit reader_done  = 1'b0;

  // The slot counter starts with the core reset, and a received word enters
  // the core a fixed number of cycles after its launch edge (edge 3 is the
  // first received). The counter therefore reads (launch edge - edge 1 + k)
  // mod 40 when a word arrives, for a constant k of the design, and a block
  // completing at each of the 40 values below meets every phase of it.
  function automatic int slot_phase(longint launch_edge);
    return int'((launch_edge - (release_edge + 1)) % SLOT_CYCLES);
  endfunction

  task automatic run_workload();
    logic [15:0] seq = 16'hFFFA;
    int          blocks = 0;
    int          missing = SLOT_CYCLES;
    int          gap;
    longint      last_edge = 0;
    bit          planned [SLOT_CYCLES];
    bit          seen [SLOT_CYCLES];
    longint      cycles;
    real         msps;

    start_up();
    wait_core_ready();

    // The stream is built at one falling edge, so queue line n is launched
    // at edge edge_count + n + 1
    @(negedge clk);
    foreach (planned[p])
      planned[p] = 1'b0;

    // Blocks in the throughput window follow back to back. Those before it
    // take one idle cycle more, so they complete at phases of other residues
    // mod 5, and those after it take the fewest extra idle cycles that reach
    // a phase not yet planned. Sequence numbers wrap inside the run.
    while (blocks <= WINDOW_FIRST + WINDOW_BLOCKS || missing > 0) begin
      gap = 0;
      if (blocks > 0 && blocks <= WINDOW_FIRST)
        gap = 1;
      else if (blocks > WINDOW_FIRST + WINDOW_BLOCKS)
        while (planned[slot_phase(last_edge + BLOCK_CYCLES + gap)])
          gap++;
      stream.put_gap(gap);
      stream.random_block();
      stream.put_block(seq + 16'(blocks));

      if (blocks > 0 && edge_count + pending_lines() != last_edge + BLOCK_CYCLES + gap)
        fail($sformatf("bench: block %0d ends at edge %0d, planned for %0d",
                       blocks, edge_count + pending_lines(), last_edge + BLOCK_CYCLES + gap));
      last_edge = edge_count + pending_lines();
      if (!planned[slot_phase(last_edge)])
        missing--;
      planned[slot_phase(last_edge)] = 1'b1;
      blocks++;
    end

    fork
      begin
        while (!traffic_done) begin
          check_counter_live($urandom_range(NUM_COUNTERS - 1), "workload live");
          repeat (200) @(posedge pclk);
        end
        reader_done = 1'b1;
      end
    join_none

    wait_frames_done(20000);
    traffic_done = 1'b1;
    while (!reader_done)
      @(negedge clk);
    expect_counts(blocks, 0, 0, 0, 0, 0);

    // Completion phases as the reference model received them
    foreach (seen[p])
      seen[p] = 1'b0;
    foreach (model.count_log[i])
      if (model.count_log[i].index == BLOCKS)
        seen[slot_phase(model.count_log[i].edge_index)] = 1'b1;
    foreach (seen[p])
      if (!seen[p])
        fail($sformatf("bench: no block completed at phase %0d of the slot counter", p));
    $display("workload: %0d blocks completed at all %0d phases of the slot counter", blocks, SLOT_CYCLES);

    // Eight blocks repeat the phase of the input against the slot counter
    cycles = model.header_edges[2 * (WINDOW_FIRST + WINDOW_BLOCKS)] - model.header_edges[2 * WINDOW_FIRST];
    msps   = real'(2 * WINDOW_BLOCKS * 256) * 1000.0 / (real'(cycles) * period_ns);
    $display("workload: %0d frames between the headers at edges %0d and %0d",
             2 * WINDOW_BLOCKS, model.header_edges[2 * WINDOW_FIRST], model.header_edges[2 * (WINDOW_FIRST + WINDOW_BLOCKS)]);
    $display("FIGURE throughput_msps %.2f", msps);

    // The floor is 106.0 Msamples/s at 941 ps, taken per clk cycle, so that
    // it follows the period: 119.74 at 833 ps
    if (msps * period_ns < 106.0 * 0.941)
      fail($sformatf("throughput %.2f Msamples/s is under %.2f", msps, 106.0 * 0.941 / period_ns));

    wait_cycles(400);
    check_counters_final("workload");
  endtask

  // ===========================================================================
  // test=core_reset: rst_n alone in mid-traffic
  // ===========================================================================
  task automatic run_core_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    longint      done_pclk;
    bit          pending_done;
    rx_line_t    line;

    start_up();
    wait_core_ready();
    for (int b = 0; b < 4; b++) begin
      stream.random_block();
      stream.put_block(16'd100 + 16'(b));
    end

    // Mid-frame of seq 101 round 0, with seq 102 filling
    wait_headers(3);
    wait_cycles(300);

    // A counter read pending when rst_n falls
    pending_done = 1'b0;
    fork
      begin
        apb_call(1'b0, counter_address(BLOCKS), '0, 1'b1, data, error, waits, aborted);
        pending_done = 1'b1;
      end
    join_none
    while (!apb_in_access)
      @(negedge clk);
    wait_cycles(3);
    core_reset_assert();
    if (!model.tx_in_frame)
      fail("bench: no frame in progress when rst_n fell");
    if (pending_done || !apb_in_access)
      fail("bench: the counter read ended before rst_n fell");
    while (!pending_done)
      @(negedge clk);
    done_pclk = apb_done_pclk;
    $display("core_reset: read pending at rst_n fall ended %0d pclk edges later, data %0d pslverr %0b",
             done_pclk - fall_pclk_edge, data, error);
    if (done_pclk - fall_pclk_edge > 3) begin
      if (!error || data !== 32'h0)
        fail($sformatf("read pending at rst_n fall ended %0d pclk edges later with %08h pslverr %0b, expected pslverr and 0",
                       done_pclk - fall_pclk_edge, data, error));
    end else if (!error && data != 32'd2)
      fail($sformatf("read ending just after rst_n fell returned %0d, expected 2 or pslverr", data));

    // Core-domain accesses end at once with an error
    repeat (6) @(posedge pclk);
    expect_read(ADDR_STATE, 32'h1, 1'b0, 1'b0, "core reset STATE");
    expect_read(counter_address(BLOCKS), 32'h0, 1'b1, 1'b1, "core reset BLOCKS");
    expect_read(counter_address(FRAMES), 32'h0, 1'b1, 1'b1, "core reset FRAMES");
    expect_read(ADDR_STATUS, 32'h0, 1'b1, 1'b1, "core reset STATUS");
    expect_write(counter_address(BLOCKS), 32'h5, 1'b1, "core reset BLOCKS");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b0, "core reset CTRL");

    // Idle lines ahead of the release
    while (edge_count - fall_edge < 600)
      @(negedge clk);
    rx_queue.delete();
    stream.idle_noise = 1'b0;
    stream.put_idle(12);
    stream.idle_noise = 1'b1;
    wait_stream_sent();
    @(negedge clk);

    // Edge 2 carries a header that must be ignored, edge 3 the first packet
    stream.random_block();
    stream.push('0);
    line       = '0;
    line.valid = 1'b1;
    line.sop   = 1'b1;
    line.data  = stream.header_word(1'b0, 16'h0BAD);
    stream.push(line);
    line.data  = stream.header_word(1'b0, 16'd200);
    stream.push(line);
    stream.idle_noise = 1'b0;
    stream.put_idle(3);
    stream.idle_noise = 1'b1;
    stream.pattern_phase = 0;
    stream.put_body(1'b0, 1024);
    stream.put_packet(1'b1, 16'd200);
    core_reset_release_now();
    for (int b = 1; b < 3; b++) begin
      stream.random_block();
      stream.put_block(16'd200 + 16'(b));
    end

    // Counters read their reset value in the access after STATE clears
    wait_core_ready();
    expect_read(counter_address(BLOCKS), 32'h0, 1'b0, 1'b0, "first read after core reset");
    expect_read(counter_address(MALFORMED), 32'h0, 1'b0, 1'b0, "second read after core reset");

    wait_frames_done(20000);
    expect_counts(3, 0, 0, 0, 0, 0);
    check_counters_final("core reset");

    // Reads answered by the core just before rst_n falls, with pulses of
    // three clk cycles and of 200, falling 13 to 41 ns after the edge that
    // sees the setup phase: each ends with its value from before the reset,
    // or with apb_pslverr and 0
    for (int i = 0; i < 32; i++) begin
      int expected;
      put_bad_headers(1 + i);
      wait_stream_sent();
      wait_cycles(20);
      expected     = model.count[MALFORMED];
      pending_done = 1'b0;
      fork
        begin
          apb_call(1'b0, counter_address(MALFORMED), '0, 1'b1, data, error, waits, aborted);
          pending_done = 1'b1;
        end
      join_none
      wait (apb_in_access);
      #(12.0 + 0.85 * real'(i));
      core_reset_assert();
      repeat (i % 2 == 1 ? 3 : 200) @(negedge clk);
      core_reset_release_now();
      while (!pending_done)
        @(negedge clk);
      if (error ? data !== 32'h0 : data !== 32'(expected))
        fail($sformatf("read of MALFORMED at %0d ended %0d pclk edges after rst_n fell, with %08h pslverr %0b",
                       expected, apb_done_pclk - fall_pclk_edge, data, error));
      repeat (8) @(posedge pclk);
      wait_core_ready();
    end
    check_counters_final("core reset, reads across rst_n");
  endtask

  // ===========================================================================
  // test=apb_reset: presetn alone in mid-traffic
  // ===========================================================================
  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    bit          pending_done;
    longint      first_edge;

    start_up();
    wait_core_ready();
    for (int b = 0; b < 4; b++) begin
      stream.random_block();
      stream.put_block(16'd300 + 16'(b));
    end
    wait_headers(2);
    wait_cycles(200);

    // presetn falls in the wait states of a counter read
    pending_done = 1'b0;
    fork
      begin
        apb_call(1'b0, counter_address(FRAMES), '0, 1'b1, data, error, waits, aborted);
        pending_done = 1'b1;
      end
    join_none
    while (!apb_in_access)
      @(negedge clk);
    @(negedge pclk);
    #(0.2 * PCLK_NS);
    if (!apb_in_access)
      fail("bench: the counter read ended before presetn fell");
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    while (!pending_done)
      @(negedge clk);
    if (!aborted)
      fail("the counter read was not cut by presetn");
    repeat (5) @(posedge pclk);

    // Setup phase in the cycle in which presetn rises
    #(0.3 * PCLK_NS);
    presetn    = 1'b1;
    first_edge = edge_count;
    apb_call(1'b0, counter_address(BLOCKS), '0, 1'b0, data, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("read set up as presetn rose ended with pslverr %0b aborted %0b", error, aborted));
    repeat (80) @(negedge clk);
    check_live_value(BLOCKS, data, first_edge, edge_count - 80, "read set up as presetn rose");

    // Setup phase in the first full cycle after presetn rises
    repeat (20) @(posedge pclk);
    #(0.4 * PCLK_NS);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(0.6 * PCLK_NS);
    presetn = 1'b1;
    first_edge = edge_count;
    apb_call(1'b0, counter_address(FRAMES), '0, 1'b1, data, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("read set up after presetn rose ended with pslverr %0b aborted %0b", error, aborted));
    repeat (80) @(negedge clk);
    check_live_value(FRAMES, data, first_edge, edge_count - 80, "read set up after presetn rose");

    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b0, "CTRL after APB reset");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, 1'b0, "ID after APB reset");
    check_counter_live(BLOCKS, "after APB reset");

    wait_frames_done(20000);
    expect_counts(4, 0, 0, 0, 0, 0);
    check_counters_final("APB reset");
  endtask

  // ===========================================================================
  // test=sync: tu_sync inside packets, between them and during frames
  // ===========================================================================
  task automatic run_sync();
    start_up();
    wait_core_ready();
    stream.pattern = "11000";

    stream.random_block();
    stream.put_block(16'd5);

    // Inside a group-0 packet: its set is discarded and its partner orphaned
    stream.random_block();
    stream.put_packet(1'b0, 16'd6, 1024, 300);
    stream.put_packet(1'b1, 16'd6);
    stream.put_idle(100);

    // The sequence check restarts
    stream.random_block();
    stream.put_block(16'd100);
    stream.random_block();
    stream.put_block(16'd101);
    stream.random_block();
    stream.put_block(16'd103);

    // Group 0 complete and waiting
    stream.random_block();
    stream.put_packet(1'b0, 16'd104);
    stream.put_idle(50);
    stream.put_sync();
    stream.put_packet(1'b1, 16'd104);

    stream.random_block();
    stream.put_block(16'd7);

    // Inside a group-1 packet
    stream.random_block();
    stream.put_packet(1'b0, 16'd8);
    stream.put_packet(1'b1, 16'd8, 1024, 500);

    // No set filling, a frame in progress
    stream.random_block();
    stream.put_block(16'd9);
    stream.put_idle(3000);
    stream.put_sync();
    stream.random_block();
    stream.put_block(16'd10);
    stream.random_block();
    stream.put_block(16'd11);

    wait_frames_done(20000);
    expect_counts(8, 0, 2, 0, 3, 1);
    check_counters_final("sync");
  endtask

  // ===========================================================================
  // test=apb: registers, errors and rx_enable
  // ===========================================================================
  task automatic run_apb();
    logic [31:0] data;
    bit          error;
    int          waits;
    logic [11:0] unmapped [7] = '{12'h00C, 12'h014, 12'h018, 12'h01C, 12'h03C, 12'h100, 12'hFFC};

    apb_reset_release_only();

    // Reset values with the core still in reset
    expect_read(ADDR_ID, ID_VALUE, 1'b0, 1'b1, "reset ID");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b1, "reset CTRL");
    expect_read(ADDR_STATE, 32'h1, 1'b0, 1'b1, "reset STATE");
    expect_read(counter_address(BLOCKS), 32'h0, 1'b1, 1'b1, "BLOCKS in core reset");
    @(negedge clk);
    core_reset_release_now();
    wait_core_ready();
    check_counters_final("reset");

    // Byte lanes are ignored
    expect_read(12'h001, ID_VALUE, 1'b0, 1'b1, "ID at 001");
    expect_read(12'h002, ID_VALUE, 1'b0, 1'b1, "ID at 002");
    expect_read(12'h007, 32'h1, 1'b0, 1'b1, "CTRL at 007");
    expect_read(12'h03B, 32'h0, 1'b0, 1'b0, "SEQ_GAPS at 03B");

    // CTRL keeps bit 0 only
    expect_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h0, 1'b0, 1'b1, "CTRL after writing FFFFFFFE");
    expect_write(12'h006, 32'hFFFF_FFFF, 1'b0, "CTRL at 006");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b1, "CTRL after writing FFFFFFFF");

    // Read-only registers
    expect_write(ADDR_ID, 32'h0, 1'b1, "ID");
    expect_write(ADDR_STATE, 32'h1, 1'b1, "STATE");
    expect_write(ADDR_STATUS, 32'h7, 1'b1, "STATUS");
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_write(counter_address(i), 32'hFFFF_FFFF, 1'b1, counter_name(i));
    expect_read(ADDR_ID, ID_VALUE, 1'b0, 1'b1, "ID after a write");
    expect_read(ADDR_STATE, 32'h0, 1'b0, 1'b1, "STATE after a write");
    check_counters_final("after read-only writes");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1'b1, 1'b0, "unmapped");
      expect_write(unmapped[i], 32'h1, 1'b1, "unmapped");
    end
    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b1, "CTRL after unmapped writes");

    // APB reset returns CTRL to 1
    expect_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(0.5 * PCLK_NS);
    presetn = 1'b1;
    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b0, "CTRL after APB reset");

    // Packets are ignored while rx_enable is 0
    expect_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    wait_cycles(20);
    model.rx_enable = 1'b0;
    stream.random_block();
    stream.put_block(16'd1);
    wait_stream_sent();
    stream.put_idle(100);
    wait_stream_sent();
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_read(counter_address(i), 32'h0, 1'b0, 1'b0, $sformatf("%s with rx_enable 0", counter_name(i)));

    expect_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    wait_cycles(20);
    model.rx_enable = 1'b1;
    stream.random_block();
    stream.put_block(16'd2);
    stream.random_block();
    stream.put_block(16'd3);

    // One set filling, no frame yet
    wait_cycles(1500);
    apb_read(ADDR_STATUS, data, error, waits);
    if (error || !(data == 32'h1 || data == 32'h2))
      fail($sformatf("STATUS while the first set fills read %08h pslverr %0b, expected one set not free", data, error));

    // One set read, one filling, a frame in progress
    wait_headers(1);
    wait_cycles(200);
    expect_read(ADDR_STATUS, 32'h7, 1'b0, 1'b0, "STATUS during a frame");

    wait_frames_done(20000);

    // rx_enable falls inside a packet, which still completes, and the next
    // block is ignored without moving the expected sequence number
    stream.random_block();
    stream.put_block(16'd4);
    while (pending_lines() > 1200)
      @(negedge clk);
    expect_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    model.rx_enable = 1'b0;
    stream.random_block();
    stream.put_block(16'd5);
    wait_stream_sent();
    stream.put_idle(100);
    wait_stream_sent();
    expect_write(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    wait_cycles(20);
    model.rx_enable = 1'b1;
    stream.random_block();
    stream.put_block(16'd6);

    wait_frames_done(20000);
    expect_counts(4, 0, 0, 0, 0, 1);
    check_counters_final("apb");
  endtask

  // ===========================================================================
  // test=extremes: samples at the ends of their range
  // ===========================================================================
  task automatic run_extremes();
    start_up();
    wait_core_ready();
    stream.pattern = "11000";

    stream.constant_block(8'h88);
    stream.put_block(16'd40);
    stream.constant_block(8'h77);
    stream.put_block(16'd41);
    stream.corner_block(1'b0);
    stream.put_block(16'd42);
    stream.corner_block(1'b1);
    stream.put_block(16'd43);

    wait_frames_done(20000);
    expect_counts(4, 0, 0, 0, 0, 0);
    check_counters_final("extremes");
  endtask

  // ===========================================================================
  // test=packets: bad, short, long and orphaned packets
  // ===========================================================================
  task automatic run_packets();
    start_up();
    wait_core_ready();

    stream.random_block();
    stream.put_block(16'd1);

    // Bad sync
    stream.put_packet(1'b0, 16'd2, 1024, -1, 8'h5A);

    // Long group 1
    stream.random_block();
    stream.put_packet(1'b0, 16'd2);
    stream.put_packet(1'b1, 16'd2, 1030);

    // Short group 0 takes its partner with it
    stream.random_block();
    stream.put_packet(1'b0, 16'd3, 500);
    stream.put_packet(1'b1, 16'd3);

    // A second group 0 reuses the set of the first
    stream.random_block();
    stream.put_packet(1'b0, 16'd4);
    stream.random_block();
    stream.put_block(16'd5);

    // Group 1 with no group 0
    stream.put_packet(1'b1, 16'd6);

    // Sequence gap, then a group 1 of another number
    stream.random_block();
    stream.put_packet(1'b0, 16'd9);
    stream.put_packet(1'b1, 16'd8);
    stream.put_packet(1'b1, 16'd9);

    // Short group 1
    stream.random_block();
    stream.put_packet(1'b0, 16'd10);
    stream.put_packet(1'b1, 16'd10, 1000);
    stream.random_block();
    stream.put_block(16'd11);

    // Long group 0
    stream.random_block();
    stream.put_packet(1'b0, 16'd12, 1030);
    stream.put_packet(1'b1, 16'd12);

    // A bad header that cuts a packet short counts twice in one cycle
    stream.random_block();
    stream.put_packet(1'b0, 16'd13, 700);
    stream.put_packet(1'b0, 16'd13, 1024, -1, 8'h00);
    stream.random_block();
    stream.put_block(16'd14);

    // A group 0 repeated with its own number replaces the first
    stream.random_block();
    stream.put_packet(1'b0, 16'd15);
    stream.random_block();
    stream.put_block(16'd15);

    // A group 0 cut before its first row takes no set, so the waiting one stays
    stream.random_block();
    stream.put_packet(1'b0, 16'd16);
    stream.put_packet(1'b0, 16'd16, 1);
    stream.put_packet(1'b1, 16'd16);

    wait_frames_done(20000);
    expect_counts(9, 0, 3, 8, 5, 2);
    check_counters_final("packets");
  endtask

  // ===========================================================================
  // test=scan_reset: scan_mode bypasses the reset synchronizers
  // ===========================================================================
  task automatic run_scan_reset();
    scan_mode = 1'b1;
    apb_reset_release_only();

    // rst_n acts directly, so a header launched at edge 1 is received
    @(negedge clk);
    stream.random_block();
    stream.pattern_phase = 0;
    stream.put_block(16'd77);
    core_reset_release_now();
    accept_from_edge = release_edge + 1;

    wait_core_ready();
    wait_frames_done(20000);
    expect_counts(1, 0, 0, 0, 0, 0);
    check_counters_final("scan reset");
  endtask

  // ===========================================================================
  // test=long_count: MALFORMED past 16 bits
  // ===========================================================================
  // Bad headers back to back, one in every cycle, each counted once
  task automatic put_bad_headers(int headers);
    rx_line_t    line = '0;
    logic [7:0]  sync;
    line.valid = 1'b1;
    line.sop   = 1'b1;
    repeat (headers) begin
      do
        sync = 8'($urandom);
      while (sync == 8'hA7);
      line.data = stream.header_word(1'($urandom), 16'($urandom), sync);
      push_line(line);
    end
  endtask

  task automatic check_live_while_sending(string what);
    while (pending_lines() > 0) begin
      check_counter_live(MALFORMED, what);
      repeat (100) @(posedge pclk);
    end
  endtask

  task automatic run_long_count();
    start_up();
    wait_core_ready();

    // Lower half full
    put_bad_headers(65535);
    check_live_while_sending("long count, lower half filling");
    wait_cycles(20);
    expect_read(counter_address(MALFORMED), 32'h0000_FFFF, 1'b0, 1'b0, "MALFORMED at 65535");

    // Carry into the upper half
    put_bad_headers(1);
    wait_stream_sent();
    wait_cycles(20);
    expect_read(counter_address(MALFORMED), 32'h0001_0000, 1'b0, 1'b0, "MALFORMED at 65536");

    // Bad headers count whatever rx_enable is
    expect_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    wait_cycles(20);
    model.rx_enable = 1'b0;
    put_bad_headers(2000);
    check_live_while_sending("long count, upper half set");
    wait_cycles(20);
    expect_read(counter_address(MALFORMED), 32'h0001_07D0, 1'b0, 1'b0, "MALFORMED at 67536");

    expect_counts(0, 0, 0, 67536, 0, 0);
    check_counters_final("long count");
  endtask

  // ===========================================================================
  // Station tests: traffic, headers and timed events
  // ===========================================================================
  bit          traffic_on    = 1'b0;
  bit          traffic_steer = 1'b0;
  logic [15:0] traffic_seq;

  // Blocks back to back at the full rate until stop_traffic
  task automatic start_traffic(logic [15:0] first_seq);
    traffic_seq = first_seq;
    traffic_on  = 1'b1;
    fork
      while (traffic_on) begin
        if (pending_lines() < 1000) begin
          stream.random_block();
          if (traffic_steer)
            steer_block(int'(traffic_seq));
          stream.put_block(traffic_seq);
          traffic_seq++;
        end
        @(negedge clk);
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on    = 1'b0;
    traffic_steer = 1'b0;
    @(negedge clk);
  endtask

  // Index of the first header captured after an edge
  task automatic wait_header_after(longint edge_index, output int index);
    index = 0;
    forever begin
      while (index >= model.header_edges.size())
        @(negedge clk);
      if (model.header_edges[index] > edge_index)
        return;
      index++;
    end
  endtask

  task automatic expect_header(longint edge_index, logic [7:0] expected, string what);
    int index;
    wait_header_after(edge_index, index);
    if (model.header_stations[index] !== expected)
      fail($sformatf("%s: header rising at edge %0d carries %s, expected %s", what, model.header_edges[index] - 1,
                     model.station_text(model.header_stations[index]), model.station_text(expected)));
  endtask

  function automatic logic [6:0] fresh_station(logic [6:0] old);
    logic [6:0] value;
    do
      value = 7'($urandom);
    while ($countones(value ^ old) < 4);
    return value;
  endfunction

  task automatic station_write(logic [31:0] wdata, output int waits);
    bit error;
    apb_write(ADDR_STATION, wdata, error, waits);
  endtask

  // The setup phase is seen at pclk edge setup_edge
  task automatic station_write_at(longint setup_edge, logic [31:0] wdata, output int waits, output bit aborted);
    logic [31:0] unused;
    bit          error;
    while (pclk_edges < setup_edge - 1)
      @(negedge pclk);
    if (pclk_edges != setup_edge - 1)
      fail($sformatf("bench: STATION write planned for pclk edge %0d, now past edge %0d", setup_edge, pclk_edges));
    apb_call(1'b1, ADDR_STATION, wdata, 1'b0, unused, error, waits, aborted);
  endtask

  // Of the setup edges that load the copy near a header's rise, one whose
  // offset from it is small and has been met seldom
  function automatic longint plan_setup(longint rise_edge, int reached [int]);
    longint best       = 0;
    int     best_score = 1 << 30;
    longint centre     = pclk_edge_index(clk_edge_ns(rise_edge) - 2.0 * PCLK_NS);
    longint may_edge;
    longint must_edge;
    int     offset;
    int     score;
    for (longint k = centre - 2; k <= centre + 1; k++) begin
      predict_load(pclk_edge_ns(k), may_edge, must_edge);
      offset = int'(must_edge - 1 - rise_edge);
      score  = offset * offset + (reached.exists(offset) ? 3 * reached[offset] : 0);
      if (score < best_score) begin
        best       = k;
        best_score = score;
      end
    end
    return best;
  endfunction

  // Load offset that plan_setup reaches for a tx_sop rise, and whether its
  // load edge is exact
  function automatic int planned_offset(longint rise_edge, output bit exact);
    int     none [int];
    longint may_edge;
    longint must_edge;
    predict_load(pclk_edge_ns(plan_setup(rise_edge, none)), may_edge, must_edge);
    exact = may_edge == must_edge;
    return int'(must_edge - 1 - rise_edge);
  endfunction

  // ---------------------------------------------------------------------------
  // Planning of test=station
  // ---------------------------------------------------------------------------
  // Headers rise on the slot grid, every 40 edges from the core's release,
  // and a write can move its load only by whole pclk periods. The offsets
  // that a write can reach therefore follow the phase of the slot grid
  // against pclk. Idle slots ahead of a block move its headers by whole
  // slots, which reaches other offsets where 40 edges are not a whole number
  // of pclk periods. Where they are nearly so (12.5 edges at 0.80 ns, 10 at
  // 1.00 ns), a core reset released at a chosen edge moves the grid itself.
  localparam int SLOT_EDGES     = 40;
  localparam int STEER_SLOTS    = 3;
  localparam int STATION_WRITES = 16;
  localparam int STATION_LIMIT  = 32;

  longint      steer_launch [int];
  int          steer_round [int];
  int          steer_planned [int];
  int          steer_reached [int];
  longint      steer_base     = -1;
  longint      steer_spacing  = 0;
  longint      steer_release  = 0;
  int          steer_ref_seq  = -1;
  longint      steer_ref_rise = 0;
  int          steer_grid     = -1;
  int          steer_gaps     = 0;

  function automatic int steer_target(int rank);
    case (rank)
      0:       return -1;
      1:       return 0;
      2:       return 1;
      3:       return -2;
      default: return 2;
    endcase
  endfunction

  function automatic int steer_count(int offset);
    return (steer_planned.exists(offset) ? steer_planned[offset] : 0) +
           (steer_reached.exists(offset) ? steer_reached[offset] : 0);
  endfunction

  // Lower is better: offsets of the goal first, the one met least first
  function automatic int steer_score(int offset, bit exact);
    for (int rank = 0; rank < 5; rank++)
      if (exact && offset == steer_target(rank))
        return 8 * steer_count(offset) + rank;
    return 1 << 20;
  endfunction

  function automatic bit steer_missing();
    return !steer_reached.exists(-1) || !steer_reached.exists(0) || !steer_reached.exists(1);
  endfunction

  // Rise of a block's header, from the reference block of this release. Every
  // block starts a whole number of slots after the first one.
  function automatic longint steer_rise(int seq, int round);
    if (steer_ref_seq < 0 || !steer_launch.exists(seq))
      return -1;
    return steer_ref_rise + steer_launch[seq] - steer_launch[steer_ref_seq] + round * steer_spacing;
  endfunction

  // Idle slots ahead of a block, and the header that its write will take
  function automatic int steer_choose(int seq, longint launch);
    int     best_slots = 0;
    int     best_round = 1;
    int     best_score = 1 << 30;
    int     best_offset;
    int     offset;
    int     score;
    bit     exact;
    longint rise;

    if (steer_ref_seq < 0)
      return 0;
    for (int slots = 0; slots < STEER_SLOTS; slots++)
      for (int round = 0; round < 2; round++) begin
        rise   = steer_ref_rise + launch + SLOT_EDGES * slots - steer_launch[steer_ref_seq] + round * steer_spacing;
        offset = planned_offset(rise, exact);
        score  = steer_score(offset, exact);
        if (score < best_score) begin
          best_score  = score;
          best_slots  = slots;
          best_round  = round;
          best_offset = offset;
        end
      end
    steer_round[seq] = best_round;
    if (best_score < (1 << 20))
      steer_planned[best_offset] = (steer_planned.exists(best_offset) ? steer_planned[best_offset] : 0) + 1;
    return best_slots;
  endfunction

  // The rate pattern is brought to its start first, so that every block
  // starts a whole number of slots after the first
  function automatic void steer_block(int seq);
    longint launch;
    int     gap;
    stream.put_gap(0);
    launch = edge_count + pending_lines();
    if (steer_base < 0)
      steer_base = launch;
    gap    = int'((SLOT_EDGES - (launch - steer_base) % SLOT_EDGES) % SLOT_EDGES);
    gap   += SLOT_EDGES * steer_choose(seq, launch + gap);
    stream.put_gap(gap);
    steer_gaps += gap;
    steer_launch[seq] = launch + gap;
  endfunction

  // Whether a missing offset of the goal can still be reached from the next
  // blocks, with any idle slots and either header
  function automatic bit steer_stuck(int seq);
    longint launch;
    longint rise;
    int     offset;
    bit     exact;
    if (steer_ref_seq < 0 || !steer_launch.exists(seq))
      return 1'b0;
    for (int next = 1; next <= 3; next++) begin
      launch = steer_launch[seq] + next * (steer_launch[seq] - steer_launch[seq - 1]);
      for (int slots = 0; slots < STEER_SLOTS; slots++)
        for (int round = 0; round < 2; round++) begin
          rise   = steer_ref_rise + launch + SLOT_EDGES * slots - steer_launch[steer_ref_seq] + round * steer_spacing;
          offset = planned_offset(rise, exact);
          if (exact && offset >= -1 && offset <= 1 && !steer_reached.exists(offset))
            return 1'b0;
        end
    end
    return 1'b1;
  endfunction

  // A core reset whose release puts the slot grid where a missing offset can
  // be reached, 300 slots on. The grid's phase against the release edge was
  // measured on the reference block.
  task automatic steer_reset(int target);
    real    fall    = clear_of_edges($realtime + 3.0);
    real    release_ns = -1.0;
    real    moved;
    longint first   = clk_edge_after(fall + 100.0);
    longint edge_index;
    int     offset;
    bit     exact;

    for (longint candidate = first; candidate < first + 2 * SLOT_EDGES && release_ns < 0.0; candidate++) begin
      moved      = clear_of_edges(clk_edge_ns(candidate) + 0.45);
      edge_index = clk_edge_after(moved) - 1;
      offset     = planned_offset(edge_index + steer_grid + 300 * SLOT_EDGES, exact);
      if (exact && offset == target)
        release_ns = moved;
    end
    if (release_ns < 0.0)
      fail($sformatf("bench: no release_ns edge from %0d on puts the slot grid at offset %0d", first, target));
    core_pulse_at(fall, release_ns - fall);
    steer_release = release_edge;
    steer_ref_seq = -1;
    steer_planned.delete();
    $display("station: rst_n released after edge %0d, so that writes can load at offset %0d", release_edge, target);
  endtask

  // Reset edges are kept 0.2 ns clear of every clock edge, so that no edge
  // of either clock meets one in the same time step
  function automatic real clear_of_edges(real time_ns);
    real    moved = time_ns;
    longint next  = clk_edge_after(moved);
    if (clk_edge_ns(next) - moved < 0.2 || moved - clk_edge_ns(next - 1) < 0.2)
      moved = clk_edge_ns(next - 1) + 0.45;
    for (int k = 0; k < 2; k++) begin
      next = longint'($floor((moved - FIRST_PCLK_NS) / PCLK_NS)) + 1;
      if (moved - pclk_edge_ns(next) < 0.2 || pclk_edge_ns(next + 1) - moved < 0.2)
        moved = moved + period_ns;
    end
    return moved;
  endfunction

  // rst_n low from fall_ns for width_ns, with the model following
  task automatic core_pulse_at(real fall_ns, real width_ns);
    real fall = clear_of_edges(fall_ns);
    if (fall < $realtime)
      fail($sformatf("bench: rst_n pulse planned for %.3f ns at %.3f ns", fall, $realtime));
    #(fall - $realtime);
    service();
    rst_n          = 1'b0;
    core_held      = 1'b1;
    fall_edge      = edge_count;
    fall_pclk_edge = pclk_edges;
    model.receive_reset();
    model.transmit_core_reset(edge_count);
    #(clear_of_edges($realtime + width_ns) - $realtime);
    core_reset_release_now();
  endtask

  // Phase of a STATION write at a time, from its setup edge S: the request
  // rises at S + 2, the core loads at the edge that predict_load gives, the
  // request falls at S + 5 and the core's acknowledge three clk edges later.
  // A time within the guard of a boundary is in neither phase.
  function automatic string station_phase(real setup_ns, real time_ns);
    longint may_edge;
    longint must_edge;
    real    drop_ns = setup_ns + 5.0 * PCLK_NS;
    predict_load(setup_ns, may_edge, must_edge);
    if (time_ns < setup_ns - EDGE_GUARD_NS)
      return "before S";
    if (time_ns > setup_ns + EDGE_GUARD_NS && time_ns < setup_ns + 2.0 * PCLK_NS - EDGE_GUARD_NS)
      return "before the request";
    if (time_ns > setup_ns + 2.0 * PCLK_NS + EDGE_GUARD_NS && time_ns < clk_edge_ns(may_edge - 1) - EDGE_GUARD_NS)
      return "request high";
    if (time_ns > clk_edge_ns(must_edge - 1) + EDGE_GUARD_NS &&
        time_ns < clk_edge_ns(clk_edge_after(drop_ns - EDGE_GUARD_NS) + 2) - EDGE_GUARD_NS)
      return "acknowledge high";
    if (time_ns > clk_edge_ns(clk_edge_after(drop_ns + EDGE_GUARD_NS) + 2) + EDGE_GUARD_NS)
      return "after the end";
    return "at a boundary";
  endfunction

  // ===========================================================================
  // test=station: register, power-on frames and writes around headers
  // ===========================================================================
  task automatic run_station();
    int         waits;
    int         index;
    int         seq;
    int         round;
    int         writes;
    int         met;
    int         offset;
    int         score;
    int         best_score;
    longint     rise;
    longint     load_edge;
    longint     setup_edge;
    bit         aborted;
    bit         exact;
    logic [6:0] value;
    int         reached [int];
    string      text = "";

    apb_reset_release_only();
    expect_read(ADDR_STATION, 32'h0, 1'b0, 1'b1, "STATION reset value, core in reset");
    @(negedge clk);
    core_reset_release_now();
    wait_core_ready();
    expect_read(ADDR_STATION, 32'h0, 1'b0, 1'b1, "STATION reset value");

    // Power-on frames, before the first write
    stream.random_block();
    stream.put_block(16'd500);
    wait_headers(2);
    for (int i = 0; i < 2; i++)
      if (model.header_stations[i] !== 8'h00)
        fail($sformatf("power-on frame %0d carries %s, expected flag 0", i, model.station_text(model.header_stations[i])));
    steer_spacing = model.header_edges[1] - model.header_edges[0];
    $display("station: power-on headers at edges %0d and %0d carry flag 0", model.header_edges[0] - 1,
             model.header_edges[1] - 1);

    // Bits 6:0 only, byte lanes ignored
    station_write(32'hFFFF_FFAA, waits);
    expect_read(ADDR_STATION, 32'h0000_002A, 1'b0, 1'b1, "STATION after writing FFFFFFAA");
    expect_write(12'h043, 32'h0000_0080, 1'b0, "STATION at 043");
    expect_read(12'h042, 32'h0, 1'b0, 1'b1, "STATION at 042 after writing 00000080");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, 1'b1, "CTRL after STATION writes");
    station_write(32'h5555_5555, waits);
    expect_read(ADDR_STATION, 32'h0000_0055, 1'b0, 1'b1, "STATION after writing 55555555");

    // Planned blocks from seq 501 on
    steer_launch.delete();
    steer_round.delete();
    steer_planned.delete();
    steer_reached.delete();
    steer_base     = -1;
    steer_release  = release_edge;
    steer_ref_seq  = -1;
    steer_grid     = -1;
    steer_gaps     = 0;
    traffic_steer  = 1'b1;
    start_traffic(16'd501);
    expect_header(edge_count, 8'hD5, "first header after writing 55");

    // Each write loads the copy a few edges from the rise of one header of
    // its block, planned on the predicted rise
    value  = 7'h55;
    seq    = 501;
    writes = 0;
    met    = 0;
    while (writes < STATION_WRITES || (steer_missing() && writes < STATION_LIMIT)) begin
      while (!steer_launch.exists(seq + 1))
        @(negedge clk);

      // A block cut by a core reset is passed over
      if (steer_launch[seq] <= steer_release + 3) begin
        seq++;
        continue;
      end

      // The first whole block after a release is the reference: its round-0
      // header gives the slot grid, and its write takes the round-1 header
      if (steer_ref_seq < 0) begin
        index = 0;
        forever begin
          while (index >= model.header_edges.size())
            @(negedge clk);
          if (model.header_seqs[index] == 16'(seq) && model.header_rounds[index] == 1'b0)
            break;
          index++;
        end
        steer_ref_seq  = seq;
        steer_ref_rise = model.header_edges[index] - 1;
        steer_grid     = int'((steer_ref_rise - steer_release) % SLOT_EDGES);
        steer_round[seq] = 1;
      end

      // Blocks queued before the reference take the better of their headers
      if (!steer_round.exists(seq)) begin
        best_score = 1 << 30;
        for (int r = 0; r < 2; r++) begin
          offset = planned_offset(steer_rise(seq, r), exact);
          score  = steer_score(offset, exact);
          if (score < best_score) begin
            best_score       = score;
            steer_round[seq] = r;
          end
        end
      end

      round      = steer_round[seq];
      rise       = steer_rise(seq, round);
      setup_edge = plan_setup(rise, reached);
      if (pclk_edge_ns(setup_edge) < $realtime + 2.0 * PCLK_NS && round == 0) begin
        round      = 1;
        rise       = steer_rise(seq, round);
        setup_edge = plan_setup(rise, reached);
      end
      if (pclk_edge_ns(setup_edge) < $realtime + 2.0 * PCLK_NS) begin
        seq++;
        continue;
      end

      value = fresh_station(value);
      station_write_at(setup_edge, {25'h1FF_FFFF, value}, waits, aborted);
      if (aborted)
        fail("bench: STATION write aborted");
      load_edge = model.station_steps[station_index].must_edge - 1;
      exact     = model.station_steps[station_index].may_edge == model.station_steps[station_index].must_edge;

      index = 0;
      forever begin
        while (index >= model.header_edges.size())
          @(negedge clk);
        if (model.header_seqs[index] == 16'(seq) && model.header_rounds[index] == 1'(round))
          break;
        index++;
      end
      met += model.header_edges[index] - 1 == rise;
      if (exact && station_precise) begin
        offset = int'(load_edge - (model.header_edges[index] - 1));
        reached[offset]++;
        steer_reached[offset] = reached[offset];
      end
      writes++;
      seq++;

      if (steer_missing() && writes < STATION_LIMIT && steer_stuck(seq))
        for (int target = -1; target <= 1; target++)
          if (!steer_reached.exists(target)) begin
            steer_reset(target);
            break;
          end
    end
    foreach (reached[offset])
      text = {text, $sformatf(" %0d:%0d", offset, reached[offset])};
    $display("station: copy loaded at these edges from a header's tx_sop rise (offset:count):%s", text);
    $display("station: %0d unhindered writes, each with 5 wait states", station_waits[5]);
    $display("station: %0d planned writes, %0d at the predicted rise, %0d idle cycles ahead of blocks",
             writes, met, steer_gaps);
    if (!reached.exists(-1) || !reached.exists(0) || !reached.exists(1))
      fail("bench: no write loaded the copy at the edge before, at and after a header's tx_sop rise");

    stop_traffic();
    wait_frames_done(20000);
    check_counters_final("station");
  endtask

  // ===========================================================================
  // test=station_core_reset: rst_n pulses at every phase of a STATION write
  // ===========================================================================
  task automatic run_station_core_reset();
    // rst_n falls this long after S (ns), for this long: before S, before the
    // request (S to L + 1), request high, acknowledge high, after the end.
    // The long ones put R at S to S + 3 with the core held in reset.
    real        fall_offsets [14] = '{-5.0, 4.0, 14.0, 20.6, 21.5, 23.5, 33.0, 44.0, 53.0, 75.0,
                                       -25.0, -15.0, -5.0, 4.0};
    real        widths [14]       = '{2.6, 2.6, 2.6, 2.6, 3.4, 2.6, 2.6, 2.6, 2.6, 3.4,
                                       1000.0, 1000.0, 1000.0, 1000.0};
    string      phases [14]       = '{"before S", "before the request", "before the request", "request high",
                                       "request high", "acknowledge high", "acknowledge high", "acknowledge high",
                                       "after the end", "after the end",
                                       "before S", "before S", "before S", "before the request"};
    string      phase;
    real        fall_ns;
    int         waits;
    bit         aborted;
    longint     setup_edge;
    logic [6:0] value = 7'h33;

    start_up();
    wait_core_ready();
    start_traffic(16'd700);

    station_write({25'h0, value}, waits);
    expect_header(edge_count, {1'b1, value}, "first header after writing STATION");

    foreach (fall_offsets[i]) begin
      value      = fresh_station(value);
      setup_edge = pclk_edges + 4;
      fall_ns    = clear_of_edges(pclk_edge_ns(setup_edge) + fall_offsets[i]);
      phase      = station_phase(pclk_edge_ns(setup_edge), fall_ns);
      $display("station_core_reset: rst_n planned at S + %.1f ns falls at S + %.3f ns, %s",
               fall_offsets[i], fall_ns - pclk_edge_ns(setup_edge), phase);
      if (phase != phases[i])
        fail($sformatf("bench: rst_n planned at S + %.1f ns falls at S + %.3f ns, %s, not %s",
                       fall_offsets[i], fall_ns - pclk_edge_ns(setup_edge), phase, phases[i]));
      fork
        station_write_at(setup_edge, {25'h0, value}, waits, aborted);
        core_pulse_at(pclk_edge_ns(setup_edge) + fall_offsets[i], widths[i]);
      join
      $display("station_core_reset: rst_n low %.1f ns from S + %.1f ns, write ended after %0d wait states",
               widths[i], fall_offsets[i], waits);
      if (aborted)
        fail("bench: STATION write aborted");
      expect_read(ADDR_STATION, {25'h0, value}, 1'b0, 1'b1, "STATION after a write cut by rst_n");
      expect_header(release_edge, {1'b1, value},
                    $sformatf("first header after rst_n at S + %.1f ns for %.1f ns", fall_offsets[i], widths[i]));
    end

    // rst_n alone in mid-frame, long after the write
    wait_cycles(1200);
    core_pulse_at($realtime + 3.0, 2.6);
    expect_header(release_edge, {1'b1, value}, "first header after rst_n in mid-frame");

    stop_traffic();
    wait_frames_done(20000);
    check_counters_final("station core reset");
  endtask

  // ===========================================================================
  // test=station_apb_reset: presetn in mid-write and accesses after resets
  // ===========================================================================
  task automatic run_station_apb_reset();
    // presetn falls this long after S (ns): P at L, at L + 1, with the
    // request high before the core loads, and twice after it loads
    real         fall_offsets [5] = '{4.0, 14.0, 21.0, 31.0, 45.0};
    string       phases [5]       = '{"before the request", "before the request", "request high",
                                      "acknowledge high", "acknowledge high"};
    string       phase;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    int          index;
    longint      setup_edge;
    longint      fall_edge_index;
    logic [6:0]  base;
    logic [6:0]  value = 7'h19;
    logic [7:0]  kept;
    logic [6:0]  chain [4];

    start_up();
    wait_core_ready();
    start_traffic(16'd900);

    foreach (fall_offsets[i]) begin
      base = fresh_station(value);
      station_write({25'h0, base}, waits);
      repeat (8) @(posedge pclk);
      value      = fresh_station(base);
      setup_edge = pclk_edges + 4;
      phase      = station_phase(pclk_edge_ns(setup_edge), pclk_edge_ns(setup_edge) + fall_offsets[i]);
      if (phase != phases[i])
        fail($sformatf("bench: presetn planned at S + %.1f ns falls %s, not %s", fall_offsets[i], phase, phases[i]));
      fork
        station_write_at(setup_edge, {25'h0, value}, waits, aborted);
        begin
          #(pclk_edge_ns(setup_edge) + fall_offsets[i] - $realtime);
          presetn         = 1'b0;
          fall_edge_index = edge_count;
        end
      join
      if (!aborted)
        fail($sformatf("bench: STATION write not cut by presetn at S + %.1f ns", fall_offsets[i]));
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      repeat (3) @(posedge pclk);
      #3.0;
      presetn = 1'b1;

      // Setup phase in the first cycle after presetn rises
      apb_call(1'b0, ADDR_STATION, '0, 1'b0, data, error, waits, aborted);
      if (aborted || error || data !== 32'h0)
        fail($sformatf("STATION read set up as presetn rose returned %08h pslverr %0b aborted %0b, expected 0",
                       data, error, aborted));

      wait_header_after(fall_edge_index + 3, index);
      kept = model.header_stations[index];
      if (fall_offsets[i] < 20.0 && kept !== {1'b1, base})
        fail($sformatf("presetn at S + %.1f ns: header carries %s, expected the old number %0d",
                       fall_offsets[i], model.station_text(kept), base));
      if (fall_offsets[i] > 20.0 && kept !== {1'b1, value})
        fail($sformatf("presetn at S + %.1f ns: header carries %s, expected the new number %0d",
                       fall_offsets[i], model.station_text(kept), value));
      expect_header(model.header_edges[index], kept, $sformatf("second header after presetn at S + %.1f ns", fall_offsets[i]));
      $display("station_apb_reset: presetn at S + %.1f ns, headers keep %s", fall_offsets[i], model.station_text(kept));
      value = kept[6:0];
    end

    // STATION not written since presetn: no resend, so flag 0
    core_pulse_at($realtime + 3.0, 2.6);
    expect_header(release_edge, 8'h00, "first header after rst_n with STATION not written since presetn");
    expect_read(ADDR_STATION, 32'h0, 1'b0, 1'b1, "STATION after presetn and rst_n");

    // Write set up in the first cycle after presetn rises
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    value   = fresh_station(value);
    apb_call(1'b1, ADDR_STATION, {25'h0, value}, 1'b0, data, error, waits, aborted);
    if (aborted)
      fail("STATION write set up as presetn rose was cut");
    $display("station_apb_reset: write set up as presetn rose ended after %0d wait states", waits);
    expect_read(ADDR_STATION, {25'h0, value}, 1'b0, 1'b1, "STATION written as presetn rose");
    expect_header(edge_count, {1'b1, value}, "header after a write set up as presetn rose");

    // Write during a core reset ends at once, and the resend sends it
    value = fresh_station(value);
    fork
      core_pulse_at($realtime + 3.0, 400.0);
      begin
        #100.0;
        station_write({25'h0, value}, waits);
        expect_read(ADDR_STATION, {25'h0, value}, 1'b0, 1'b1, "STATION written in a core reset");
      end
    join
    expect_header(release_edge, {1'b1, value}, "first header after a write in a core reset");

    // Writes set up in the first cycles after rst_n rises, ahead of the
    // resend, behind it and in its handshake
    for (int k = 1; k <= 7; k += 2) begin
      value = fresh_station(value);
      core_pulse_at($realtime + 3.0, 2.6);
      setup_edge = pclk_edges + k;
      station_write_at(setup_edge, {25'h0, value}, waits, aborted);
      if (aborted)
        fail("bench: STATION write aborted");
      $display("station_apb_reset: write set up %0d pclk edges after rst_n rose ended after %0d wait states", k, waits);
      expect_read(ADDR_STATION, {25'h0, value}, 1'b0, 1'b1, "STATION written after rst_n");
      expect_header(release_edge, {1'b1, value}, $sformatf("first header after a write %0d pclk edges after rst_n", k));
    end

    // Back-to-back writes
    foreach (chain[i]) begin
      value    = fresh_station(value);
      chain[i] = value;
    end
    station_write({25'h0, chain[0]}, waits);
    for (int i = 1; i < 4; i++) begin
      apb_call(1'b1, ADDR_STATION, {25'h0, chain[i]}, 1'b0, data, error, waits, aborted);
      if (aborted)
        fail("bench: STATION write aborted");
    end
    expect_read(ADDR_STATION, {25'h0, value}, 1'b0, 1'b1, "STATION after back-to-back writes");
    expect_header(edge_count, {1'b1, value}, "header after back-to-back writes");

    stop_traffic();
    wait_frames_done(20000);
    check_counters_final("station APB reset");
    $display("station_apb_reset: %0d unhindered writes, each with 5 wait states", station_waits[5]);
  endtask

  // ===========================================================================
  // test=vectors: the reference model's cases
  // ===========================================================================
  task automatic run_vectors(string case_name);
    string       folder = {"tests/cases/", case_name, "/"};
    int          fd;
    string       text;
    int          fields;
    int          valid;
    int          sop;
    int          sync;
    int          idle;
    logic [63:0] data;
    string       name;
    int          value;
    rx_line_t    lines[$];
    int          expected_count [NUM_COUNTERS];
    bit          expected_seen  [NUM_COUNTERS];
    int          frames;
    int          cycles;
    vector_word_t word;

    start_up();
    model.vectors_mode = 1'b1;
    model.strict       = 1'b0;

    // Stimulus
    fd = $fopen({folder, "stimulus.txt"}, "r");
    if (fd == 0)
      fail({"cannot open ", folder, "stimulus.txt"});
    while ($fgets(text, fd) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      if (text[0] == "I") begin
        if ($sscanf(text, "I %d", idle) != 1)
          fail({"unreadable stimulus line: ", text});
        repeat (idle)
          lines.push_back('0);
      end else begin
        fields = $sscanf(text, "%d %d %h %d", valid, sop, data, sync);
        if (fields != 4)
          fail({"unreadable stimulus line: ", text});
        lines.push_back('{valid: valid[0], sop: sop[0], sync: sync[0], data: data});
      end
    end
    $fclose(fd);

    // Expected transmit words
    fd = $fopen({folder, "expected_frames.txt"}, "r");
    if (fd == 0)
      fail({"cannot open ", folder, "expected_frames.txt"});
    frames = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      if ($sscanf(text, "%d %h", sop, data) != 2)
        fail({"unreadable expected frame line: ", text});
      word.sop  = sop[0];
      word.data = data;
      model.vector_words.push_back(word);
      if (sop[0])
        frames++;
    end
    $fclose(fd);

    // Expected counters
    fd = $fopen({folder, "expected_counters.txt"}, "r");
    if (fd == 0)
      fail({"cannot open ", folder, "expected_counters.txt"});
    foreach (expected_seen[i])
      expected_seen[i] = 1'b0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      if ($sscanf(text, "%s %d", name, value) != 2 || counter_index(name) < 0)
        fail({"unreadable expected counter line: ", text});
      expected_count[counter_index(name)] = value;
      expected_seen[counter_index(name)]  = 1'b1;
    end
    $fclose(fd);
    foreach (expected_seen[i])
      if (!expected_seen[i])
        fail({"expected_counters.txt has no ", counter_name(i)});
    $display("vectors %s: %0d stimulus cycles, %0d transmit words in %0d frames",
             case_name, lines.size(), model.vector_words.size(), frames);

    // Line 0 is launched at the 20th rising edge with rst_n high
    while (edge_count < release_edge + 19)
      @(negedge clk);
    foreach (lines[i])
      push_line(lines[i]);
    wait_stream_sent();

    cycles = 0;
    while (model.vector_index < model.vector_words.size()) begin
      @(negedge clk);
      cycles++;
      if (cycles > frames * 3000 + 20000)
        fail($sformatf("only %0d of %0d transmit words seen %0d cycles after the stream ended",
                       model.vector_index, model.vector_words.size(), cycles));
    end
    wait_cycles(2000);
    if (model.tx_in_frame)
      fail("a frame is still open after the last expected word");

    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_read(counter_address(i), 32'(expected_count[i]), 1'b0, 1'b0,
                  $sformatf("vectors %s %s", case_name, counter_name(i)));
      if (model.count[i] != expected_count[i])
        $display("NOTE bench reference gives %s %0d where the case expects %0d",
                 counter_name(i), model.count[i], expected_count[i]);
    end
    if (model.notes > 0)
      $display("NOTE bench reference met %0d set-release decisions it cannot resolve", model.notes);
  endtask

  // ===========================================================================
  // Test selection and watchdog
  // ===========================================================================
  bit    test_done = 1'b0;
  string test_name = "workload";
  string case_name = "stream";
  string running   = "";
  real   deadline_ns;

  // Tests of one run follow each other in the order given, each from its
  // own start-up
  task automatic bench_restart();
    rx_queue.delete();
    rx_log.delete();
    tx_log.delete();
    stream      = new();
    model       = new();
    scan_mode   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    station_end_own = 1'b1;
    foreach (station_waits[i])
      station_waits[i] = 0;
    @(negedge clk);
  endtask

  function automatic real test_limit_us(string name);
    case (name)
      "workload":           return 300.0;
      "vectors":            return 400.0;
      "sync":               return 120.0;
      "packets":            return 120.0;
      "long_count":         return 120.0;
      "station":            return 250.0;
      "station_core_reset": return 300.0;
      "station_apb_reset":  return 200.0;
      default:              return 80.0;
    endcase
  endfunction

  initial
    forever begin
      #1000.0;
      if (running != "" && $realtime > deadline_ns)
        fail($sformatf("watchdog: test %s still running after %.0f us", running, test_limit_us(running)));
    end

  initial begin
    string tests[$];
    int    from;

    from = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    foreach (tests[i]) begin
      if (i > 0)
        bench_restart();
      running     = tests[i];
      deadline_ns = $realtime + test_limit_us(running) * 1000.0;
      case (running)
        "workload":           run_workload();
        "core_reset":         run_core_reset();
        "apb_reset":          run_apb_reset();
        "sync":               run_sync();
        "apb":                run_apb();
        "extremes":           run_extremes();
        "packets":            run_packets();
        "scan_reset":         run_scan_reset();
        "long_count":         run_long_count();
        "vectors":            run_vectors(case_name);
        "station":            run_station();
        "station_core_reset": run_station_core_reset();
        "station_apb_reset":  run_station_apb_reset();
        default:              fail({"unknown test ", running});
      endcase
      if (wait_fault != "")
        fail(wait_fault);
      if (!failed)
        $display("test %s passed at %0t", running, $time);
    end
    running   = "";
    test_done = 1'b1;
    $finish;
  end

  final
    if (failed)
      $display("BENCH FAIL %s", first_failure);
    else if (!test_done)
      $display("BENCH FAIL simulation ended before test %s finished", test_name);
    else
      $display("BENCH PASS");

endmodule
