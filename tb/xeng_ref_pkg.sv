// ---------------------------------------------------------------------------
// xeng_ref_pkg.sv: receive reference model and frame scoreboard
// ---------------------------------------------------------------------------
package xeng_ref_pkg;

  import xeng_phy_pkg::*;

  // ===========================================================================
  // Counters
  // ===========================================================================
  localparam int BLOCKS       = 0;
  localparam int FRAMES       = 1;
  localparam int OVERRUNS     = 2;
  localparam int ORPHANS      = 3;
  localparam int MALFORMED    = 4;
  localparam int DISCARDS     = 5;
  localparam int SEQ_GAPS     = 6;
  localparam int NUM_COUNTERS = 7;

  // Set release bounds in cycles after the last word of the block
  localparam longint FREE_EARLY = 5080;
  localparam longint FREE_LATE  = 5124;

  typedef struct packed {
    int     index;
    longint edge_index;
  } count_event_t;

  function automatic string counter_name(int index);
    case (index)
      BLOCKS:    return "BLOCKS";
      FRAMES:    return "FRAMES";
      OVERRUNS:  return "OVERRUNS";
      ORPHANS:   return "ORPHANS";
      MALFORMED: return "MALFORMED";
      DISCARDS:  return "DISCARDS";
      SEQ_GAPS:  return "SEQ_GAPS";
      default:   return "?";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return 12'h020 + 12'(4 * index);
  endfunction

  function automatic int counter_index(string name);
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (counter_name(i) == name)
        return i;
    return -1;
  endfunction

  typedef struct packed {
    logic        sop;
    logic [63:0] data;
  } vector_word_t;

  // ===========================================================================
  // Failure reporting
  // ===========================================================================
  // The process that fails runs on until it waits, so the verdict is
  // printed again by the bench's final block
  bit    failed        = 1'b0;
  string first_failure = "";

  function automatic void fail(string reason);
    if (!failed)
      first_failure = reason;
    failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================
  class xeng_reference;

    int           count [NUM_COUNTERS];
    count_event_t count_log[$];

    function void bump(int index, longint edge_index);
      count[index] = count[index] + 1;
      count_log.push_back('{index: index, edge_index: edge_index});
    endfunction

    function int count_at(int index, longint edge_index);
      int n = 0;
      foreach (count_log[i])
        if (count_log[i].index == index && count_log[i].edge_index <= edge_index)
          n++;
      return n;
    endfunction

    // Receive side: packets, sets and the sequence check
    typedef enum int {SET_FREE, SET_FILLING, SET_FULL} set_state_t;
    typedef enum int {PACKET_NONE, PACKET_IGNORED, PACKET_GROUP0, PACKET_GROUP1} packet_kind_t;

    set_state_t   set_state       [2];
    bit           set_group0_done [2];
    logic [15:0]  set_seq         [2];
    longint       set_free_early  [2];
    longint       set_free_late   [2];
    logic [255:0] set_rows        [2][512];

    packet_kind_t packet_kind;
    int           packet_words;
    int           packet_set;
    bit           packet_group;
    logic [15:0]  packet_seq;
    logic [63:0]  packet_first_word;

    bit           seq_valid;
    logic [15:0]  seq_expected;
    bit           rx_enable;

    // A decision too close to a set release fails in strict mode, else it is noted
    bit           strict;
    int           notes;

    // Expected frames: sequence, round and the 4 x 64 sample rows of each
    logic [15:0]  expect_seq  [$];
    bit           expect_round[$];
    logic [255:0] expect_rows [$];

    function void note(string text);
      notes++;
      if (strict)
        fail(text);
      else
        $display("NOTE reference model: %s", text);
    endfunction

    function void receive_reset();
      for (int s = 0; s < 2; s++) begin
        set_state[s]       = SET_FREE;
        set_group0_done[s] = 1'b0;
        set_seq[s]         = '0;
        set_free_early[s]  = 0;
        set_free_late[s]   = 0;
      end
      packet_kind  = PACKET_NONE;
      packet_words = 0;
      packet_set   = -1;
      packet_group = 1'b0;
      packet_seq   = '0;
      seq_valid    = 1'b0;
      seq_expected = '0;
      for (int i = 0; i < NUM_COUNTERS; i++)
        count[i] = 0;
      count_log.delete();
    endfunction

    function void discard_set(int s, longint edge_index);
      bump(DISCARDS, edge_index);
      set_state[s]       = SET_FREE;
      set_group0_done[s] = 1'b0;
    endfunction

    // Copies the two rounds of a full set into the expected frame queue
    function void set_full(int s, longint edge_index);
      int other = 1 - s;

      bump(BLOCKS, edge_index);
      set_state[s] = SET_FULL;
      if (set_state[other] == SET_FULL && set_free_late[other] > edge_index) begin
        set_free_early[s] = set_free_early[other] + FREE_EARLY;
        set_free_late[s]  = set_free_late[other] + FREE_LATE;
      end else begin
        set_free_early[s] = edge_index + FREE_EARLY;
        set_free_late[s]  = edge_index + FREE_LATE;
      end

      for (int round = 0; round < 2; round++) begin
        expect_seq.push_back(set_seq[s]);
        expect_round.push_back(round[0]);
        for (int row = 0; row < 256; row++)
          expect_rows.push_back(set_rows[s][(row % 64) * 8 + 4 * round + row / 64]);
      end
    endfunction

    // A full set is free once its release window has surely passed
    function int set_free_at(int s, longint edge_index);
      if (set_state[s] == SET_FREE)
        return 1;
      if (set_state[s] == SET_FULL) begin
        if (edge_index > set_free_late[s]) begin
          set_state[s] = SET_FREE;
          return 1;
        end
        if (edge_index >= set_free_early[s])
          return -1;
      end
      return 0;
    endfunction

    function int take_set(longint edge_index);
      int  taken = -1;
      bit  unsure = 1'b0;

      for (int s = 0; s < 2; s++)
        if (set_state[s] == SET_FILLING) begin
          discard_set(s, edge_index);
          taken = s;
        end

      if (taken < 0)
        for (int s = 0; s < 2; s++) begin
          int state = set_free_at(s, edge_index);
          if (state == 1 && taken < 0)
            taken = s;
          else if (state == -1)
            unsure = 1'b1;
        end

      if (taken < 0) begin
        if (unsure)
          note($sformatf("group-0 seq %0d reaches its first row at edge %0d inside a set release window",
                         packet_seq, edge_index));
        bump(OVERRUNS, edge_index);
        return -1;
      end

      if (seq_valid && packet_seq != seq_expected)
        bump(SEQ_GAPS, edge_index);
      seq_valid    = 1'b1;
      seq_expected = packet_seq + 16'd1;

      set_state[taken]       = SET_FILLING;
      set_group0_done[taken] = 1'b0;
      set_seq[taken]         = packet_seq;
      return taken;
    endfunction

    function void write_row_word(int s, int n, logic [63:0] data);
      int t = n / 16;
      int c = (n / 2) % 8;
      int w = n % 2;
      set_rows[s][t * 8 + c][128 * packet_group + 64 * w +: 64] = data;
    endfunction

    function void end_packet(longint edge_index, bit by_header);
      if ((packet_kind == PACKET_GROUP0 || packet_kind == PACKET_GROUP1) && packet_words < 1024) begin
        if (by_header)
          bump(MALFORMED, edge_index);
        if (packet_set >= 0)
          discard_set(packet_set, edge_index);
      end
      packet_kind  = PACKET_NONE;
      packet_set   = -1;
      packet_words = 0;
    endfunction

    function void judge_header(logic [63:0] header, longint edge_index);
      packet_words = 0;
      packet_set   = -1;
      packet_seq   = header[15:0];
      packet_group = header[16];

      if (header[63:56] != 8'hA7) begin
        bump(MALFORMED, edge_index);
        packet_kind = PACKET_IGNORED;
        return;
      end
      if (!rx_enable) begin
        packet_kind = PACKET_IGNORED;
        return;
      end
      if (!packet_group) begin
        packet_kind = PACKET_GROUP0;
        return;
      end

      for (int s = 0; s < 2; s++)
        if (set_state[s] == SET_FILLING && set_group0_done[s] && set_seq[s] == packet_seq)
          packet_set = s;
      if (packet_set < 0) begin
        bump(ORPHANS, edge_index);
        packet_kind = PACKET_IGNORED;
      end else
        packet_kind = PACKET_GROUP1;
    endfunction

    function void payload(logic [63:0] data, longint edge_index);
      int n;

      if (packet_kind != PACKET_GROUP0 && packet_kind != PACKET_GROUP1)
        return;
      packet_words++;
      if (packet_words > 1024) begin
        if (packet_words == 1025)
          bump(MALFORMED, edge_index);
        return;
      end
      n = packet_words - 1;

      // Group 0 claims its set at its first row
      if (packet_kind == PACKET_GROUP0 && n == 0) begin
        packet_first_word = data;
        return;
      end
      if (packet_kind == PACKET_GROUP0 && n == 1) begin
        packet_set = take_set(edge_index);
        if (packet_set < 0) begin
          packet_kind = PACKET_IGNORED;
          return;
        end
        write_row_word(packet_set, 0, packet_first_word);
      end

      write_row_word(packet_set, n, data);
      if (n == 1023) begin
        if (packet_kind == PACKET_GROUP0)
          set_group0_done[packet_set] = 1'b1;
        else
          set_full(packet_set, edge_index);
      end
    endfunction

    function void receive_word(rx_line_t line, longint edge_index);
      if (!line.valid)
        return;
      if (line.sop) begin
        end_packet(edge_index, 1'b1);
        judge_header(line.data, edge_index);
      end else
        payload(line.data, edge_index);
    endfunction

    function void receive_sync(longint edge_index);
      for (int s = 0; s < 2; s++)
        if (set_state[s] == SET_FILLING)
          discard_set(s, edge_index);
      packet_kind  = PACKET_NONE;
      packet_set   = -1;
      packet_words = 0;
      seq_valid    = 1'b0;
    endfunction

    // Visibilities
    int           vis_re [4][32][32];
    int           vis_im [4][32][32];
    logic [63:0]  frame_words [1152];

    function int nibble(logic [3:0] value);
      return int'($signed(value));
    endfunction

    function logic [31:0] vis_word(int p, int a, int b);
      return {vis_im[p][a][b][15:0], vis_re[p][a][b][15:0]};
    endfunction

    // Rows are partition-major, then sample. Loops run over flat indices
    // because the simulator unrolls short nested loops of constant bounds.
    function void build_frame(logic [255:0] rows [256]);
      int re [32];
      int im [32];
      int p;
      int a;
      int b;
      int i;
      int j;
      int m;
      int index = 0;

      for (int entry = 0; entry < 4096; entry++) begin
        vis_re[entry / 1024][(entry / 32) % 32][entry % 32] = 0;
        vis_im[entry / 1024][(entry / 32) % 32][entry % 32] = 0;
      end

      for (int row = 0; row < 256; row++) begin
        p = row / 64;
        for (int input_index = 0; input_index < 32; input_index++) begin
          re[input_index] = nibble(rows[row][8 * input_index + 4 +: 4]);
          im[input_index] = nibble(rows[row][8 * input_index +: 4]);
        end
        for (int pair = 0; pair < 1024; pair++) begin
          a = pair / 32;
          b = pair % 32;
          vis_re[p][a][b] += re[a] * re[b] + im[a] * im[b];
          vis_im[p][a][b] += im[a] * re[b] - re[a] * im[b];
        end
      end

      // Tiles (0,0), (0,1) ... (7,7), beats m = 0 to 15
      i = 0;
      j = 0;
      for (int beat = 0; beat < 576; beat++) begin
        m = beat % 16;
        a = 4 * i + m / 4;
        b = 4 * j + m % 4;
        frame_words[index]     = {vis_word(1, a, b), vis_word(0, a, b)};
        frame_words[index + 1] = {vis_word(3, a, b), vis_word(2, a, b)};
        index += 2;
        if (m == 15) begin
          j++;
          if (j == 8) begin
            i++;
            j = i;
          end
        end
      end
    endfunction

    // Station field of the transmit header, {valid, number[6:0]}. Each step
    // holds a value that headers rising at may_edge or later can carry, and
    // from must_edge on must carry, until a later step takes over. The base
    // is the last step that must have happened, and the steps after it that
    // may have happened add their values.
    typedef struct {
      logic [7:0] value;
      longint     may_edge;
      longint     must_edge;
    } station_step_t;

    station_step_t station_steps[$];
    logic [7:0]    header_stations[$];

    function void station_restart();
      station_steps.delete();
      station_steps.push_back('{value: 8'h00, may_edge: 0, must_edge: 0});
    endfunction

    function int station_step(logic [7:0] value, longint may_edge, longint must_edge);
      station_steps.push_back('{value: value, may_edge: may_edge, must_edge: must_edge});
      return station_steps.size() - 1;
    endfunction

    typedef logic [7:0] station_list_t[$];

    function station_list_t station_allowed(longint rise_edge);
      station_list_t values;
      int            base = 0;
      foreach (station_steps[i])
        if (station_steps[i].must_edge <= rise_edge)
          base = i;
      values.push_back(station_steps[base].value);
      for (int i = base + 1; i < station_steps.size(); i++)
        if (station_steps[i].may_edge <= rise_edge && !(station_steps[i].value inside {values}))
          values.push_back(station_steps[i].value);
      return values;
    endfunction

    function string station_text(logic [7:0] value);
      return value[7] ? $sformatf("number %0d", value[6:0]) : $sformatf("flag 0 with bits %02h", value[6:0]);
    endfunction

    // tx_sop rose at the edge before the one that captured it
    function void check_station(tx_capture_t capture);
      station_list_t values = station_allowed(capture.edge_index - 1);
      logic [7:0]    seen   = capture.data[24:17];
      string         text   = "";

      header_stations.push_back(seen);
      if (seen inside {values})
        return;
      foreach (values[i])
        text = {text, i ? " or " : "", station_text(values[i])};
      fail($sformatf("frame header %016h rising at edge %0d carries %s, expected %s",
                     capture.data, capture.edge_index - 1, station_text(seen), text));
    endfunction

    // Transmit scoreboard
    bit           vectors_mode;
    vector_word_t vector_words[$];
    int           vector_index;

    bit           tx_in_frame;
    int           tx_index;
    logic [15:0]  tx_seq;
    bit           tx_round;
    bit           tx_in_reset;
    longint       tx_quiet_edge;
    int           frames_done;
    longint       header_edges[$];
    logic [15:0]  header_seqs[$];
    bit           header_rounds[$];

    function void scoreboard_reset();
      vectors_mode  = 1'b0;
      vector_words.delete();
      vector_index  = 0;
      tx_in_frame   = 1'b0;
      tx_index      = 0;
      tx_seq        = '0;
      tx_round      = 1'b0;
      tx_in_reset   = 1'b0;
      tx_quiet_edge = 0;
      frames_done   = 0;
      header_edges.delete();
      header_seqs.delete();
      header_rounds.delete();
      header_stations.delete();
      expect_seq.delete();
      expect_round.delete();
      expect_rows.delete();
      rx_enable = 1'b1;
      strict    = 1'b1;
      notes     = 0;
      station_restart();
    endfunction

    function int frames_pending();
      return expect_seq.size();
    endfunction

    // rst_n fell after edge_index: words captured from the fourth edge on are a fault
    function void transmit_core_reset(longint edge_index);
      tx_in_reset   = 1'b1;
      tx_quiet_edge = edge_index + 4;
    endfunction

    // A frame cut by the reset is dropped, and so is every frame not yet begun
    function void transmit_core_release();
      tx_in_reset = 1'b0;
      tx_in_frame = 1'b0;
      tx_index    = 0;
      expect_seq.delete();
      expect_round.delete();
      expect_rows.delete();
    endfunction

    function void vector_compare(tx_capture_t capture);
      if (vector_index >= vector_words.size())
        fail($sformatf("transmit word %0d (sop %0b, %016h) at edge %0d is beyond the %0d expected words",
                       vector_index, capture.sop, capture.data, capture.edge_index, vector_words.size()));
      if (vector_words[vector_index].sop != capture.sop || vector_words[vector_index].data != capture.data)
        fail($sformatf("transmit word %0d at edge %0d: expected sop %0b %016h, seen sop %0b %016h",
                       vector_index, capture.edge_index, vector_words[vector_index].sop,
                       vector_words[vector_index].data, capture.sop, capture.data));
      vector_index++;
    endfunction

    function void start_frame(tx_capture_t capture);
      logic [255:0] rows [256];

      if (capture.data[63:56] != 8'hB4 || capture.data[55:25] != '0)
        fail($sformatf("frame header %016h at edge %0d has a bad sync or reserved field",
                       capture.data, capture.edge_index));
      check_station(capture);
      tx_seq      = capture.data[15:0];
      tx_round    = capture.data[16];
      tx_in_frame = 1'b1;
      tx_index    = 0;
      header_edges.push_back(capture.edge_index);
      header_seqs.push_back(tx_seq);
      header_rounds.push_back(tx_round);
      bump(FRAMES, capture.edge_index);
      if (vectors_mode)
        return;

      if (expect_seq.size() == 0)
        fail($sformatf("unexpected frame seq %0d round %0d at edge %0d",
                       tx_seq, tx_round, capture.edge_index));
      if (expect_seq[0] != tx_seq || expect_round[0] != tx_round)
        fail($sformatf("frame at edge %0d is seq %0d round %0d, expected seq %0d round %0d",
                       capture.edge_index, tx_seq, tx_round, expect_seq[0], expect_round[0]));
      void'(expect_seq.pop_front());
      void'(expect_round.pop_front());
      for (int i = 0; i < 256; i++)
        rows[i] = expect_rows.pop_front();
      build_frame(rows);
    endfunction

    function void check_data(tx_capture_t capture);
      logic [63:0] expected;
      int          k;
      int          m;

      if (vectors_mode)
        return;
      expected = frame_words[tx_index];
      if (capture.data !== expected) begin
        k = tx_index / 32;
        m = (tx_index % 32) / 2;
        fail($sformatf("frame seq %0d round %0d word %0d (tile %0d beat %0d, partitions %0d and %0d) at edge %0d: expected %016h, seen %016h",
                       tx_seq, tx_round, tx_index, k, m, 2 * (tx_index % 2), 2 * (tx_index % 2) + 1,
                       capture.edge_index, expected, capture.data));
      end
    endfunction

    // Words in the three edges after rst_n falls belong to a frame that is
    // cut anyway, also where a short pulse has already ended
    function void transmit_word(tx_capture_t capture);
      if (capture.edge_index < tx_quiet_edge)
        return;
      if (capture.sop && !capture.valid)
        fail($sformatf("tx_sop without tx_valid at edge %0d", capture.edge_index));
      if (tx_in_reset && capture.valid && capture.edge_index >= tx_quiet_edge)
        fail($sformatf("tx_valid high at edge %0d, later than three edges after rst_n fell", capture.edge_index));
      if (!capture.valid)
        return;
      if (vectors_mode)
        vector_compare(capture);

      if (capture.sop) begin
        if (tx_in_frame)
          fail($sformatf("frame header at edge %0d after only %0d of 1152 data words",
                         capture.edge_index, tx_index));
        start_frame(capture);
      end else begin
        if (!tx_in_frame)
          fail($sformatf("transmit data word %016h at edge %0d outside a frame", capture.data, capture.edge_index));
        check_data(capture);
        tx_index++;
        if (tx_index == 1152) begin
          tx_in_frame = 1'b0;
          frames_done++;
        end
      end
    endfunction

  endclass

endpackage
