// Register bridge from the fabric to the core domain, release 2.1
//
// The fabric side decides on its own view of the core reset: the core reset pin through a reset
// synchronizer on fabric_clk, which asserts with the pin and so sees a pulse of any length. An
// access that arrives while that view shows the core in reset ends with ERROR at once. An access
// that arrives after the view shows the release waits until the core is seen running, and is then
// passed to the core. The core counts as running only once the bus side has taken the token of its
// last reset, so a request that the bus side raised before it knew of that reset is seen by the
// core while not running. The core side answers every request that it sees exactly once: it serves
// it while the core runs, declines it otherwise, and ends an access that a core reset cuts with
// ERROR. Its handshake state is kept through a core reset, so a request is never served twice and
// an answer given before a core reset still reaches the bus.

module dba_bridge (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_rst_pin_n,
    input  logic        test_mode,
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
  logic        token_seen;
  logic        token_taken;
  logic        core_view_n;
  logic        core_out_of_reset;
  logic        arrival;
  logic        start;
  logic        refuse;
  logic        complete;
  logic        held_clk;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_write_data;

  // Core side state
  logic        request_seen;
  logic        busy;
  logic        acknowledge;
  logic        answer_error;
  logic        core_token;
  logic        token_taken_seen;
  logic        core_running;
  logic        core_running_q;
  logic        serve;
  logic        decline;
  logic        capture_clk;

  // See the core reset on the fabric side, asserted with the pin and released on fabric_clk
  dba_reset_sync u_core_view_sync (
      .clk      (fabric_clk),
      .rst_pin_n(core_rst_pin_n),
      .test_mode(test_mode),
      .rst_n    (core_view_n)
  );

  // Take the view into one flip-flop, so that every decision reads one sampled value
  // The view's release is synchronous to fabric_clk; only its assertion can fall near an edge, and
  // then this flip-flop alone samples it and has a fabric cycle to settle.
  always_ff @(posedge fabric_clk) begin
    core_out_of_reset <= core_view_n;
  end

  // Bring the core side status and the reset token into the fabric domain
  dba_sync #(
      .WIDTH (4),
      .STAGES(2)
  ) u_status_sync (
      .clk(fabric_clk),
      .d  ({acknowledge, busy, core_running_q, core_token}),
      .q  ({acknowledge_seen, core_busy_seen, core_running_seen, token_seen})
  );

  // Take the core's reset token once the view shows the core out of reset
  // The token changes in every core reset. Taking it ties every later request to the core's state
  // after that reset. The token is cleared only while both sides are in reset, so a fabric reset
  // alone leaves the core running.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n && !core_out_of_reset) begin
      token_taken <= 1'b0;
    end else if (core_out_of_reset) begin
      token_taken <= token_seen;
    end
  end

  // Decide the bus side step
  // An access that arrives with the core seen in reset is refused at once. Otherwise it waits
  // until the core is seen running with no new token left to take, and the last access's
  // acknowledge and core busy are both low, and is then requested. Every request is answered by the
  // core side, so a request ends only with its acknowledge. The port still shows bus_valid in the
  // cycle of bus_done, which is therefore no new access.
  assign arrival = bus_valid && !request && !bus_done;
  assign refuse = arrival && !core_out_of_reset;
  assign start = arrival && core_out_of_reset && core_running_seen && token_seen == token_taken && !acknowledge_seen
      && !core_busy_seen;
  assign complete = request && acknowledge_seen;

  // Drive the request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      bus_done <= complete || refuse;
    end
  end

  // Keep the outcome with the done pulse: the core side's answer, or ERROR for a refusal
  always_ff @(posedge fabric_clk) begin
    if (complete || refuse) begin
      bus_error <= complete ? answer_error : 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Check that the outcome changes only with its done pulse
  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
      $past(fabric_rst_n) && !$isunknown($past(bus_error)) && bus_error != $past(bus_error) |-> bus_done)
    else $error("dba_bridge: bus_error changed without bus_done");

  // Check that a request is raised only for an access that no done pulse has ended
  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
      start |-> !refuse && !complete)
    else $error("dba_bridge: an access was both requested and ended");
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

  // Issue a new reset token in every core reset
  // The token is set against the one that the bus side last took, so it is known after power-up.
  // It changes a core edge after the running level falls, so the bus side never sees the new token
  // before it sees the core stop. The bus side takes it only after the view shows the release, so
  // it does not change again within one reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !core_running_q) begin
      core_token <= !token_taken_seen;
    end
  end

  // Bring the taken token into the core domain through four flip-flops
  // One stage more than the request, so that a request raised on an earlier fabric edge than the
  // token was taken is seen here no later than the taken token.
  dba_sync #(
      .WIDTH (1),
      .STAGES(4)
  ) u_token_sync (
      .clk(core_clk),
      .d  (token_taken),
      .q  (token_taken_seen)
  );

  assign core_running = core_rst_n && core_token == token_taken_seen;

  // Register the running level for the bus side, so that its synchronizer samples one flip-flop
  always_ff @(posedge core_clk) begin
    core_running_q <= core_running;
  end

  // Answer each request once, with a four-phase handshake that a core reset does not clear
  // A request seen with the core running is served; one seen with the core in reset, or before the
  // bus side has taken the last reset's token, is declined. A served request whose response has not come when a core reset arrives is ended
  // with ERROR, since the registers drop it. The response wins when both come at one edge. The
  // state clears with the request and, while no request is seen, with the core reset, which sets
  // it after power-up.
  assign serve = core_running && !busy && request_seen;
  assign decline = !core_running && !busy && request_seen;

  always_ff @(posedge core_clk) begin
    reg_request <= serve;
    if (!core_rst_n && !request_seen) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (serve || decline) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        busy <= 1'b0;
      end
      if (decline || (busy && !acknowledge && (reg_done || !core_rst_n))) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Keep the answer with the acknowledge, for the fabric side to take once it sees it
  always_ff @(posedge core_clk) begin
    if (decline) begin
      answer_error <= 1'b1;
    end else if (busy && !acknowledge) begin
      answer_error <= reg_done ? reg_error : 1'b1;
    end
  end

  // Sample the held fields once the request is seen, with no reset
  dba_clock_gate u_capture_gate (
      .clk        (core_clk),
      .enable     (serve),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_write <= held_write;
    reg_address <= held_address;
    reg_write_data <= held_write_data;
  end

endmodule
