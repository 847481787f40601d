// Close to first structure with bursts drained ahead

`timescale 1ns / 1ps

module dba_close_bound_tb;

  localparam int CHANNELS = 4;
  localparam int ONUS = 128;
  localparam int SLOTS = 128;
  localparam int AHB_LIMIT = 2000;
  localparam int INTERFACE_BOUND = 16;

  // Close to first structure with an empty skid buffer, no burst drained ahead and a first burst of one pass.
  // Each request in the skid buffer at the close, each recost pass of a burst drained ahead and each pass of
  // the first burst after its first adds one cycle.
  localparam int BASE_CYCLES = 10;

  // Frame and ONU set-up
  localparam int FRAME_END = 5000;
  localparam int FLUSH_FRAME_END = 97656;
  localparam int LARGE_GRANT = 6000;
  localparam int HALF_GRANT = 3000;
  localparam int SMALL_GRANT = 7;
  localparam int DRAINED_PREAMBLE = 200;
  localparam int FIRST_PREAMBLE = 8;
  localparam int DELIMITER = 4;
  localparam int ONE_PASS_ONU = 16;
  localparam int TWO_PASS_ONU = 17;
  localparam int GUARD_PROFILE_0 = 1;
  localparam int GUARD_OTHER = 2;

  // Registers
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_CMD = 16'h008;
  localparam logic [15:0] ADDR_FRAME_END = 16'h010;
  localparam logic [15:0] ADDR_ONU_SELECT = 16'h020;
  localparam logic [15:0] ADDR_ONU_CONFIG = 16'h024;
  localparam logic [15:0] ADDR_PROFILE_GUARD = 16'h040;
  localparam logic [15:0] ADDR_FRAMES = 16'h080;
  localparam logic [15:0] ADDR_DROPPED = 16'h088;
  localparam logic [15:0] ADDR_DEFERRED = 16'h08C;
  localparam logic [31:0] CMD_CLOSE = 32'h1;
  localparam logic [31:0] CMD_PROFILE_COMMIT = 32'h2;
  localparam logic [31:0] CTRL_CHANNELS_NO_TIMER = 32'h00F;

  // Run settings
  real core_period = 1.25;
  real fabric_period = 5.0;
  real fabric_offset = 1.1;
  int plant_cycles = 0;
  string merged_outcome = "dropped";

  function automatic void read_settings();
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("plant_cycles=%d", plant_cycles));
    void'($value$plusargs("merged_outcome=%s", merged_outcome));
  endfunction

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    read_settings();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(fabric_offset);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
  logic req0_valid = 1'b0;
  logic [47:0] req0_data = '0;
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
    .req0_valid(req0_valid),
    .req0_data(req0_data),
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
  int misses = 0;
  string step = "start";

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%0d: %s", cycle, message);
  endfunction

  // CRC-12 of bits 63:12, generator 0x80F, register cleared, no final inversion
  function automatic logic [11:0] hec(logic [51:0] header);
    logic [11:0] register;
    logic feedback;
    register = '0;
    for (int position = 51; position >= 0; position--) begin
      feedback = register[11] ^ header[position];
      register = {register[10:0], 1'b0};
      if (feedback)
        register = register ^ 12'h80F;
    end
    return register;
  endfunction

  function automatic logic [47:0] request_word(int onu, int alloc_id, int grant);
    logic [47:0] word;
    word = '0;
    word[6:0] = onu[6:0];
    word[20:7] = alloc_id[13:0];
    word[36:21] = grant[15:0];
    return word;
  endfunction

  function automatic logic [31:0] config_word(int eligible, int preamble);
    return {16'd0, 4'(DELIMITER), 8'(preamble), 4'(eligible)};
  endfunction

  // Bus master. It drives at falling fabric edges, so every value is settled at the rising edge that samples it.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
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
    if (waited >= AHB_LIMIT)
      fail($sformatf("%s of 0x%03h: no response in %0d fabric cycles", write ? "write" : "read", address,
                     AHB_LIMIT));
    else if (ahb_hresp !== 1'b0)
      fail($sformatf("%s of 0x%03h: ERROR response", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  // ONU table of channel 0, as written
  int eligible_mask [ONUS];
  int candidates = 2;

  task automatic configure_onu(input int onu, input int eligible, input int preamble);
    reg_write(ADDR_ONU_SELECT, 32'(onu));
    reg_write(ADDR_ONU_CONFIG, config_word(eligible, preamble));
    eligible_mask[onu] = eligible;
  endtask

  function automatic int eligible_count(int onu);
    int count;
    count = 0;
    for (int profile = 0; profile < 4; profile++)
      count += (eligible_mask[onu] >> profile) & 1;
    return count;
  endfunction

  // A burst with no eligible profile still takes one pass
  function automatic int passes(int onu);
    int count;
    count = eligible_count(onu);
    return count == 0 ? 1 : (count + candidates - 1) / candidates;
  endfunction

  function automatic int guard_words(int profile);
    return profile == 0 ? GUARD_PROFILE_0 : GUARD_OTHER;
  endfunction

  // Cheapest eligible profile, the lowest number winning a tie
  function automatic int chosen_profile(int onu);
    int best;
    best = -1;
    for (int profile = 0; profile < 4; profile++)
      if (eligible_mask[onu][profile] && (best < 0 || guard_words(profile) < guard_words(best)))
        best = profile;
    return best;
  endfunction

  // Port monitor of channels 0 and 1
  logic previous_ready [2];
  longint ready_fall [2];
  longint last_accept = -1;
  logic [47:0] last_word = '0;
  int accepted_in_frame = 0;
  bit in_map [2];
  int map_beats [2];
  int map_structures [2];
  int maps_seen [2];
  longint first_offered [2];
  logic [63:0] first_data [2];
  bit map_done [2];
  int edges_after_release = 0;

  always @(posedge core_clk) begin : core_edge
    cycle++;
    if (!core_rst_n) begin
      edges_after_release = 0;
      for (int channel = 0; channel < 2; channel++)
        previous_ready[channel] = 1'b0;
    end else if (edges_after_release < 2) begin
      edges_after_release++;
    end else begin
      if (req0_valid && req_ready[0] === 1'b1) begin
        last_accept = cycle;
        last_word = req0_data;
        accepted_in_frame++;
      end
      for (int channel = 0; channel < 2; channel++) begin
        if ($isunknown(req_ready[channel]) || $isunknown(map_valid[channel]))
          fail($sformatf("channel %0d: unknown req_ready or map_valid", channel));

        // Last cycle with ready high before it falls
        if (previous_ready[channel] === 1'b1 && req_ready[channel] === 1'b0)
          ready_fall[channel] = cycle - 1;
        previous_ready[channel] = req_ready[channel];

        // Map beats, all taken at once
        if (map_valid[channel] === 1'b1) begin
          if (map_first[channel] === 1'b1) begin
            if (in_map[channel])
              fail($sformatf("channel %0d: first beat inside a map", channel));
            in_map[channel] = 1'b1;
            map_beats[channel] = 0;
            map_structures[channel] = 0;
            first_offered[channel] = cycle;
            first_data[channel] = map_data[channel];
          end else if (!in_map[channel]) begin
            fail($sformatf("channel %0d: beat without first outside a map", channel));
          end
          map_beats[channel]++;
          if (map_last[channel] === 1'b1) begin
            if (map_data[channel][63:16] != '0 || int'(map_data[channel][15:0]) != map_structures[channel])
              fail($sformatf("channel %0d: end beat 0x%016h after %0d structures", channel, map_data[channel],
                             map_structures[channel]));
            in_map[channel] = 1'b0;
            map_done[channel] = 1'b1;
            maps_seen[channel]++;
          end else begin
            if (map_data[channel][11:0] != hec(map_data[channel][63:12]))
              fail($sformatf("channel %0d: HEC 0x%03h, expected 0x%03h", channel, map_data[channel][11:0],
                             hec(map_data[channel][63:12])));
            map_structures[channel]++;
          end
        end
      end
    end
  end

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 2000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR: watchdog: %0.1f us passed in step '%s'", limit_ns / 1000.0, step);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Offer the words back to back on channel 0, each held until it is taken
  task automatic send_requests(input logic [47:0] words [$]);
    int index;
    int waited;
    if (words.size() == 0)
      return;
    index = 0;
    waited = 0;
    @(posedge core_clk);
    #0.1;
    req0_valid = 1'b1;
    req0_data = words[0];
    while (index < words.size() && waited < 1000) begin
      @(posedge core_clk);
      if (req_ready[0] === 1'b1)
        index++;
      else
        waited++;
      #0.1;
      if (index < words.size())
        req0_data = words[index];
      else
        req0_valid = 1'b0;
    end
    if (index < words.size()) begin
      fail($sformatf("%0d of %0d requests taken, req0_ready low for 1,000 cycles", index, words.size()));
      req0_valid = 1'b0;
    end
  endtask

  // Offer requests of one ONU back to back until req0_ready falls for the hold, so that the last one is taken
  // in the close cycle and still waits in the skid buffer when the hold starts
  task automatic stream_requests(input int onu);
    int taken;
    taken = 0;
    @(posedge core_clk);
    #0.1;
    req0_valid = 1'b1;
    req0_data = request_word(onu, alloc_next, SMALL_GRANT);
    while (taken < 100) begin
      @(posedge core_clk);
      if (req_ready[0] !== 1'b1)
        break;
      taken++;
      alloc_next++;
      #0.1;
      req0_data = request_word(onu, alloc_next, SMALL_GRANT);
    end
    #0.1;
    req0_valid = 1'b0;
    if (taken >= 100)
      fail("100 requests streamed and req0_ready still high");
  endtask

  // Wait until both channels are out of the hold with no map in flight
  task automatic wait_free();
    int waited;
    waited = 0;
    while (waited < 5000 && !(req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && !in_map[0] && !in_map[1])) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000)
      fail("channels 0 and 1 not free 5,000 cycles after the close");
    repeat (4) @(posedge core_clk);
  endtask

  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data[15:0]);
  endtask

  // Close by CMD.CLOSE and wait for both maps
  task automatic close_frame();
    int waited;
    ready_fall[0] = -1;
    ready_fall[1] = -1;
    map_done[0] = 1'b0;
    map_done[1] = 1'b0;
    reg_write(ADDR_CMD, CMD_CLOSE);
    waited = 0;
    while (waited < 5000 && !(map_done[0] && map_done[1])) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000)
      fail("no map on channel 0 or 1 within 5,000 cycles of the close");
  endtask

  // One measured frame: the ahead ONUs, each with its requests, then the first ONU's request, then the close
  int case_count = 0;
  int case_latency [$];
  int largest_ahead = -1;
  int largest_latency = -1;
  int worst_latency = -1;
  int alloc_next = 1;
  int dropped_total = 0;
  int deferred_total = 0;

  task automatic measure(input string name, input int ahead [$], input int requests_each, input int grant,
                         input int first_onu, input string outcome, input bit skid, input bit planted);
    logic [47:0] words [$];
    int first_alloc;
    int first_requests;
    int ahead_passes;
    int expected;
    int latency;
    int dropped_before;
    int deferred_before;
    int dropped_after;
    int deferred_after;
    longint close_at;
    string close_from;
    string verdict;
    bit saturated;
    int profile;

    step = name;
    wait_free();
    read_counter(ADDR_DROPPED, dropped_before);
    read_counter(ADDR_DEFERRED, deferred_before);

    // Build the frame's requests
    ahead_passes = 0;
    foreach (ahead[index]) begin
      for (int request = 0; request < requests_each; request++) begin
        words.push_back(request_word(ahead[index], alloc_next, grant));
        alloc_next++;
      end
      ahead_passes += passes(ahead[index]);
    end
    first_alloc = 16'h2000 + case_count;
    if (!skid)
      words.push_back(request_word(first_onu, first_alloc, SMALL_GRANT));
    expected = BASE_CYCLES + passes(first_onu) - 1 + ahead_passes + (skid ? 1 : 0) + (planted ? plant_cycles : 0);

    // Offer them, then close once every one is taken, or close while the first ONU's requests still stream
    accepted_in_frame = 0;
    send_requests(words);
    repeat (4) @(posedge core_clk);
    if (accepted_in_frame != words.size())
      fail($sformatf("%s: %0d requests accepted, %0d offered", name, accepted_in_frame, words.size()));
    saturated = accepted_in_frame >= SLOTS;
    if (skid) begin
      fork
        stream_requests(first_onu);
        close_frame();
      join
      first_alloc = int'(last_word[20:7]);
    end else begin
      close_frame();
    end
    first_requests = skid ? accepted_in_frame - words.size() : 1;

    // The close is read on channel 0 unless its slots ran out, and then on channel 1, which closes in the same
    // cycle from the same request. Both must agree wherever channel 0 shows it.
    if (ready_fall[1] < 0)
      fail($sformatf("%s: no fall of req1_ready before the map", name));
    if (saturated) begin
      close_at = ready_fall[1];
      close_from = "req1_ready, slots of channel 0 used up";
      if (ready_fall[0] >= 0 && ready_fall[0] > last_accept)
        fail($sformatf("%s: req0_ready fell at %0d after the last request at %0d with the slots used up", name,
                       ready_fall[0], last_accept));
    end else begin
      close_at = ready_fall[0];
      close_from = "req0_ready";
      if (ready_fall[0] < 0)
        fail($sformatf("%s: no fall of req0_ready before the map", name));
      else if (ready_fall[0] != ready_fall[1])
        fail($sformatf("%s: close at %0d on channel 0 and %0d on channel 1", name, ready_fall[0], ready_fall[1]));
      if (last_accept > close_at)
        fail($sformatf("%s: request taken at %0d after the close at %0d", name, last_accept, close_at));
      if (!skid && last_accept >= close_at)
        fail($sformatf("%s: a request taken in the close cycle %0d", name, close_at));
      if (skid && last_accept != close_at)
        fail($sformatf("%s: last request taken at %0d, not in the close cycle %0d", name, last_accept, close_at));
    end
    latency = int'(first_offered[0] - close_at);

    // The map holds the first ONU's burst alone, its newest request first at StartTime 0
    profile = chosen_profile(first_onu);
    if (map_beats[0] != first_requests + 1 || map_structures[0] != first_requests)
      fail($sformatf("%s: map of %0d beats and %0d structures, expected the first burst's %0d alone", name,
                     map_beats[0], map_structures[0], first_requests));
    if (int'(first_data[0][63:50]) != first_alloc || first_data[0][47:31] != 17'd0
        || int'(first_data[0][30:15]) != SMALL_GRANT || int'(first_data[0][13:12]) != profile)
      fail($sformatf("%s: first structure 0x%016h, expected alloc 0x%04h, start 0, grant %0d, profile %0d", name,
                     first_data[0], first_alloc, SMALL_GRANT, profile));
    if (map_beats[1] != 1)
      fail($sformatf("%s: channel 1 map of %0d beats, expected an empty map", name, map_beats[1]));

    // Every burst ahead is dropped, or deferred where the release defers it
    read_counter(ADDR_DROPPED, dropped_after);
    read_counter(ADDR_DEFERRED, deferred_after);
    dropped_after = (dropped_after - dropped_before) & 16'hFFFF;
    deferred_after = (deferred_after - deferred_before) & 16'hFFFF;
    if (outcome == "deferred" && (dropped_after != 0 || deferred_after != ahead.size()))
      fail($sformatf("%s: %0d dropped and %0d deferred, expected %0d deferred", name, dropped_after, deferred_after,
                     ahead.size()));
    if (outcome != "deferred" && (dropped_after != ahead.size() || deferred_after != 0))
      fail($sformatf("%s: %0d dropped and %0d deferred, expected %0d dropped", name, dropped_after, deferred_after,
                     ahead.size()));
    dropped_total += dropped_after;
    deferred_total += deferred_after;

    // Judge the latency against the bound
    verdict = latency == expected ? "match" : "MISMATCH";
    if (latency > INTERFACE_BOUND)
      verdict = {verdict, ", over 16"};
    note($sformatf("%s: %0d bursts ahead in %0d passes, first burst in %0d, %0d in the skid, close at %0d from %s, %s %0d",
                   name, ahead.size(), ahead_passes, passes(first_onu), last_accept == close_at, close_at, close_from,
                   "first beat at", first_offered[0]));
    $display("LATENCY %s ahead=%0d passes=%0d first=%0d skid=%0d cycles=%0d expected=%0d %s", name, ahead.size(),
             ahead_passes, passes(first_onu), skid, latency, expected, verdict);
    if (latency != expected) begin
      misses++;
      fail($sformatf("%s: first beat %0d cycles after the close, the bound gives %0d", name, latency, expected));
    end
    case_latency.push_back(latency);
    if (latency > worst_latency)
      worst_latency = latency;
    if (ahead.size() > largest_ahead) begin
      largest_ahead = ahead.size();
      largest_latency = latency;
    end
    case_count++;
  endtask

  // Drained ONUs in the order 32 to 127, 0 to 15, 17 to 31, every ONU but the one-pass first ONU
  function automatic int drained_onu(int index);
    if (index < 96)
      return 32 + index;
    if (index < 112)
      return index - 96;
    return index - 112 + 17;
  endfunction

  // Run
  initial begin
    logic [31:0] data;
    bit done;
    int ahead [$];
    int sizes [$];
    int returned;
    int over;
    read_settings();
    $display("dba_close_bound_tb: core period %0.3f ns, FRAME_END %0d, merged bursts expected %s%s", core_period,
             FRAME_END, merged_outcome, plant_cycles != 0 ? $sformatf(", %0d cycles planted", plant_cycles) : "");
    if (merged_outcome != "dropped" && merged_outcome != "deferred") begin
      $display("BENCH FAIL: +merged_outcome=%s, must be dropped or deferred", merged_outcome);
      $finish;
    end
    for (int channel = 0; channel < 2; channel++) begin
      ready_fall[channel] = -1;
      in_map[channel] = 1'b0;
      maps_seen[channel] = 0;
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

    // Timer off, profiles 0 to 3 without FEC, FRAME_END
    step = "configure";
    reg_read(ADDR_ID, data);
    note($sformatf("ID reads 0x%08h", data));
    if (data[31:8] != 24'hDBA001 || data[7:0] < 2 || data[7:0] > 4)
      fail($sformatf("ID 0x%08h is not 0xDBA001nn with CANDIDATES 2 to 4", data));
    else
      candidates = int'(data[7:0]);
    reg_write(ADDR_CTRL, CTRL_CHANNELS_NO_TIMER);
    for (int profile = 0; profile < 4; profile++)
      reg_write(ADDR_PROFILE_GUARD + 16'(16 * profile), 32'(guard_words(profile)));
    reg_write(ADDR_CMD, CMD_PROFILE_COMMIT);
    reg_write(ADDR_FRAME_END, FRAME_END);

    // Every ONU of channel 0 eligible for all four profiles with the long preamble, but the first ONU
    for (int onu = 0; onu < ONUS; onu++)
      if (onu == ONE_PASS_ONU)
        configure_onu(onu, 4'b0001, FIRST_PREAMBLE);
      else
        configure_onu(onu, 4'b1111, DRAINED_PREAMBLE);
    note($sformatf("ONU table written, CANDIDATES %0d, so a burst of four eligible profiles takes %0d passes",
                   candidates, passes(32)));

    // An empty frame first, to load the frame values and profile set
    step = "empty frame";
    wait_free();
    close_frame();
    if (map_beats[0] != 1 || first_data[0] != 64'h0)
      fail("the first frame did not give an empty map on channel 0");
    note($sformatf("empty frame: map beat %0d cycles after the close (not judged)", first_offered[0] - ready_fall[0]));

    // Two-pass bursts dropped for cost ahead of the one-pass first ONU
    sizes = {0, 1, 2, 3, 4, 5, 6, 16, 64, 126, 127};
    foreach (sizes[position]) begin
      ahead.delete();
      for (int index = 0; index < sizes[position]; index++)
        ahead.push_back(drained_onu(index));
      measure($sformatf("two_pass_%0d", sizes[position]), ahead, 1, LARGE_GRANT, ONE_PASS_ONU, "dropped", 1'b0,
              sizes[position] == 127);
    end

    // The first ONU's last request still in the skid buffer at the close
    ahead.delete();
    measure("skid_0", ahead, 1, LARGE_GRANT, ONE_PASS_ONU, "dropped", 1'b1, 1'b0);
    ahead = {32, 33, 34, 35, 36, 37};
    measure("skid_6", ahead, 1, LARGE_GRANT, ONE_PASS_ONU, "dropped", 1'b1, 1'b0);

    // ONUs 32 to 37 lose every profile and ONU 17 becomes a two-pass first burst that fits
    step = "reconfigure";
    wait_free();
    for (int onu = 32; onu < 38; onu++)
      configure_onu(onu, 4'b0000, DRAINED_PREAMBLE);
    configure_onu(TWO_PASS_ONU, 4'b1111, FIRST_PREAMBLE);

    ahead = {32, 33, 34, 35, 36, 37};
    measure("no_profile_6", ahead, 1, LARGE_GRANT, TWO_PASS_ONU, "dropped", 1'b0, 1'b0);
    ahead = {32, 38, 33, 39, 34, 40};
    measure("mixed_6", ahead, 1, LARGE_GRANT, TWO_PASS_ONU, "dropped", 1'b0, 1'b0);

    // Two records a burst, which release 1.0 defers rather than drops
    ahead = {38, 39, 40, 41, 42, 43};
    measure("merged_6", ahead, 2, HALF_GRANT, ONE_PASS_ONU, merged_outcome, 1'b0, 1'b0);

    // Let a deferred burst fit, so its records come back once and leave
    step = "flush";
    wait_free();
    reg_write(ADDR_FRAME_END, FLUSH_FRAME_END);
    close_frame();
    returned = merged_outcome == "deferred" ? 12 : 0;
    note($sformatf("flush frame: %0d structures on channel 0, %0d expected", map_structures[0], returned));
    if (map_structures[0] != returned)
      fail($sformatf("flush frame: %0d structures, expected the %0d returned records", map_structures[0], returned));

    // Every ONU two-pass again, the first one with the short preamble so that it fits
    step = "reconfigure";
    wait_free();
    reg_write(ADDR_FRAME_END, FRAME_END);
    for (int onu = 32; onu < 38; onu++)
      configure_onu(onu, 4'b1111, DRAINED_PREAMBLE);
    configure_onu(TWO_PASS_ONU, 4'b1111, DRAINED_PREAMBLE);
    configure_onu(ONE_PASS_ONU, 4'b1111, FIRST_PREAMBLE);
    ahead.delete();
    for (int index = 0; index < 127; index++)
      ahead.push_back(drained_onu(index));
    measure("two_pass_127_first_2", ahead, 1, LARGE_GRANT, ONE_PASS_ONU, "dropped", 1'b0, 1'b0);

    // Frame counts
    step = "counters";
    wait_free();
    reg_read(ADDR_FRAMES, data);
    if (int'(data[15:0]) != maps_seen[0])
      fail($sformatf("FRAMES of channel 0 reads %0d, %0d maps seen", data[15:0], maps_seen[0]));

    // Summary
    over = 0;
    foreach (case_latency[index])
      if (case_latency[index] > INTERFACE_BOUND)
        over++;
    $display("FIGURE close_bound_cycles_%0d_ahead %0d", largest_ahead, largest_latency);
    $display("FIGURE close_bound_worst_cycles %0d", worst_latency);
    note($sformatf("%0d of %0d cases over the interface's %0d cycles, %0d dropped and %0d deferred in all", over,
                   case_count, INTERFACE_BOUND, dropped_total, deferred_total));
    if (misses == 0 && case_count == sizes.size() + 6)
      $display("BOUND PASS: %0d cases match %0d + skid + passes of the bursts ahead + passes of the first burst - 1",
               case_count, BASE_CYCLES);
    else
      $display("BOUND FAIL: %0d of %0d cases differ from the bound", misses, case_count);
    $display("dba_close_bound_tb: %0d core cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
