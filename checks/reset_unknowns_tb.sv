// Reset from an unknown start

`timescale 1ns / 1ps

module reset_unknowns_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [3:0]   req_ready;
  logic [3:0]   map_valid;
  logic [3:0]   map_first;
  logic [3:0]   map_last;
  logic [63:0]  map_data[4];
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  string        sample_file;
  int           samples;
  int           reset_cycles;
  int           idle_cycles;
  int           core_cycle = 0;
  int           fabric_cycle = 0;
  bit           done = 1'b0;

  // Run the core clock at 800 MHz and the fabric clock at 200 MHz, out of phase
  always #0.625 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #2.5 fabric_clk = ~fabric_clk;
  end

  dba_top u_dut (
      .req0_valid   (1'b0),
      .req0_data    ('0),
      .req0_ready   (req_ready[0]),
      .req1_valid   (1'b0),
      .req1_data    ('0),
      .req1_ready   (req_ready[1]),
      .req2_valid   (1'b0),
      .req2_data    ('0),
      .req2_ready   (req_ready[2]),
      .req3_valid   (1'b0),
      .req3_data    ('0),
      .req3_ready   (req_ready[3]),
      .map0_valid   (map_valid[0]),
      .map0_first   (map_first[0]),
      .map0_last    (map_last[0]),
      .map0_data    (map_data[0]),
      .map0_ready   (1'b1),
      .map1_valid   (map_valid[1]),
      .map1_first   (map_first[1]),
      .map1_last    (map_last[1]),
      .map1_data    (map_data[1]),
      .map1_ready   (1'b1),
      .map2_valid   (map_valid[2]),
      .map2_first   (map_first[2]),
      .map2_last    (map_last[2]),
      .map2_data    (map_data[2]),
      .map2_ready   (1'b1),
      .map3_valid   (map_valid[3]),
      .map3_first   (map_first[3]),
      .map3_last    (map_last[3]),
      .map3_data    (map_data[3]),
      .map3_ready   (1'b1),
      .ahb_hsel     (1'b0),
      .ahb_haddr    ('0),
      .ahb_htrans   ('0),
      .ahb_hwrite   (1'b0),
      .ahb_hsize    ('0),
      .ahb_hwdata   ('0),
      .ahb_hready   (1'b1),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp    (ahb_hresp),
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .fabric_clk   (fabric_clk),
      .fabric_rst_n (fabric_rst_n),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      ('0),
      .scan_out     (scan_out)
  );

  // Record the core outputs at each falling core edge, channel 3 leftmost in each group
  always @(negedge core_clk) begin
    if (!done) begin
      $fwrite(samples, "core %0d %s %b %b %b %b data %0d\n", core_cycle, core_rst_n ? "run" : "reset", req_ready,
              map_valid, map_first, map_last, unknown_bits({map_data[3], map_data[2], map_data[1], map_data[0]}));
      core_cycle++;
    end
  end

  // Record the bus outputs at each falling fabric edge
  always @(negedge fabric_clk) begin
    if (!done) begin
      $fwrite(samples, "fabric %0d %s %b %b data %0d\n", fabric_cycle, fabric_rst_n ? "run" : "reset", ahb_hreadyout,
              ahb_hresp, unknown_bits(ahb_hrdata));
      fabric_cycle++;
    end
  end

  function automatic int unknown_bits(logic [255:0] value);
    int count = 0;
    foreach (value[bit_index]) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("samples=%s", sample_file) || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      $fatal(1, "reset_unknowns_tb: needs +samples=FILE +reset_cycles=N +idle_cycles=N");
    end
    $timeformat(-9, 2, " ns", 0);
    samples = $fopen(sample_file, "w");
    if (samples == 0) $fatal(1, "reset_unknowns_tb: can't write %s", sample_file);

    // Release each reset just after a falling edge of its own clock, the fabric reset after a quarter as many cycles
    fork
      begin
        repeat (reset_cycles) @(negedge core_clk);
        #0.1 core_rst_n = 1'b1;
        $display("reset_unknowns_tb: core reset released after %0d core cycles at %0t", reset_cycles, $realtime);
      end
      begin
        repeat ((reset_cycles + 3) / 4) @(negedge fabric_clk);
        #0.1 fabric_rst_n = 1'b1;
        $display("reset_unknowns_tb: fabric reset released at %0t", $realtime);
      end
    join

    // Idle with no request, no bus access and the framer ready
    repeat (idle_cycles) @(posedge core_clk);
    #0.3 done = 1'b1;
    $fclose(samples);
    $display("reset_unknowns_tb: idle for %0d core cycles, done at %0t", idle_cycles, $realtime);
    $finish;
  end

endmodule
