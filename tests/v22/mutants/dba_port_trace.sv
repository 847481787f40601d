// Port and drain trace of dba_top

module dba_port_trace (
    input logic         core_clk,
    input logic         fabric_clk,
    input logic [3:0]   req_ready,
    input logic [3:0]   map_valid,
    input logic [3:0]   map_first,
    input logic [3:0]   map_last,
    input logic [255:0] map_data,
    input logic [15:0]  scan_out,
    input logic [31:0]  ahb_hrdata,
    input logic         ahb_hreadyout,
    input logic         ahb_hresp
);

  logic [283:0] core_ports;
  logic [283:0] core_printed = '0;
  logic [33:0]  fabric_ports;
  logic [33:0]  fabric_printed = '0;
  longint       core_cycle = 0;
  longint       fabric_cycle = 0;

  assign core_ports = {req_ready, map_valid, map_first, map_last, map_data, scan_out};
  assign fabric_ports = {ahb_hrdata, ahb_hreadyout, ahb_hresp};

  // Print every output on the first edge and on each change, which gives its value in every cycle
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == 1 || core_ports != core_printed) begin
      core_printed = core_ports;
      $display("PORTS core %0d %h", core_cycle, core_ports);
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (fabric_cycle == 1 || fabric_ports != fabric_printed) begin
      fabric_printed = fabric_ports;
      $display("PORTS fabric %0d %h", fabric_cycle, fabric_ports);
    end
  end

  final begin
    $display("PORTS end %0d %0d", core_cycle, fabric_cycle);
  end

endmodule

module dba_drain_trace (
    input logic clk,
    input logic rst_n,
    input logic in_drain,
    input logic at_end,
    input logic s2_record,
    input logic drain_done
);

  longint cycle = 0;
  longint drains = 0;
  longint records_in_drain = 0;
  longint records_at_end = 0;

  // Print drain_done when it is set, and count the cycles that the drain_done term decides
  always @(posedge clk) begin
    cycle++;
    if (drain_done) begin
      drains++;
      $display("DRAIN %m %0d", cycle);
    end
    if (rst_n && in_drain && s2_record) begin
      records_in_drain++;
    end
    if (rst_n && in_drain && at_end && s2_record) begin
      records_at_end++;
    end
  end

  final begin
    $display("DRAINS %m: %0d drains, %0d cycles with a record in S2 in the drain, %0d of them at the end of the list",
             drains, records_in_drain, records_at_end);
  end

endmodule

bind dba_top dba_port_trace u_port_trace (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .req_ready    ({req3_ready, req2_ready, req1_ready, req0_ready}),
    .map_valid    ({map3_valid, map2_valid, map1_valid, map0_valid}),
    .map_first    ({map3_first, map2_first, map1_first, map0_first}),
    .map_last     ({map3_last, map2_last, map1_last, map0_last}),
    .map_data     ({map3_data, map2_data, map1_data, map0_data}),
    .scan_out     (scan_out),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp)
);

bind dba_merge dba_drain_trace u_drain_trace (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_drain  (close_state == CLOSE_DRAIN),
    .at_end    (drain_index == open_count),
    .s2_record (s2_record),
    .drain_done(drain_done)
);
