// Reset release to fabric edge monitor

module dba_ratio_monitor (
    input logic fabric_clk,
    input logic core_rst_n,
    input logic fabric_rst_n
);

  realtime core_rise;
  realtime fabric_rise;
  bit core_waiting = 1'b0;
  bit fabric_waiting = 1'b0;
  int core_count = 0;
  int fabric_count = 0;
  string core_step;
  string fabric_step;

  // Note each release and the bench's step at that time
  always @(posedge core_rst_n) begin
    core_rise = $realtime;
    core_waiting = 1'b1;
    core_step = dba_tb.step;
  end

  always @(posedge fabric_rst_n) begin
    fabric_rise = $realtime;
    fabric_waiting = 1'b1;
    fabric_step = dba_tb.step;
  end

  // Measure to the first rising fabric edge strictly after the release
  // An edge in the release's own time step is skipped, because its order against the release
  // depends on the simulator's scheduling, so a release on an edge reads as one full period.
  always @(posedge fabric_clk) begin
    if (core_waiting && $realtime > core_rise) begin
      $display("RATIO core_rst_n %0d rise %0.3f edge %0.3f distance %0.3f step %s", core_count, core_rise, $realtime,
               $realtime - core_rise, core_step);
      core_waiting = 1'b0;
      core_count++;
    end
    if (fabric_waiting && $realtime > fabric_rise) begin
      $display("RATIO fabric_rst_n %0d rise %0.3f edge %0.3f distance %0.3f step %s", fabric_count, fabric_rise,
               $realtime, $realtime - fabric_rise, fabric_step);
      fabric_waiting = 1'b0;
      fabric_count++;
    end
  end

  // Report a release that no fabric edge followed
  final begin
    if (core_waiting)
      $display("RATIO core_rst_n %0d rise %0.3f edge none", core_count, core_rise);
    if (fabric_waiting)
      $display("RATIO fabric_rst_n %0d rise %0.3f edge none", fabric_count, fabric_rise);
  end

endmodule

bind dba_tb dba_ratio_monitor u_ratio_monitor (
    .fabric_clk  (fabric_clk),
    .core_rst_n  (core_rst_n),
    .fabric_rst_n(fabric_rst_n)
);
