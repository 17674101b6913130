// ---------------------------------------------------------------------------
// xeng_top.sv: X-engine top with corner turn and PHY
// ---------------------------------------------------------------------------
module xeng_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        tu_sync,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;
  logic core_run_pclk;
  logic reset_delayed_n;

  xeng_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  xeng_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_rst_n)
  );

  // Core reset state seen from pclk
  xeng_reset_sync u_core_flag_sync (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_run_pclk)
  );

  // Edge 1 is the first clk edge with rst_n high. core_rst_n rises after
  // edge 2 and this reset after edge 3, so the receive capture drops what
  // it samples at edge 3 (launched at edge 2) and first takes the word
  // launched at edge 3, on edge 4. The partitions leave reset from it too,
  // all four in one cycle. It is asserted at once like core_rst_n, so the
  // partitions see the reset before their first edge.
  xeng_reset_sync #(
    .STAGES (3)
  ) u_core_reset_delay (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_delayed_n)
  );

  // -------------------------------------------------------------------------
  // PHY
  // -------------------------------------------------------------------------
  logic [63:0] rx_data;
  logic        rx_valid;
  logic        rx_sop;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        tx_sop;

  serdes_x4 u_phy (
    .clk      (clk),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_sop   (rx_sop),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_sop   (tx_sop)
  );

  // -------------------------------------------------------------------------
  // Receive framer
  // -------------------------------------------------------------------------
  logic                rx_enable_pclk;
  logic                rx_enable;
  logic                read_take;
  logic                read_release;
  logic                read_set;
  logic [1:0][3:0]     bank_write_enable;
  logic [7:0]          bank_write_address;
  logic [127:0]        bank_write_data;
  logic                full_valid;
  logic                full_set;
  logic [1:0][15:0]    set_seq;
  logic [1:0]          set_busy;
  logic                event_block;
  logic                event_frame;
  logic                event_overrun;
  logic                event_orphan;
  logic [1:0]          event_malformed;
  logic                event_discard;
  logic                event_seq_gap;

  xeng_sync u_rx_enable_sync (
    .clk      (clk),
    .data_in  (rx_enable_pclk),
    .data_out (rx_enable)
  );

  xeng_rx_framer u_framer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .receive_rst_n      (reset_delayed_n),
    .scan_en            (scan_en),
    .rx_enable          (rx_enable),
    .tu_sync            (tu_sync),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_sop             (rx_sop),
    .read_take          (read_take),
    .read_release       (read_release),
    .read_set           (read_set),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .full_valid         (full_valid),
    .full_set           (full_set),
    .set_seq            (set_seq),
    .set_busy           (set_busy),
    .event_block        (event_block),
    .event_overrun      (event_overrun),
    .event_orphan       (event_orphan),
    .event_malformed    (event_malformed),
    .event_discard      (event_discard),
    .event_seq_gap      (event_seq_gap)
  );

  // -------------------------------------------------------------------------
  // Read schedule and sample buses
  // -------------------------------------------------------------------------
  logic [1:0]            read_request;
  logic [7:0]            read_address;
  logic                  read_half;
  logic [1:0]            read_rotation;
  logic [1:0][3:0][63:0] rotate_data;
  logic                  header_push;
  logic                  header_push_round;
  logic [15:0]           header_push_seq;
  logic [3:0]            smp_valid;
  logic [3:0]            smp_sof;
  logic [3:0][63:0]      smp_data;

  xeng_ct_read u_reader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .full_valid        (full_valid),
    .full_set          (full_set),
    .set_seq           (set_seq),
    .read_take         (read_take),
    .read_release      (read_release),
    .read_set          (read_set),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_half         (read_half),
    .read_rotation     (read_rotation),
    .rotate_data       (rotate_data),
    .header_push       (header_push),
    .header_push_round (header_push_round),
    .header_push_seq   (header_push_seq),
    .smp_valid         (smp_valid),
    .smp_sof           (smp_sof),
    .smp_data          (smp_data)
  );

  // -------------------------------------------------------------------------
  // Corner-turn sets
  // -------------------------------------------------------------------------
  // Set 0 stands west of the PHY and set 1 east, each with its own write
  // and rotation registers beside its four banks.
  logic [1:0] set_read_enable;

  xeng_ct_set u_set0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_enable_in  (bank_write_enable[0]),
    .write_address_in (bank_write_address),
    .write_data_in    (bank_write_data),
    .read_request     (read_request[0]),
    .read_address_in  (read_address),
    .read_half_in     (read_half),
    .read_rotation_in (read_rotation),
    .read_enable      (set_read_enable[0]),
    .rotate_data      (rotate_data[0])
  );

  xeng_ct_set u_set1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_enable_in  (bank_write_enable[1]),
    .write_address_in (bank_write_address),
    .write_data_in    (bank_write_data),
    .read_request     (read_request[1]),
    .read_address_in  (read_address),
    .read_half_in     (read_half),
    .read_rotation_in (read_rotation),
    .read_enable      (set_read_enable[1]),
    .rotate_data      (rotate_data[1])
  );

  // -------------------------------------------------------------------------
  // Correlation partitions
  // -------------------------------------------------------------------------
  logic [3:0]       dmp_valid;
  logic [3:0]       dmp_sof;
  logic [3:0][31:0] dmp_data;

  xeng_corr u_corr0 (
    .clk       (clk),
    .rst_n     (reset_delayed_n),
    .smp_valid (smp_valid[0]),
    .smp_sof   (smp_sof[0]),
    .smp_data  (smp_data[0]),
    .dmp_valid (dmp_valid[0]),
    .dmp_sof   (dmp_sof[0]),
    .dmp_data  (dmp_data[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  xeng_corr u_corr1 (
    .clk       (clk),
    .rst_n     (reset_delayed_n),
    .smp_valid (smp_valid[1]),
    .smp_sof   (smp_sof[1]),
    .smp_data  (smp_data[1]),
    .dmp_valid (dmp_valid[1]),
    .dmp_sof   (dmp_sof[1]),
    .dmp_data  (dmp_data[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  xeng_corr u_corr2 (
    .clk       (clk),
    .rst_n     (reset_delayed_n),
    .smp_valid (smp_valid[2]),
    .smp_sof   (smp_sof[2]),
    .smp_data  (smp_data[2]),
    .dmp_valid (dmp_valid[2]),
    .dmp_sof   (dmp_sof[2]),
    .dmp_data  (dmp_data[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  xeng_corr u_corr3 (
    .clk       (clk),
    .rst_n     (reset_delayed_n),
    .smp_valid (smp_valid[3]),
    .smp_sof   (smp_sof[3]),
    .smp_data  (smp_data[3]),
    .dmp_valid (dmp_valid[3]),
    .dmp_sof   (dmp_sof[3]),
    .dmp_data  (dmp_data[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // -------------------------------------------------------------------------
  // Dump merge and transmit
  // -------------------------------------------------------------------------
  logic       frame_active;
  logic       station_request;
  logic [6:0] station_data;
  logic       station_acknowledge;

  // The partitions run in lockstep, so partition 0 paces the merge
  xeng_tx_merge u_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .dump_valid_in       (dmp_valid[0]),
    .dump_sof_in         (dmp_sof[0]),
    .dump_data_in        (dmp_data),
    .header_push         (header_push),
    .header_push_round   (header_push_round),
    .header_push_seq     (header_push_seq),
    .station_request     (station_request),
    .station_data        (station_data),
    .station_acknowledge (station_acknowledge),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_sop              (tx_sop),
    .frame_active        (frame_active),
    .event_frame         (event_frame)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------
  logic        request;
  logic [2:0]  register_index;
  logic        acknowledge;
  logic [31:0] snapshot;

  xeng_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .event_block     (event_block),
    .event_frame     (event_frame),
    .event_overrun   (event_overrun),
    .event_orphan    (event_orphan),
    .event_malformed (event_malformed),
    .event_discard   (event_discard),
    .event_seq_gap   (event_seq_gap),
    .status          ({frame_active, set_busy}),
    .request         (request),
    .register_index  (register_index),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot)
  );

  xeng_apb u_apb (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .core_run            (core_run_pclk),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .rx_enable           (rx_enable_pclk),
    .request             (request),
    .register_index      (register_index),
    .acknowledge         (acknowledge),
    .snapshot            (snapshot),
    .station_request     (station_request),
    .station_data        (station_data),
    .station_acknowledge (station_acknowledge)
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  partitions_lockstep: assert property (@(posedge clk) disable iff (!core_rst_n)
    (dmp_valid == {4{dmp_valid[0]}}) && (dmp_sof == {4{dmp_sof[0]}}));

  // Every beat is at each partition pin three cycles after its bank read
  // enable, so the partition input register takes it at the fourth edge.
  beat_latency: assert property (@(posedge clk) disable iff (!core_rst_n)
    smp_valid == {4{$past(|set_read_enable, 3)}});

endmodule
