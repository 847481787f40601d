// Release 2.1 frame timer testbench

`timescale 1ns / 1ps

module dba_frame_tb;

  localparam int CHANNELS = 4;
  localparam int MAX_CLOSES = 32;
  localparam int RECORDS = 2 * MAX_CLOSES + 2;
  localparam int AHB_LIMIT = 2000;
  localparam int RESET_FRAME_CYCLES = 100000;
  localparam int LATENCY_LIMIT = 16;
  localparam real FRAME_NS = 125000.0;
  localparam real RESET_FRAME_NS = RESET_FRAME_CYCLES / 0.9;
  localparam int RESET_FRAMES = 2;
  localparam real WRITE_DELAY_NS = 20000.0;

  // The 900 MHz period is 1.111 ns at the picosecond, 0.01% short of 1/900 MHz, so a whole number of
  // cycles cannot hit 125 us exactly. The band of 0.1% takes that rounding with room to spare, and the
  // exact cycle count is judged on its own.
  localparam real TOLERANCE = 0.001;

  // Registers
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h00C;
  localparam logic [15:0] ADDR_FRAMES = 16'h080;
  localparam logic [15:0] ADDR_HELD_CLOSES = 16'h084;
  localparam logic [31:0] CTRL_CHANNELS = 32'h00F;
  localparam logic [31:0] CTRL_TIMER = 32'h100;

  // Run settings
  real core_period = 1.111;
  real fabric_period = 5.0;
  real fabric_offset = 1.1;
  int frame_cycles = 0;
  int closes = 4;
  bit core_reset = 1'b0;
  int expected_cycles = RESET_FRAME_CYCLES;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  real core_high;

  // Read the plusargs in every process that needs them, since the order of initial blocks is free
  function automatic void read_settings();
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    void'($value$plusargs("closes=%d", closes));
    core_reset = $test$plusargs("core_reset");
  endfunction

  // Split the period into whole picoseconds, because two rounded half periods of 1.111 ns would make 1.112 ns
  initial begin
    read_settings();
    core_high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #(fabric_offset);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
  wire [3:0] req_ready;
  wire [3:0] map_valid;
  wire [3:0] map_first;
  wire [3:0] map_last;
  wire [63:0] map_data [CHANNELS];
  logic [3:0] map_ready = 4'hF;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  // The block is the only subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  dba_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .req0_valid(1'b0),
    .req0_data(48'h0),
    .req0_ready(req_ready[0]),
    .req1_valid(1'b0),
    .req1_data(48'h0),
    .req1_ready(req_ready[1]),
    .req2_valid(1'b0),
    .req2_data(48'h0),
    .req2_ready(req_ready[2]),
    .req3_valid(1'b0),
    .req3_data(48'h0),
    .req3_ready(req_ready[3]),
    .map0_valid(map_valid[0]),
    .map0_first(map_first[0]),
    .map0_last(map_last[0]),
    .map0_data(map_data[0]),
    .map0_ready(map_ready[0]),
    .map1_valid(map_valid[1]),
    .map1_first(map_first[1]),
    .map1_last(map_last[1]),
    .map1_data(map_data[1]),
    .map1_ready(map_ready[1]),
    .map2_valid(map_valid[2]),
    .map2_first(map_first[2]),
    .map2_last(map_last[2]),
    .map2_data(map_data[2]),
    .map2_ready(map_ready[2]),
    .map3_valid(map_valid[3]),
    .map3_first(map_first[3]),
    .map3_last(map_last[3]),
    .map3_data(map_data[3]),
    .map3_ready(map_ready[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Errors
  longint cycle = 0;
  int errors = 0;
  int frame_failures = 0;
  int intervals_judged = 0;
  int reset_failures = 0;
  int reset_intervals_judged = 0;
  int first_closes_judged = 0;
  string step = "start";

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%0d: %s", cycle, message);
  endfunction

  // Bus master. It reads the bus and drives it at falling fabric edges, so every value it reads is the one
  // that the next rising edge samples and every value it drives is settled at that edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit okay);
    int waited;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    #0.2;

    // Address phase
    waited = 0;
    while (ahb_hready !== 1'b1 && waited < AHB_LIMIT) begin
      @(negedge fabric_clk);
      waited++;
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    #0.2;

    // Data phase
    while (ahb_hready !== 1'b1 && waited < AHB_LIMIT) begin
      @(negedge fabric_clk);
      waited++;
    end
    read_data = ahb_hrdata;
    okay = waited < AHB_LIMIT && ahb_hresp === 1'b0;
    if (waited >= AHB_LIMIT)
      fail($sformatf("%s of 0x%03h: no response in %0d fabric cycles", write ? "write" : "read", address,
                     AHB_LIMIT));
    else if (!okay)
      fail($sformatf("%s of 0x%03h: ERROR response", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit okay;
    ahb_transfer(1'b1, address, data, unused, okay);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit okay;
    ahb_transfer(1'b0, address, 32'h0, data, okay);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string name);
    logic [31:0] data;
    reg_read(address, data);
    note($sformatf("%s reads 0x%08h", name, data));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
  endtask

  // The close is the last cycle before req_ready falls for the hold. With no request offered and the framer
  // always ready, each close gives an empty map whose one beat (first and last set, data zero) follows it
  // after the same number of cycles, so the intervals between these first beats are the intervals between
  // closes. The first beat is taken as the mark, and its distance from the ready fall is held to the
  // interface's 16 cycles.
  bit timer_enabled = 1'b0;
  int seen [CHANNELS];
  longint close_cycle [CHANNELS];
  longint first_cycle [CHANNELS][RECORDS];
  realtime first_time [CHANNELS][RECORDS];
  logic previous_ready [CHANNELS];
  int edges_after_release = 0;
  longint interval_cycles;
  realtime interval_ns;
  real deviation;

  // Frames since the last event that restarted the timer. The first close after the event is reported
  // against it, and each later one up to the limit is judged against the one before.
  int segment_start [CHANNELS];
  int segment_closes = 0;
  bit reset_value_frames = 1'b0;
  real first_close_ns = 0.0;
  string reference_name = "CTRL write";
  longint reference_cycle = 0;
  realtime reference_time = 0.0;

  function automatic void start_segment(string name, int judged_closes, bit reset_value, real first_ns);
    for (int channel = 0; channel < CHANNELS; channel++)
      segment_start[channel] = seen[channel];
    segment_closes = judged_closes;
    reset_value_frames = reset_value;
    first_close_ns = first_ns;
    reference_name = name;
    reference_cycle = cycle;
    reference_time = $realtime;
  endfunction

  function automatic bit segment_done(int count);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (seen[channel] < segment_start[channel] + count)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic real microseconds(realtime value);
    return value / 1000.0;
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  always @(posedge core_clk) begin : core_edge
    cycle++;
    if (!core_rst_n) begin
      edges_after_release = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        previous_ready[channel] = 1'b0;
        close_cycle[channel] = -1;
      end
    end else if (edges_after_release < 2) begin
      edges_after_release++;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if ($isunknown(req_ready[channel]) || $isunknown(map_valid[channel]))
          fail($sformatf("channel %0d: unknown req_ready or map_valid", channel));

        // Close cycle
        if (previous_ready[channel] === 1'b1 && req_ready[channel] === 1'b0)
          close_cycle[channel] = cycle - 1;
        previous_ready[channel] = req_ready[channel];

        // First beat of a map
        if (map_valid[channel] === 1'b1) begin
          if (map_first[channel] !== 1'b1 || map_last[channel] !== 1'b1 || map_data[channel] !== 64'h0)
            fail($sformatf("channel %0d: beat first %b last %b data 0x%016h where only empty maps can come",
                           channel, map_first[channel], map_last[channel], map_data[channel]));
          if (!timer_enabled)
            fail($sformatf("channel %0d: map before the frame timer was enabled", channel));
          else if (seen[channel] < RECORDS)
            record_close(channel);
          seen[channel]++;
        end
      end
    end
  end

  function automatic void record_close(int channel);
    int index;
    int position;
    real frame_ns;
    string latency;
    index = seen[channel];
    position = index - segment_start[channel];
    first_cycle[channel][index] = cycle;
    first_time[channel][index] = $realtime;
    latency = "no close seen";
    if (close_cycle[channel] < 0)
      fail($sformatf("channel %0d close %0d: first beat with no fall of req_ready before it", channel, index + 1));
    else
      latency = $sformatf("%0d cycles after the close", cycle - close_cycle[channel]);
    if (close_cycle[channel] >= 0 && cycle - close_cycle[channel] > LATENCY_LIMIT)
      fail($sformatf("channel %0d close %0d: first beat %0d cycles after the close, more than %0d", channel,
                     index + 1, cycle - close_cycle[channel], LATENCY_LIMIT));
    close_cycle[channel] = -1;

    // Report the first close of a segment against its event, and judge it in time after a core reset or a write
    if (position == 0 && first_close_ns == 0.0) begin
      note($sformatf("channel %0d close %0d: first beat at %0.4f us, %s, %0d cycles after the %s", channel, index + 1,
                     microseconds($realtime), latency, cycle - reference_cycle, reference_name));
      return;
    end
    if (position == 0) begin
      interval_ns = $realtime - reference_time;
      deviation = (interval_ns - first_close_ns) / first_close_ns;
      note({$sformatf("channel %0d close %0d: first beat at %0.4f us, %s, ", channel, index + 1,
                      microseconds($realtime), latency),
            $sformatf("%0d cycles and %0.4f us after the %s (%s%0.4f%%)", cycle - reference_cycle,
                      microseconds(interval_ns), reference_name, deviation < 0.0 ? "-" : "+",
                      absolute(deviation) * 100.0)});
      first_closes_judged++;
      if (absolute(deviation) > TOLERANCE) begin
        reset_failures++;
        fail($sformatf("channel %0d close %0d: first beat %0.4f us after the %s, outside %0.1f us +- %0.1f%%", channel,
                       index + 1, microseconds(interval_ns), reference_name, microseconds(first_close_ns),
                       TOLERANCE * 100.0));
      end
      return;
    end
    frame_ns = reset_value_frames ? RESET_FRAME_NS : FRAME_NS;
    interval_cycles = cycle - first_cycle[channel][index - 1];
    interval_ns = $realtime - first_time[channel][index - 1];
    deviation = (interval_ns - frame_ns) / frame_ns;
    note($sformatf("channel %0d close %0d: first beat at %0.4f us, %s, interval %0d cycles, %0.4f us (%s%0.4f%%)",
                   channel, index + 1, microseconds($realtime), latency, interval_cycles, microseconds(interval_ns),
                   deviation < 0.0 ? "-" : "+", absolute(deviation) * 100.0));
    if (position >= segment_closes)
      return;
    if (reset_value_frames)
      reset_intervals_judged++;
    else
      intervals_judged++;
    if (interval_cycles != expected_cycles) begin
      if (reset_value_frames)
        reset_failures++;
      fail($sformatf("channel %0d close %0d: interval of %0d cycles, FRAME_CYCLES holds %0d", channel, index + 1,
                     interval_cycles, expected_cycles));
    end
    if (absolute(deviation) > TOLERANCE && reset_value_frames) begin
      reset_failures++;
      fail($sformatf("channel %0d close %0d: interval %0.4f us is outside %0.1f us +- %0.1f%% after the core reset",
                     channel, index + 1, microseconds(interval_ns), microseconds(frame_ns), TOLERANCE * 100.0));
    end else if (absolute(deviation) > TOLERANCE) begin
      frame_failures++;
      fail($sformatf("channel %0d close %0d: interval %0.4f us is outside 125 us +- %0.1f%%", channel, index + 1,
                     microseconds(interval_ns), TOLERANCE * 100.0));
    end
  endfunction

  // Progress
  initial begin
    read_settings();
    forever begin
      #(50000.0 * core_period);
      note($sformatf("%s, %0.1f us, closes %0d %0d %0d %0d", step, microseconds($realtime), seen[0], seen[1],
                     seen[2], seen[3]));
    end
  end

  // Watchdog
  initial begin
    real limit_ns;
    int frames;
    read_settings();
    frames = core_reset ? 2 * closes + RESET_FRAMES + 2 : closes + 1;
    limit_ns = frames * (frame_cycles > RESET_FRAME_CYCLES ? frame_cycles : RESET_FRAME_CYCLES) * core_period
               + 20000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR: watchdog: %0.1f us passed in step '%s', closes %0d %0d %0d %0d", microseconds(limit_ns), step,
             seen[0], seen[1], seen[2], seen[3]);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic check_counters(input int expected);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_check(ADDR_FRAMES + 16'(32 * channel), expected, 32'h0000FFFF, $sformatf("FRAMES of channel %0d", channel));
      reg_check(ADDR_HELD_CLOSES + 16'(32 * channel), 0, 32'h0000FFFF,
                $sformatf("HELD_CLOSES of channel %0d", channel));
    end
  endtask

  // Core reset alone, then the frames at the reset value and again after FRAME_CYCLES is written
  task automatic reset_core();
    int errors_before;
    realtime release_time;

    // Pulse core_rst_n between clock edges while the fabric side runs
    step = "core reset";
    @(negedge fabric_clk);
    #0.29 core_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    @(posedge core_clk);
    #0.37 core_rst_n = 1'b1;
    release_time = $realtime;
    expected_cycles = RESET_FRAME_CYCLES;
    start_segment("core reset release", RESET_FRAMES, 1'b1, RESET_FRAME_NS);
    note($sformatf("core_rst_n released at %0.4f us, %0d cycles expected between closes", microseconds(release_time),
                   expected_cycles));

    // Wait eight core cycles, then three fabric cycles. Taken in turn they meet the rule even if it means the sum
    repeat (8) @(posedge core_clk);
    repeat (3) @(posedge fabric_clk);
    note($sformatf("first address phase after the core reset sampled %0.3f ns after the release",
                   $realtime - release_time + fabric_period));
    errors_before = errors;
    reg_check(ADDR_FRAME_CYCLES, RESET_FRAME_CYCLES, 32'h000FFFFF, "FRAME_CYCLES after the core reset");
    reg_check(ADDR_CTRL, CTRL_CHANNELS | CTRL_TIMER, 32'hFFFFFFFF, "CTRL after the core reset");
    reset_failures += errors - errors_before;

    // Frames at the reset value
    step = "reset frames";
    wait (segment_done(RESET_FRAMES));

    // Write in mid-frame, so a count that kept running through the write would close early
    #(WRITE_DELAY_NS);
    step = "restart";
    errors_before = errors;
    reg_write(ADDR_FRAME_CYCLES, frame_cycles);
    expected_cycles = frame_cycles;
    start_segment("FRAME_CYCLES write", closes, 1'b0, FRAME_NS);
    note($sformatf("FRAME_CYCLES written at %0.4f us, %0d cycles expected between closes", microseconds(reference_time),
                   expected_cycles));
    reg_check(ADDR_FRAME_CYCLES, frame_cycles, 32'h000FFFFF, "FRAME_CYCLES rewritten");
    reset_failures += errors - errors_before;

    // Frames after the write, and the counters cleared by the core reset
    step = "frames after the reset";
    wait (segment_done(closes));
    step = "counters after the reset";
    check_counters(RESET_FRAMES + closes);
  endtask

  // Run
  initial begin
    logic [31:0] data;
    bit done;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      seen[channel] = 0;
      segment_start[channel] = 0;
      close_cycle[channel] = -1;
      previous_ready[channel] = 1'b0;
    end
    read_settings();
    $display("dba_frame_tb: core period %0.3f ns, fabric period %0.3f ns, FRAME_CYCLES %s, %0d closes%s", core_period,
             fabric_period, frame_cycles > 0 ? $sformatf("%0d", frame_cycles) : "left at reset", closes,
             core_reset ? $sformatf(", core reset") : $sformatf(""));
    if (closes < 2 || closes > MAX_CLOSES) begin
      $display("BENCH FAIL: +closes=%0d, must be 2 to %0d", closes, MAX_CLOSES);
      $finish;
    end
    if (frame_cycles != 0 && (frame_cycles < 1024 || frame_cycles >= 1 << 20)) begin
      $display("BENCH FAIL: +frame_cycles=%0d, must be 1024 to %0d", frame_cycles, (1 << 20) - 1);
      $finish;
    end
    if (core_reset && frame_cycles == 0) begin
      $display("BENCH FAIL: +core_reset needs +frame_cycles");
      $finish;
    end

    // Resets, and two idle fabric cycles with hreadyout high before the first transfer
    step = "reset";
    #2.0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    #1.3 fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #0.37 core_rst_n = 1'b1;
    done = 1'b0;
    while (!done) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        @(negedge fabric_clk);
        done = ahb_hreadyout === 1'b1;
      end
    end

    // Stop the timer and set the frame period
    step = "configure";
    reg_check(ADDR_ID, 32'hDBA00100, 32'hFFFFFF00, "ID");
    reg_write(ADDR_CTRL, CTRL_CHANNELS);
    if (frame_cycles > 0) begin
      reg_write(ADDR_FRAME_CYCLES, frame_cycles);
      expected_cycles = frame_cycles;
    end
    reg_check(ADDR_FRAME_CYCLES, expected_cycles, 32'h000FFFFF, "FRAME_CYCLES");

    // Start the timer and wait for every channel's closes
    step = "frames";
    reg_write(ADDR_CTRL, CTRL_CHANNELS | CTRL_TIMER);
    start_segment("CTRL write", closes, 1'b0, 0.0);
    timer_enabled = 1'b1;
    note($sformatf("frame timer enabled at %0.4f us, %0d cycles expected between closes, %0.4f us at this period",
                   microseconds(reference_time), expected_cycles, microseconds(expected_cycles * core_period)));
    wait (seen[0] >= closes && seen[1] >= closes && seen[2] >= closes && seen[3] >= closes);

    // Counters against the closes seen
    step = "counters";
    check_counters(closes);

    if (core_reset)
      reset_core();

    // Verdict
    note($sformatf("core period %0.6f ns over the closes of channel 0",
                   (first_time[0][closes - 1] - first_time[0][0]) / (first_cycle[0][closes - 1] - first_cycle[0][0])));
    if (intervals_judged != (core_reset ? 2 : 1) * CHANNELS * (closes - 1))
      fail($sformatf("%0d intervals judged, %0d expected", intervals_judged,
                     (core_reset ? 2 : 1) * CHANNELS * (closes - 1)));
    if (core_reset && (reset_intervals_judged != CHANNELS * (RESET_FRAMES - 1) || first_closes_judged != 2 * CHANNELS))
    begin
      reset_failures++;
      fail($sformatf("%0d intervals and %0d first closes judged after the core reset, %0d and %0d expected",
                     reset_intervals_judged, first_closes_judged, CHANNELS * (RESET_FRAMES - 1), 2 * CHANNELS));
    end
    if (core_reset && reset_failures == 0)
      $display("RESET PASS: %s, %s", "reset values read back, first closes on time after the release and the write",
               $sformatf("%0d intervals of %0d cycles within %0.1f us +- %0.1f%%", reset_intervals_judged,
                         RESET_FRAME_CYCLES, microseconds(RESET_FRAME_NS), TOLERANCE * 100.0));
    else if (core_reset)
      $display("RESET FAIL: %0d failed checks from the core reset to the first close after the FRAME_CYCLES write",
               reset_failures);
    if (frame_failures == 0 && intervals_judged > 0)
      $display("FRAME PASS: %0d intervals on %0d channels within 125 us +- %0.1f%%", intervals_judged, CHANNELS,
               TOLERANCE * 100.0);
    else
      $display("FRAME FAIL: %0d of %0d intervals outside 125 us +- %0.1f%%", frame_failures, intervals_judged,
               TOLERANCE * 100.0);
    $display("dba_frame_tb: %0d core cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
