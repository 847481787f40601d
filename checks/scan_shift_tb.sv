// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MaxCycles = 16384;

  logic        core_clk = 1'b1;
  logic        fabric_clk = 1'b1;
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;
  logic [15:0] patterns[MaxCycles];
  string       pattern_file;
  string       observed_file;
  int          cycles;
  int          observed;

  // Run both clocks at 100 MHz, falling first so that the first bit is driven ahead of the first rising edge
  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  dba_top u_dut (
      .req0_valid   (1'b0),
      .req0_data    ('0),
      .req0_ready   (),
      .req1_valid   (1'b0),
      .req1_data    ('0),
      .req1_ready   (),
      .req2_valid   (1'b0),
      .req2_data    ('0),
      .req2_ready   (),
      .req3_valid   (1'b0),
      .req3_data    ('0),
      .req3_ready   (),
      .map0_valid   (),
      .map0_first   (),
      .map0_last    (),
      .map0_data    (),
      .map0_ready   (1'b0),
      .map1_valid   (),
      .map1_first   (),
      .map1_last    (),
      .map1_data    (),
      .map1_ready   (1'b0),
      .map2_valid   (),
      .map2_first   (),
      .map2_last    (),
      .map2_data    (),
      .map2_ready   (1'b0),
      .map3_valid   (),
      .map3_first   (),
      .map3_last    (),
      .map3_data    (),
      .map3_ready   (1'b0),
      .ahb_hsel     (1'b0),
      .ahb_haddr    ('0),
      .ahb_htrans   ('0),
      .ahb_hwrite   (1'b0),
      .ahb_hsize    ('0),
      .ahb_hwdata   ('0),
      .ahb_hready   (1'b1),
      .ahb_hrdata   (),
      .ahb_hreadyout(),
      .ahb_hresp    (),
      .core_clk     (core_clk),
      .core_rst_n   (1'b1),
      .fabric_clk   (fabric_clk),
      .fabric_rst_n (1'b1),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: needs +patterns=FILE +observed=FILE +cycles=N");
    end
    if (cycles > MaxCycles) $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", cycles, MaxCycles);
    $timeformat(-9, 0, " ns", 0);
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) $fatal(1, "scan_shift_tb: can't write %s", observed_file);

    // Sample the outputs and drive the next bits half a cycle ahead of each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(observed, "%b\n", scan_out);
      scan_in = patterns[cycle];
      if (cycle % 500 == 0) $display("scan_shift_tb: cycle %0d of %0d at %0t", cycle, cycles, $time);
    end
    $fclose(observed);
    $display("scan_shift_tb: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
