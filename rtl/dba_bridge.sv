// Register bridge from the fabric to the core domain

module dba_bridge (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Bus side, fabric domain
    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [13:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_done,
    output logic        bus_error,
    output logic [31:0] bus_read_data,

    // Core side
    output logic        reg_request,
    output logic        reg_write,
    output logic [13:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_read_data
);

  // Bus side state
  logic        request;
  logic        acknowledge_seen;
  logic        core_busy_seen;
  logic        core_running_seen;
  logic        start;
  logic        refuse;
  logic        complete;
  logic        abandon;
  logic        held_clk;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_write_data;

  // Core side state
  logic        request_seen;
  logic        busy;
  logic        acknowledge;
  logic [2:0]  release_count;
  logic        core_running;
  logic        capture;
  logic        capture_clk;

  // Bring the core side status into the fabric domain
  dba_sync #(
      .WIDTH (3),
      .STAGES(2)
  ) u_status_sync (
      .clk(fabric_clk),
      .d  ({acknowledge, busy, core_running}),
      .q  ({acknowledge_seen, core_busy_seen, core_running_seen})
  );

  // Decide the bus side step
  // A new request waits for the acknowledge and core busy both low, so an abandoned access
  // never completes a new one. After a dropped request the bus port takes at least four fabric
  // cycles (ERROR response, address and data phase) before it asks again, which covers the time
  // for a core busy raised by the old request to arrive here. The port still shows bus_valid in
  // the cycle of bus_done, which is therefore no new access.
  assign start = bus_valid && !request && !bus_done && core_running_seen && !acknowledge_seen && !core_busy_seen;
  assign refuse = bus_valid && !request && !bus_done && !core_running_seen;
  assign complete = request && acknowledge_seen;
  assign abandon = request && !acknowledge_seen && !core_running_seen;

  // Drive the request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete || abandon) begin
        request <= 1'b0;
      end
      bus_done <= complete || abandon || refuse;
    end
  end

  // Keep the outcome with the done pulse
  always_ff @(posedge fabric_clk) begin
    if (complete || abandon || refuse) begin
      bus_error <= complete ? reg_error : 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Check that the outcome changes only with its done pulse
  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
      $past(fabric_rst_n) && !$isunknown($past(bus_error)) && bus_error != $past(bus_error) |-> bus_done)
    else $error("dba_bridge: bus_error changed without bus_done");
`endif

  // Pass the read data, which the registers hold from their response until the next request
  assign bus_read_data = reg_read_data;

  // Hold the access fields while the request is high, with no reset
  dba_clock_gate u_held_gate (
      .clk        (fabric_clk),
      .enable     (start),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= bus_write;
    held_address <= bus_address;
    held_write_data <= bus_write_data;
  end

  // Bring the request into the core domain
  dba_sync #(
      .WIDTH (1),
      .STAGES(3)
  ) u_request_sync (
      .clk(core_clk),
      .d  (request),
      .q  (request_seen)
  );

  // Report the core running four cycles after its reset
  // The delay makes every core reset last longer than a fabric cycle, so the bus side sees it,
  // and lets a request dropped just before the reset leave the synchronizer unserved.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_count <= '0;
    end else if (!release_count[2]) begin
      release_count <= release_count + 3'd1;
    end
  end

  assign core_running = release_count[2];

  // Serve one request with a four-phase handshake
  assign capture = core_running && !busy && request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        busy <= 1'b0;
      end
      if (busy && !acknowledge && reg_done) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Sample the held fields once the request is seen, with no reset
  dba_clock_gate u_capture_gate (
      .clk        (core_clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_write <= held_write;
    reg_address <= held_address;
    reg_write_data <= held_write_data;
  end

endmodule
