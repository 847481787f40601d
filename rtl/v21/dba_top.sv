// Aragats-DBA top level
// Release 2.1: release 2.0's top, with the core reset pin and test mode also taken to the bridge

module dba_top #(
    parameter int CANDIDATES = 2
) (
    // Request ports, west edge
    input  logic        req0_valid,
    input  logic [47:0] req0_data,
    output logic        req0_ready,
    input  logic        req1_valid,
    input  logic [47:0] req1_data,
    output logic        req1_ready,
    input  logic        req2_valid,
    input  logic [47:0] req2_data,
    output logic        req2_ready,
    input  logic        req3_valid,
    input  logic [47:0] req3_data,
    output logic        req3_ready,

    // Map ports, east edge
    output logic        map0_valid,
    output logic        map0_first,
    output logic        map0_last,
    output logic [63:0] map0_data,
    input  logic        map0_ready,
    output logic        map1_valid,
    output logic        map1_first,
    output logic        map1_last,
    output logic [63:0] map1_data,
    input  logic        map1_ready,
    output logic        map2_valid,
    output logic        map2_first,
    output logic        map2_last,
    output logic [63:0] map2_data,
    input  logic        map2_ready,
    output logic        map3_valid,
    output logic        map3_first,
    output logic        map3_last,
    output logic [63:0] map3_data,
    input  logic        map3_ready,

    // AHB-Lite subordinate, south edge
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // Clocks, resets and test
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // The chains are stitched into the netlist by the flow, so the RTL leaves the inputs unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

  logic         core_reset_n;
  logic         core_port_reset_n;
  logic         fabric_reset_n;

  logic         bus_valid;
  logic         bus_write;
  logic [13:0]  bus_address;
  logic [31:0]  bus_write_data;
  logic         bus_done;
  logic         bus_error;
  logic [31:0]  bus_read_data;

  logic         reg_request;
  logic         reg_write;
  logic [13:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic         reg_done;
  logic         reg_error;
  logic [31:0]  reg_read_data;

  logic         timer_enable;
  logic         timer_restart;
  logic [19:0]  frame_cycles;
  logic         timer_tick;

  logic         close_request;
  logic [3:0]   pending_enable;
  logic [16:0]  pending_frame_end;
  logic [16:0]  pending_burst_words_max;
  logic [195:0] pending_profiles;
  logic         profiles_loadable;

  logic [3:0]   config_valid;
  logic         config_write;
  logic         config_state;
  logic [6:0]   config_onu;
  logic [31:0]  config_wdata;
  logic [3:0]   config_done;
  logic [127:0] config_rdata;

  logic [3:0]   event_close;
  logic [3:0]   event_held;
  logic [3:0]   event_dropped;
  logic [3:0]   event_deferred;
  logic [3:0]   event_carried;
  logic [3:0]   event_accepted;
  logic [3:0]   close_held;
  logic [3:0]   map_streaming;

  logic [3:0]   req_valid;
  logic [47:0]  req_data [4];
  logic [3:0]   req_ready;
  logic [3:0]   map_valid;
  logic [3:0]   map_first;
  logic [3:0]   map_last;
  logic [63:0]  map_data [4];
  logic [3:0]   map_ready;

  // Reset synchronizers
  dba_reset_sync u_core_reset_sync (
      .clk      (core_clk),
      .rst_pin_n(core_rst_n),
      .test_mode(test_mode),
      .rst_n    (core_reset_n)
  );

  // Give the port handshakes their own synchronizer, so that the reset reaches them without the
  // buffer tree that fans the core reset out to every register.
  dba_reset_sync u_core_port_reset_sync (
      .clk      (core_clk),
      .rst_pin_n(core_rst_n),
      .test_mode(test_mode),
      .rst_n    (core_port_reset_n)
  );

  dba_reset_sync u_fabric_reset_sync (
      .clk      (fabric_clk),
      .rst_pin_n(fabric_rst_n),
      .test_mode(test_mode),
      .rst_n    (fabric_reset_n)
  );

  // Bus port
  dba_ahb u_ahb (
      .clk           (fabric_clk),
      .rst_n         (fabric_reset_n),
      .scan_en       (scan_en),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .bus_valid     (bus_valid),
      .bus_write     (bus_write),
      .bus_address   (bus_address),
      .bus_write_data(bus_write_data),
      .bus_done      (bus_done),
      .bus_error     (bus_error),
      .bus_read_data (bus_read_data)
  );

  // Crossing into the core domain
  dba_bridge u_bridge (
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_reset_n),
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n),
      .core_rst_pin_n(core_rst_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .bus_valid     (bus_valid),
      .bus_write     (bus_write),
      .bus_address   (bus_address),
      .bus_write_data(bus_write_data),
      .bus_done      (bus_done),
      .bus_error     (bus_error),
      .bus_read_data (bus_read_data),
      .reg_request   (reg_request),
      .reg_write     (reg_write),
      .reg_address   (reg_address),
      .reg_write_data(reg_write_data),
      .reg_done      (reg_done),
      .reg_error     (reg_error),
      .reg_read_data (reg_read_data)
  );

  // Registers
  dba_regs #(
      .CANDIDATES(CANDIDATES)
  ) u_regs (
      .clk                    (core_clk),
      .rst_n                  (core_reset_n),
      .scan_en                (scan_en),
      .reg_request            (reg_request),
      .reg_write              (reg_write),
      .reg_address            (reg_address),
      .reg_write_data         (reg_write_data),
      .reg_done               (reg_done),
      .reg_error              (reg_error),
      .reg_read_data          (reg_read_data),
      .timer_enable           (timer_enable),
      .timer_restart          (timer_restart),
      .frame_cycles           (frame_cycles),
      .timer_tick             (timer_tick),
      .close_request          (close_request),
      .pending_enable         (pending_enable),
      .pending_frame_end      (pending_frame_end),
      .pending_burst_words_max(pending_burst_words_max),
      .pending_profiles       (pending_profiles),
      .profiles_loadable      (profiles_loadable),
      .config_valid           (config_valid),
      .config_write           (config_write),
      .config_state           (config_state),
      .config_onu             (config_onu),
      .config_wdata           (config_wdata),
      .config_done            (config_done),
      .config_rdata           (config_rdata),
      .event_close            (event_close),
      .event_held             (event_held),
      .event_dropped          (event_dropped),
      .event_deferred         (event_deferred),
      .event_carried          (event_carried),
      .event_accepted         (event_accepted),
      .close_held             (close_held),
      .map_streaming          (map_streaming)
  );

  // Frame timer
  dba_frame_timer u_frame_timer (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .enable      (timer_enable),
      .restart     (timer_restart),
      .frame_cycles(frame_cycles),
      .tick        (timer_tick)
  );

  // Gather the channel ports
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data[0] = req0_data;
  assign req_data[1] = req1_data;
  assign req_data[2] = req2_data;
  assign req_data[3] = req3_data;
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  assign map_ready = {map3_ready, map2_ready, map1_ready, map0_ready};
  assign map0_valid = map_valid[0];
  assign map1_valid = map_valid[1];
  assign map2_valid = map_valid[2];
  assign map3_valid = map_valid[3];
  assign map0_first = map_first[0];
  assign map1_first = map_first[1];
  assign map2_first = map_first[2];
  assign map3_first = map_first[3];
  assign map0_last = map_last[0];
  assign map1_last = map_last[1];
  assign map2_last = map_last[2];
  assign map3_last = map_last[3];
  assign map0_data = map_data[0];
  assign map1_data = map_data[1];
  assign map2_data = map_data[2];
  assign map3_data = map_data[3];

  // Channels, channel 0 southmost
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    dba_channel #(
        .CANDIDATES(CANDIDATES)
    ) u_channel (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .port_rst_n             (core_port_reset_n),
        .scan_en                (scan_en),
        .req_valid              (req_valid[channel]),
        .req_data               (req_data[channel]),
        .req_ready              (req_ready[channel]),
        .map_valid              (map_valid[channel]),
        .map_first              (map_first[channel]),
        .map_last               (map_last[channel]),
        .map_data               (map_data[channel]),
        .map_ready              (map_ready[channel]),
        .close_request          (close_request),
        .pending_enable         (pending_enable[channel]),
        .pending_frame_end      (pending_frame_end),
        .pending_burst_words_max(pending_burst_words_max),
        .pending_profiles       (pending_profiles),
        .profiles_loadable      (profiles_loadable),
        .config_valid           (config_valid[channel]),
        .config_write           (config_write),
        .config_state           (config_state),
        .config_onu             (config_onu),
        .config_wdata           (config_wdata),
        .config_done            (config_done[channel]),
        .config_rdata           (config_rdata[32*channel+:32]),
        .event_close            (event_close[channel]),
        .event_held             (event_held[channel]),
        .event_dropped          (event_dropped[channel]),
        .event_deferred         (event_deferred[channel]),
        .event_carried          (event_carried[channel]),
        .event_accepted         (event_accepted[channel]),
        .close_held             (close_held[channel]),
        .map_streaming          (map_streaming[channel])
    );
  end

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
