// ---------------------------------------------------------------------------
// xeng_apb.sv: APB register port on pclk
// ---------------------------------------------------------------------------
module xeng_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_run,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        rx_enable,
  output logic        request,
  output logic [2:0]  register_index,
  input  logic        acknowledge,
  input  logic [31:0] snapshot,
  output logic        station_request,
  output logic [6:0]  station_data,
  input  logic        station_acknowledge
);

  localparam logic [31:0] BLOCK_ID = 32'h5845_4E47;

  // -------------------------------------------------------------------------
  // Core reset flag
  // -------------------------------------------------------------------------
  logic [1:0] core_run_delay;
  logic       core_in_reset;

  always_ff @(posedge pclk) begin
    core_run_delay <= {core_run_delay[0], core_run};
  end

  assign core_in_reset = ~core_run_delay[1];

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------
  logic [9:0]  word_address;
  logic        select_id;
  logic        select_ctrl;
  logic        select_state;
  logic        select_status;
  logic        select_counter;
  logic        select_core;
  logic        select_station;
  logic [31:0] local_data;
  logic [6:0]  station;
  logic        station_written;
  logic        station_busy;
  logic        station_pending;
  logic        station_loaded;
  logic        station_acknowledge_sync;
  logic        station_write;
  logic        station_load;
  logic        station_done;

  assign word_address   = apb_paddr[11:2];
  assign select_id      = word_address == 10'h000;
  assign select_ctrl    = word_address == 10'h001;
  assign select_state   = word_address == 10'h002;
  assign select_status  = word_address == 10'h004;
  assign select_counter = (word_address[9:3] == 7'h01) & (word_address[2:0] != 3'd7);
  assign select_core    = select_status | select_counter;
  assign select_station = word_address == 10'h010;

  always_comb begin
    if (select_id) begin
      local_data = BLOCK_ID;
    end else if (select_ctrl) begin
      local_data = {31'd0, rx_enable};
    end else if (select_state) begin
      local_data = {31'd0, core_in_reset};
    end else if (select_station) begin
      local_data = {25'd0, station};
    end else begin
      local_data = 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Transfers
  // -------------------------------------------------------------------------
  // A transfer starts on the first edge that sees it selected, in its setup
  // phase or, just after a reset, in its access phase.
  logic acknowledge_sync;
  logic waiting;
  logic start;

  xeng_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign start = apb_psel & ~waiting & ~apb_pready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      waiting     <= 1'b0;
      request     <= 1'b0;
      rx_enable   <= 1'b1;
    end else begin
      // pready and pslverr last for the transfer's last cycle only
      if (apb_psel & apb_penable) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end
      if (start) begin
        if (apb_pwrite) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= ~select_ctrl;
          apb_prdata  <= 32'd0;
          if (select_ctrl) begin
            rx_enable <= apb_pwdata[0];
          end
        end else if (select_core & ~core_in_reset) begin
          waiting <= 1'b1;
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= ~(select_id | select_ctrl | select_state | select_station);
          apb_prdata  <= local_data;
        end
      end else if (waiting) begin
        // The core reset withdraws the request, so a core in reset never answers
        if (core_in_reset) begin
          waiting     <= 1'b0;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'd0;
        end else if (request & acknowledge_sync) begin
          waiting     <= 1'b0;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata  <= snapshot;
        end else if (~request & ~acknowledge_sync) begin
          request <= 1'b1;
        end
      end

      // A STATION write waits for the core, unless the core is in reset
      if (start & apb_pwrite & select_station) begin
        apb_pready  <= core_in_reset | (station_busy & station_done & ~station_pending);
        apb_pslverr <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      register_index <= select_status ? 3'd0 : word_address[2:0] + 3'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Station number and its copy in the core
  // -------------------------------------------------------------------------
  // The copy is sent by its own four-phase handshake. The holding register
  // loads only with the request and acknowledge low and is not reset, so it
  // stays stable while the core may still sample it after presetn withdraws
  // the request. Every core reset clears the copy, so the number is sent
  // again once the core is out of reset.
  xeng_sync u_station_acknowledge_sync (
    .clk      (pclk),
    .data_in  (station_acknowledge),
    .data_out (station_acknowledge_sync)
  );

  assign station_write = start & apb_pwrite & select_station & ~station_busy;
  assign station_load  = station_pending & ~station_loaded & ~station_request & ~station_acknowledge_sync &
                         ~core_in_reset;
  assign station_done  = station_request & station_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      station         <= 7'd0;
      station_written <= 1'b0;
      station_busy    <= 1'b0;
      station_pending <= 1'b0;
      station_loaded  <= 1'b0;
      station_request <= 1'b0;
    end else begin
      if (station_write) begin
        station         <= apb_pwdata[6:0];
        station_written <= 1'b1;
      end

      if (station_write | (core_in_reset & station_written)) begin
        station_pending <= 1'b1;
      end else if (station_load) begin
        station_pending <= 1'b0;
      end

      if (core_in_reset) begin
        station_loaded  <= 1'b0;
        station_request <= 1'b0;
      end else if (station_load) begin
        station_loaded  <= 1'b1;
      end else if (station_loaded) begin
        station_loaded  <= 1'b0;
        station_request <= 1'b1;
      end else if (station_done) begin
        station_request <= 1'b0;
      end

      if (station_write & ~core_in_reset) begin
        station_busy <= 1'b1;
      end else if (core_in_reset | (station_done & ~station_pending)) begin
        station_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (station_load) begin
      station_data <= station;
    end
  end

endmodule
