--- a/rtl/dba_bridge.sv
+++ b/rtl/dba_bridge.sv
@@ -1,10 +1,26 @@
-// Register bridge from the fabric to the core domain
+// Register bridge from the fabric to the core domain, release 2.0.1
+//
+// Release 2.0's bridge with release 2.1's rule around a core reset, as built from release 2.0's
+// spare cells by a metal-only change. The fabric side decides on its own view of the core reset:
+// the core reset pin through two plain flip-flops on fabric_clk, so the view shows the pin as it
+// was at a fabric edge two edges earlier. An access that arrives while the view shows the core in
+// reset ends with ERROR at once. Otherwise it waits until the core is seen running and is then
+// passed to the core. The core counts as running only once the bus side has taken the token of its
+// last reset, so a request that the bus side raised before it knew of that reset is seen by the
+// core while not running. The core side answers every request that it sees exactly once: it serves
+// it while the core runs, declines it otherwise, and ends with ERROR an access that a core reset
+// cuts. Its handshake state is kept through a core
+// reset while a request is seen, so a request is never served twice and an answer given before a
+// core reset still reaches the bus. The comments name the release 2.0 cells that each term
+// rewires and the spare cells that carry it (specification, Release 2.0.1).
 
 module dba_bridge (
     input  logic        fabric_clk,
     input  logic        fabric_rst_n,
     input  logic        core_clk,
     input  logic        core_rst_n,
+    input  logic        core_rst_pin_n,
+    input  logic        test_mode,
     input  logic        scan_en,
 
     // Bus side, fabric domain
@@ -26,15 +42,25 @@
     input  logic [31:0] reg_read_data
 );
 
+  // test_mode is not read: the view's flip-flops have no test bypass. The input keeps release 2.1's
+  // ports, so that either bridge fits either top and testbench.
+
   // Bus side state
   logic        request;
   logic        acknowledge_seen;
   logic        core_busy_seen;
   logic        core_running_seen;
+  logic        core_view_first;
+  logic        core_view_second_n;
+  logic        core_out_of_reset;
+  logic        token_seen;
+  logic        token_taken;
+  logic        waiting;
+  logic        arrival_token;
+  logic        arrival;
   logic        start;
   logic        refuse;
   logic        complete;
-  logic        abandon;
   logic        held_clk;
   logic        held_write;
   logic [13:0] held_address;
@@ -45,30 +71,88 @@
   logic        busy;
   logic        acknowledge;
   logic [2:0]  release_count;
+  logic        core_token;
+  logic        token_taken_seen;
   logic        core_running;
+  logic        core_running_q;
   logic        capture;
+  logic        decline;
+  logic        answer_ok;
+  logic        answer_error;
   logic        capture_clk;
 
+  // See the core reset on the fabric side: the pin through two plain flip-flops on fabric_clk
+  // spare_3_flop and spare_9_flop, whose clock pins move to fabric clock leaves. The second keeps
+  // the inverse of the first, since the spare flip-flops have only an inverting output, and that
+  // output is the view, high with the core out of reset. The view has no asynchronous assertion, so
+  // a core reset that no fabric edge meets is not seen here, and the core side answers its access.
+  always_ff @(posedge fabric_clk) begin
+    core_view_first <= core_rst_pin_n;
+    core_view_second_n <= !core_view_first;
+  end
+
+  assign core_out_of_reset = !core_view_second_n;
+
   // Bring the core side status into the fabric domain
   dba_sync #(
       .WIDTH (3),
       .STAGES(2)
   ) u_status_sync (
       .clk(fabric_clk),
-      .d  ({acknowledge, busy, core_running}),
+      .d  ({acknowledge, busy, core_running_q}),
       .q  ({acknowledge_seen, core_busy_seen, core_running_seen})
   );
 
+  // Bring the core's reset token into the fabric domain
+  // spare_2_flop and spare_8_flop on fabric_clk. The second keeps the inverse, so its output is
+  // token_seen.
+  dba_sync #(
+      .WIDTH (1),
+      .STAGES(2)
+  ) u_token_seen_sync (
+      .clk(fabric_clk),
+      .d  (core_token),
+      .q  (token_seen)
+  );
+
+  // Take the core's reset token while the view shows the core out of reset
+  // The token changes in every core reset that a core edge meets. Taking it ties every later
+  // request to the core's state after that reset. The token is cleared only while both sides are
+  // in reset, so a fabric reset alone leaves the core running. spare_15_flop keeps the inverse,
+  // loaded by spare_15_gate3 from spare_21_gate1 and spare_21_gate2.
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n && !core_out_of_reset) begin
+      token_taken <= 1'b0;
+    end else if (core_out_of_reset) begin
+      token_taken <= token_seen;
+    end
+  end
+
   // Decide the bus side step
-  // A new request waits for the acknowledge and core busy both low, so an abandoned access
-  // never completes a new one. After a dropped request the bus port takes at least four fabric
-  // cycles (ERROR response, address and data phase) before it asks again, which covers the time
-  // for a core busy raised by the old request to arrive here. The port still shows bus_valid in
-  // the cycle of bus_done, which is therefore no new access.
-  assign start = bus_valid && !request && !bus_done && core_running_seen && !acknowledge_seen && !core_busy_seen;
-  assign refuse = bus_valid && !request && !bus_done && !core_running_seen;
+  // An access that arrives with the view showing the core in reset, or that sees a new reset token
+  // while it waits, is refused at once. Otherwise it waits until the core is seen running with no
+  // new token left to take, and the last access's acknowledge and core busy are both low, and is
+  // then requested. Every request is answered by the core side, so a request ends only with its
+  // acknowledge, and release 2.0's abandon term is gone: _059980_ takes a tie-high in place of
+  // core_running_seen and gives !acknowledge_seen alone, start's AND3 _059982_ takes may_start from
+  // spare_15_gate2, and the done term _070435_ takes the refusal from spare_10_gate4. The port still
+  // shows bus_valid in the cycle of bus_done, which is therefore no new access.
+  assign arrival = bus_valid && !request && !bus_done;
+  assign refuse = arrival && (!core_out_of_reset || (waiting && token_seen != arrival_token));
+  assign start = arrival && core_out_of_reset && core_running_seen && token_seen == token_taken && !acknowledge_seen
+      && !core_busy_seen;
   assign complete = request && acknowledge_seen;
-  assign abandon = request && !acknowledge_seen && !core_running_seen;
+
+  // Keep the token that the access found at its first decision
+  // The view misses a core reset that no fabric edge meets, but the token shows it, so an access
+  // that sees a new token while it waits is refused rather than served after that reset.
+  // spare_4_flop keeps waiting and spare_10_flop keeps arrival_token.
+  always_ff @(posedge fabric_clk) begin
+    waiting <= arrival && !start && !refuse;
+    if (arrival && !waiting) begin
+      arrival_token <= token_seen;
+    end
+  end
 
   // Drive the request
   always_ff @(posedge fabric_clk) begin
@@ -78,17 +162,18 @@
     end else begin
       if (start) begin
         request <= 1'b1;
-      end else if (complete || abandon) begin
+      end else if (complete) begin
         request <= 1'b0;
       end
-      bus_done <= complete || abandon || refuse;
+      bus_done <= complete || refuse;
     end
   end
 
-  // Keep the outcome with the done pulse
+  // Keep the outcome with the done pulse: the core side's answer, or ERROR for a refusal
+  // _070438_ takes answer_error in place of reg_error.
   always_ff @(posedge fabric_clk) begin
-    if (complete || abandon || refuse) begin
-      bus_error <= complete ? reg_error : 1'b1;
+    if (complete || refuse) begin
+      bus_error <= complete ? answer_error : 1'b1;
     end
   end
 
@@ -97,6 +182,11 @@
   assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
       $past(fabric_rst_n) && !$isunknown($past(bus_error)) && bus_error != $past(bus_error) |-> bus_done)
     else $error("dba_bridge: bus_error changed without bus_done");
+
+  // Check that a request is raised only for an access that no done pulse has ended
+  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
+      start |-> !refuse && !complete)
+    else $error("dba_bridge: an access was both requested and ended");
 `endif
 
   // Pass the read data, which the registers hold from their response until the next request
@@ -127,8 +217,6 @@
   );
 
   // Report the core running four cycles after its reset
-  // The delay makes every core reset last longer than a fabric cycle, so the bus side sees it,
-  // and lets a request dropped just before the reset leave the synchronizer unserved.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       release_count <= '0;
@@ -137,24 +225,72 @@
     end
   end
 
-  assign core_running = release_count[2];
+  // Issue a new reset token in every core reset
+  // The token is set against the one that the bus side last took, so it is known after power-up.
+  // It changes a core edge after the running level falls, so the bus side never sees the new token
+  // before it sees the core stop. spare_7_flop keeps the inverse, loaded through spare_8's gates.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n && !core_running_q) begin
+      core_token <= !token_taken_seen;
+    end
+  end
 
-  // Serve one request with a four-phase handshake
+  // Bring the taken token into the core domain through four flip-flops
+  // One stage more than the request, so that a request raised on an earlier fabric edge than the
+  // token was taken is seen here no later than the taken token. spare_16_flop, spare_20_flop,
+  // spare_21_flop and spare_14_flop, of which the second and fourth keep the inverse.
+  dba_sync #(
+      .WIDTH (1),
+      .STAGES(4)
+  ) u_token_sync (
+      .clk(core_clk),
+      .d  (token_taken),
+      .q  (token_taken_seen)
+  );
+
+  // spare_2_gate2 and spare_3_gate3 compare the tokens, and spare_3_gate2 gives core_running to
+  // _059977_ in place of release_count[2].
+  assign core_running = release_count[2] && core_token == token_taken_seen;
+
+  // Register the running level for the bus side, so that its synchronizer samples one flip-flop
+  // spare_1_flop keeps the inverse from spare_3_gate5, and its output drives u_status_sync.
+  always_ff @(posedge core_clk) begin
+    core_running_q <= core_running;
+  end
+
+  // Answer each request once, with a four-phase handshake that a core reset does not clear
+  // The core side counts as in reset from the first core edge of a core reset until core_running
+  // rises four cycles after the release, or later if the bus side has not yet taken the reset's
+  // token. A request seen with the core running is served, as in
+  // release 2.0; one seen with the core in reset is declined. A served request whose response has
+  // not come when core_running falls is ended with ERROR, since the registers drop it. The response
+  // wins when both come at one edge. The state clears with the request and, while no request is
+  // seen, with the core in reset, which sets it after power-up. Busy's _079136_ and acknowledge's
+  // _080004_ take seen_or_running from spare_3_gate4 in place of the core reset, _079136_ takes
+  // request_seen in place of capture, and _070828_ takes acknowledge_term from spare_3_gate1 in
+  // place of acknowledge.
   assign capture = core_running && !busy && request_seen;
+  assign decline = !core_running && !busy && request_seen;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      busy <= 1'b0;
-      acknowledge <= 1'b0;
       reg_request <= 1'b0;
     end else begin
       reg_request <= capture;
-      if (capture) begin
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!core_running && !request_seen) begin
+      busy <= 1'b0;
+      acknowledge <= 1'b0;
+    end else begin
+      if (capture || decline) begin
         busy <= 1'b1;
       end else if (acknowledge && !request_seen) begin
         busy <= 1'b0;
       end
-      if (busy && !acknowledge && reg_done) begin
+      if (decline || (busy && !acknowledge && (reg_done || !core_running))) begin
         acknowledge <= 1'b1;
       end else if (acknowledge && !request_seen) begin
         acknowledge <= 1'b0;
@@ -162,6 +298,19 @@
     end
   end
 
+  // Keep the answer with the acknowledge, for the fabric side to take once it sees it
+  // spare_11_flop on core_clk keeps answer_ok, whose inverting output is the answer's error bit,
+  // loaded by spare_11_gate3 from spare_9_gate2 and spare_9_gate3. Before the acknowledge it
+  // follows the response; from the acknowledge until the request falls it holds. A declined
+  // request or one cut by a core reset has no response, so it ends with ERROR.
+  always_ff @(posedge core_clk) begin
+    if (!acknowledge) begin
+      answer_ok <= busy && reg_done && !reg_error;
+    end
+  end
+
+  assign answer_error = !answer_ok;
+
   // Sample the held fields once the request is seen, with no reset
   dba_clock_gate u_capture_gate (
       .clk        (core_clk),
--- a/rtl/dba_top.sv
+++ b/rtl/dba_top.sv
@@ -1,4 +1,5 @@
 // Aragats-DBA top level
+// Release 2.0.1: release 2.0's top, with the core reset pin and test mode also taken to the bridge
 
 module dba_top #(
     parameter int CANDIDATES = 2
@@ -177,6 +178,8 @@
       .fabric_rst_n  (fabric_reset_n),
       .core_clk      (core_clk),
       .core_rst_n    (core_reset_n),
+      .core_rst_pin_n(core_rst_n),
+      .test_mode     (test_mode),
       .scan_en       (scan_en),
       .bus_valid     (bus_valid),
       .bus_write     (bus_write),
