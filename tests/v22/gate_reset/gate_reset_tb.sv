// Core resets with the clock gates closed

`timescale 1ns / 10fs

module gate_reset_tb;

  localparam int CHANNELS = 4;
  localparam int PROFILES = 4;
  localparam int COUNTERS = 6;
  localparam int SERIALS = 1024;
  localparam int WAIT_LIMIT = 400;
  localparam int OFFER_LIMIT = 64;
  localparam int MAP_LIMIT = 4000;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_CMD = 16'h008;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h00C;
  localparam logic [15:0] ADDR_FRAME_END = 16'h010;
  localparam logic [15:0] ADDR_BURST_WORDS_MAX = 16'h014;
  localparam logic [15:0] ADDR_STATUS = 16'h018;
  localparam logic [15:0] ADDR_ONU_SELECT = 16'h020;
  localparam logic [15:0] ADDR_ONU_CONFIG = 16'h024;
  localparam logic [31:0] CMD_CLOSE = 32'h1;
  localparam logic [31:0] CMD_PROFILE_COMMIT = 32'h2;
  localparam string COUNTER_NAMES [COUNTERS] = '{"FRAMES", "HELD_CLOSES", "DROPPED", "DEFERRED", "CARRIED",
                                                 "ACCEPTED"};

  // Reset values of the interface
  localparam logic [31:0] CTRL_RESET = 32'h0000_010F;
  localparam logic [31:0] FRAME_CYCLES_RESET = 32'd100000;
  localparam logic [31:0] FRAME_END_RESET = 32'd97656;
  localparam logic [31:0] BURST_WORDS_MAX_RESET = 32'd65535;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0100;
  localparam logic [31:0] CODE_RESET = 32'h0054_01C8;
  localparam logic [31:0] RECIP_RESET = 32'h0004_7DC2;

  // ONU configuration: profile 0 only, preamble 4 words, delimiter 2 words
  localparam int PREAMBLE = 4;
  localparam int DELIMITER = 2;
  localparam int DROP_ONU = 4;
  localparam int ONU_LIST [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 20, 21};
  localparam int SMALL_ONUS [6] = '{5, 6, 7, 8, 11, 12};

  // Core edges fall on whole half picoseconds and fabric edges 30 fs after one. The core reset pin and
  // the request and map inputs change well between core edges.
  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 5.0;
  localparam real FABRIC_OFFSET = 1.10003;
  localparam real PIN_DELAY = 0.3;
  localparam real DRIVE_DELAY = 0.2;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
  logic [3:0] req_valid = '0;
  logic [47:0] req_data [CHANNELS];
  wire [3:0] req_ready;
  wire [3:0] map_valid;
  wire [3:0] map_first;
  wire [3:0] map_last;
  wire [63:0] map_data [CHANNELS];
  logic [3:0] map_ready = '1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  initial
    for (int channel = 0; channel < CHANNELS; channel++)
      req_data[channel] = '0;

  dba_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Check results
  int checks_run = 0;
  int checks_failed = 0;
  string failed_names [$];
  string stage = "powerup";

  function automatic void check(bit passed, string name, string detail);
    string full_name;
    bit listed;
    checks_run++;
    if (passed)
      return;
    checks_failed++;
    full_name = {stage, ".", name};
    listed = 1'b0;
    foreach (failed_names[index])
      if (failed_names[index] == full_name)
        listed = 1'b1;
    if (!listed)
      failed_names.push_back(full_name);
    $display("FAIL %s: %s at %0.3f ns", full_name, detail, $realtime);
  endfunction

  // Bus decoder: ahb_hready follows the block only in the block's own data phase
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;

  always @(posedge fabric_clk) begin : fabric_edge
    sampled_ready = ahb_hready;
    sampled_resp = ahb_hresp;
    sampled_rdata = ahb_hrdata;
  end

  // Sample the request and map ports on every core edge, before the edge's updates
  logic [3:0] took = '0;
  logic [65:0] seen_beats [CHANNELS][$];
  int map_ends [CHANNELS];

  always @(posedge core_clk) begin : core_edge
    for (int channel = 0; channel < CHANNELS; channel++) begin
      took[channel] = req_valid[channel] && req_ready[channel] === 1'b1;
      if (map_ready[channel] && map_valid[channel] !== 1'b0 && core_rst_n) begin
        seen_beats[channel].push_back({map_first[channel], map_last[channel], map_data[channel]});
        if (map_last[channel] !== 1'b0)
          map_ends[channel]++;
      end
    end
  end

  task automatic bus_edge();
    @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic core_edge_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // One single AHB transfer, started 0.1 ns after a fabric edge; it must end with OKAY
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data);
    int waited;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    bus_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    data_phase = 1'b1;
    waited = 0;
    do begin
      bus_edge();
      waited++;
    end while (sampled_ready !== 1'b1 && waited < WAIT_LIMIT);
    data_phase = 1'b0;
    read_data = sampled_rdata;
    check(sampled_ready === 1'b1 && sampled_resp === 1'b0, "bus",
          $sformatf("%s of 0x%03h ended with ready %b and response %b after %0d cycles", write ? "write" : "read",
                    address, sampled_ready, sampled_resp, waited));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, name, $sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value,
                                              expected));
  endtask

  function automatic logic [15:0] profile_address(int profile, int field);
    return 16'(16'h040 + 16 * profile + 4 * field);
  endfunction

  function automatic logic [15:0] counter_address(int channel, int kind);
    return 16'(16'h080 + 32 * channel + 4 * kind);
  endfunction

  // Register settings that a core reset must clear
  typedef struct {
    logic [31:0] ctrl;
    logic [31:0] frame_cycles;
    logic [31:0] frame_end;
    logic [31:0] burst_words_max;
    logic [31:0] onu_select;
    logic [31:0] guard [PROFILES];
    logic [31:0] code [PROFILES];
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.ctrl = CTRL_RESET;
    settings.frame_cycles = FRAME_CYCLES_RESET;
    settings.frame_end = FRAME_END_RESET;
    settings.burst_words_max = BURST_WORDS_MAX_RESET;
    settings.onu_select = 32'h0;
    for (int profile = 0; profile < PROFILES; profile++) begin
      settings.guard[profile] = 32'h0;
      settings.code[profile] = CODE_RESET;
    end
    return settings;
  endfunction

  // PROFILE_RECIP as the interface gives it, floor(2^27 / K) + 1, with K raised to 64
  function automatic logic [31:0] reciprocal_of(logic [31:0] code);
    int codeword;
    codeword = int'(code[9:0]);
    if (codeword < 64)
      codeword = 64;
    return 32'((2 ** 27) / codeword + 1);
  endfunction

  task automatic write_settings(input settings_t settings);
    write_register(ADDR_CTRL, settings.ctrl);
    write_register(ADDR_FRAME_CYCLES, settings.frame_cycles);
    write_register(ADDR_FRAME_END, settings.frame_end);
    write_register(ADDR_BURST_WORDS_MAX, settings.burst_words_max);
    write_register(ADDR_ONU_SELECT, settings.onu_select);
    for (int profile = 0; profile < PROFILES; profile++) begin
      write_register(profile_address(profile, 0), settings.guard[profile]);
      write_register(profile_address(profile, 1), settings.code[profile]);
    end
  endtask

  task automatic expect_settings(input settings_t settings, input logic [31:0] status);
    logic [31:0] id_value;
    read_register(ADDR_ID, id_value);
    check(id_value[31:8] === 24'hDBA001, "ID", $sformatf("ID reads 0x%08h, expected 0xDBA001nn", id_value));
    expect_register("CTRL", ADDR_CTRL, settings.ctrl);
    expect_register("CMD", ADDR_CMD, 32'h0);
    expect_register("FRAME_CYCLES", ADDR_FRAME_CYCLES, settings.frame_cycles);
    expect_register("FRAME_END", ADDR_FRAME_END, settings.frame_end);
    expect_register("BURST_WORDS_MAX", ADDR_BURST_WORDS_MAX, settings.burst_words_max);
    expect_register("STATUS", ADDR_STATUS, status);
    expect_register("ONU_SELECT", ADDR_ONU_SELECT, settings.onu_select);
    for (int profile = 0; profile < PROFILES; profile++) begin
      expect_register("PROFILE_GUARD", profile_address(profile, 0), settings.guard[profile]);
      expect_register("PROFILE_CODE", profile_address(profile, 1), settings.code[profile]);
      expect_register("PROFILE_RECIP", profile_address(profile, 2), reciprocal_of(settings.code[profile]));
    end
  endtask

  task automatic expect_counters(input int expected [CHANNELS][COUNTERS]);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int kind = 0; kind < COUNTERS; kind++)
        expect_register(COUNTER_NAMES[kind], counter_address(channel, kind), 32'(expected[channel][kind]));
  endtask

  task automatic expect_zero_counters();
    int zero [CHANNELS][COUNTERS];
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int kind = 0; kind < COUNTERS; kind++)
        zero[channel][kind] = 0;
    expect_counters(zero);
  endtask

  // ONU table
  function automatic logic [31:0] onu_word(int channel, int onu);
    logic [3:0] eligible;
    eligible = onu == DROP_ONU ? 4'h0 : 4'h1;
    return {4'hA, 4'(channel), 8'(onu), 4'(DELIMITER), 8'(PREAMBLE), eligible};
  endfunction

  task automatic write_table();
    for (int channel = 0; channel < CHANNELS; channel++)
      foreach (ONU_LIST[index]) begin
        write_register(ADDR_ONU_SELECT, 32'(channel << 8 | ONU_LIST[index]));
        write_register(ADDR_ONU_CONFIG, onu_word(channel, ONU_LIST[index]));
      end
  endtask

  // Read ONU 0 of channel 0 through the cleared ONU_SELECT, then ONU 21 of channel 3
  task automatic expect_table_kept();
    logic [31:0] word;
    read_register(ADDR_ONU_CONFIG, word);
    check(word === onu_word(0, 0), "onu_table",
          $sformatf("ONU_CONFIG after the reset reads 0x%08h, ONU 0 of channel 0 holds 0x%08h", word, onu_word(0, 0)));
    write_register(ADDR_ONU_SELECT, 32'h315);
    read_register(ADDR_ONU_CONFIG, word);
    check(word === onu_word(3, 21), "onu_table",
          $sformatf("ONU 21 of channel 3 reads 0x%08h, written 0x%08h", word, onu_word(3, 21)));
    write_register(ADDR_ONU_SELECT, 32'h0);
  endtask

  // Requests: the Alloc-ID holds the channel and a serial number, the flags follow the serial
  logic [47:0] requests [CHANNELS][SERIALS];
  int next_serial [CHANNELS];

  function automatic logic [47:0] request_word(int channel, int serial, int onu, int grant);
    return {8'h5A, serial[2], serial[1], serial[0], 16'(grant), 2'(channel), 12'(serial), 7'(onu)};
  endfunction

  // Offer one request for up to limit cycles, and take it back if it is not accepted
  task automatic offer(input int channel, input int onu, input int grant, input int limit, output bit taken,
                       output int serial);
    int waited;
    serial = next_serial[channel];
    next_serial[channel]++;
    requests[channel][serial] = request_word(channel, serial, onu, grant);
    req_data[channel] = requests[channel][serial];
    req_valid[channel] = 1'b1;
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < limit) begin
      core_edge_wait(1);
      taken = took[channel];
      waited++;
    end
    req_valid[channel] = 1'b0;
  endtask

  // Offer requests one after another until one is not taken, and keep the serials of those accepted
  int sent [CHANNELS][$];

  task automatic send(input int channel, input int onu, input int grant, input int count);
    bit taken;
    int serial;
    for (int index = 0; index < count; index++) begin
      offer(channel, onu, grant, OFFER_LIMIT, taken, serial);
      if (!taken)
        break;
      sent[channel].push_back(serial);
    end
  endtask

  function automatic void clear_sent();
    for (int channel = 0; channel < CHANNELS; channel++)
      sent[channel].delete();
  endfunction

  // Serial of the index-th request accepted in this frame, or -1 where fewer were taken
  function automatic int request_serial(int channel, int index);
    if (index < sent[channel].size())
      return sent[channel][index];
    return -1;
  endfunction

  task automatic send_one(input int channel, input int onu, input int grant);
    int earlier;
    earlier = sent[channel].size();
    send(channel, onu, grant, 1);
    check(sent[channel].size() == earlier + 1, $sformatf("accepted%0d", channel),
          $sformatf("channel %0d did not accept a request of ONU %0d within %0d cycles", channel, onu, OFFER_LIMIT));
  endtask

  // Expected maps
  logic [65:0] expected_beats [CHANNELS][$];
  bit map_open [CHANNELS];

  function automatic logic [11:0] hec_of(logic [51:0] header);
    logic [11:0] crc;
    crc = 12'd0;
    for (int position = 51; position >= 0; position--)
      if (crc[11] ^ header[position])
        crc = {crc[10:0], 1'b0} ^ 12'h80F;
      else
        crc = {crc[10:0], 1'b0};
    return crc;
  endfunction

  function automatic void expect_structure(int channel, int serial, logic [16:0] start_time);
    logic [47:0] request;
    logic [51:0] header;
    request = serial < 0 ? '1 : requests[channel][serial];
    header = {request[20:7], request[37], request[38], start_time, request[36:21], request[39], 2'd0};
    expected_beats[channel].push_back({!map_open[channel], 1'b0, header, hec_of(header)});
    map_open[channel] = 1'b1;
  endfunction

  // A burst's structures, newest request first, the first with the burst's StartTime
  function automatic void expect_burst(int channel, logic [16:0] start_time, int serials[$]);
    for (int index = serials.size() - 1; index >= 0; index--)
      expect_structure(channel, serials[index], index == serials.size() - 1 ? start_time : 17'h1FFFF);
  endfunction

  function automatic void expect_end(int channel, int structures);
    expected_beats[channel].push_back({!map_open[channel], 1'b1, 48'd0, 16'(structures)});
    map_open[channel] = 1'b0;
  endfunction

  function automatic void clear_maps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      seen_beats[channel].delete();
      expected_beats[channel].delete();
      map_ends[channel] = 0;
      map_open[channel] = 1'b0;
    end
  endfunction

  function automatic string beat_text(logic [65:0] beat);
    return $sformatf("%s%s0x%016h", beat[65] === 1'b1 ? "first " : "", beat[64] === 1'b1 ? "last " : "", beat[63:0]);
  endfunction

  // Wait for the given number of maps on every channel, then compare them beat for beat
  task automatic expect_maps(input string name, input int maps);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < MAP_LIMIT) begin
      core_edge_wait(1);
      waited++;
      done = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (map_ends[channel] < maps)
          done = 1'b0;
    end
    core_edge_wait(8);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int differ;
      string note;
      differ = -1;
      for (int index = 0; index < seen_beats[channel].size() && index < expected_beats[channel].size(); index++)
        if (differ < 0 && seen_beats[channel][index] !== expected_beats[channel][index])
          differ = index;
      if (differ < 0 && seen_beats[channel].size() != expected_beats[channel].size())
        differ = seen_beats[channel].size() < expected_beats[channel].size() ? seen_beats[channel].size()
                                                                            : expected_beats[channel].size();
      note = "";
      if (differ >= 0)
        note = $sformatf(", first difference at beat %0d: %s, expected %s", differ,
                         differ < seen_beats[channel].size() ? beat_text(seen_beats[channel][differ]) : "none",
                         differ < expected_beats[channel].size() ? beat_text(expected_beats[channel][differ]) : "none");
      check(differ < 0, $sformatf("%s%0d", name, channel),
            $sformatf("channel %0d sent %0d beats in %0d maps, expected %0d beats in %0d%s", channel,
                      seen_beats[channel].size(), map_ends[channel], expected_beats[channel].size(), maps, note));
    end
    clear_maps();
  endtask

  // Wait until no close is held, no map streams and no reciprocal is computed, then let the gates close
  task automatic wait_idle();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
    end while ((status & 32'h2FF) != 0 && reads < 100);
    check((status & 32'h2FF) == 0, "idle", $sformatf("STATUS still reads 0x%08h", status));
    core_edge_wait(100);
  endtask

  // Power-up order of the interface: both resets with both clocks running, the fabric side released
  // first, the core side at least four core cycles later
  task automatic power_up();
    bus_edge();
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) bus_edge();
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #(PIN_DELAY);
    core_rst_n = 1'b1;
    settle();
  endtask

  // Wait well past the first fabric edge from which an access is served after a core reset
  task automatic settle();
    repeat (16) @(posedge core_clk);
    repeat (4) bus_edge();
  endtask

  // Ports around a core reset: the handshakes low at once and until two core edges after the rise, then
  // req_ready high from the third edge, and the map port registers at their reset value
  task automatic expect_map_port(input string when);
    for (int channel = 0; channel < CHANNELS; channel++)
      check(map_valid[channel] === 1'b0 && map_first[channel] === 1'b0 && map_last[channel] === 1'b0
                && map_data[channel] === 64'd0, $sformatf("map_port%0d", channel),
            $sformatf("%s channel %0d shows valid %b, first %b, last %b, data 0x%016h", when, channel,
                      map_valid[channel], map_first[channel], map_last[channel], map_data[channel]));
  endtask

  task automatic pulse_core_reset(input int cycles);
    int rose_at [CHANNELS];
    @(posedge core_clk);
    #(PIN_DELAY);
    core_rst_n = 1'b0;
    #0.1;
    for (int channel = 0; channel < CHANNELS; channel++)
      check(req_ready[channel] === 1'b0 && map_valid[channel] === 1'b0, $sformatf("in_reset%0d", channel),
            $sformatf("channel %0d shows req_ready %b and map_valid %b just after core_rst_n fell", channel,
                      req_ready[channel], map_valid[channel]));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_edge_wait(1);
      for (int channel = 0; channel < CHANNELS; channel++)
        check(req_ready[channel] === 1'b0 && map_valid[channel] === 1'b0, $sformatf("in_reset%0d", channel),
              $sformatf("channel %0d shows req_ready %b and map_valid %b in the reset", channel, req_ready[channel],
                        map_valid[channel]));
    end
    expect_map_port("in the reset,");
    @(posedge core_clk);
    #(PIN_DELAY);
    core_rst_n = 1'b1;
    $display("%s: core_rst_n low for %0d core cycles, released at %0.3f ns", stage, cycles + 1, $realtime);

    for (int channel = 0; channel < CHANNELS; channel++)
      rose_at[channel] = 0;
    for (int edge_number = 1; edge_number <= 16; edge_number++) begin
      core_edge_wait(1);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (rose_at[channel] == 0 && req_ready[channel] === 1'b1)
          rose_at[channel] = edge_number;
        else if (rose_at[channel] != 0 && req_ready[channel] !== 1'b1)
          rose_at[channel] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      check(rose_at[channel] == 3, $sformatf("ready%0d", channel),
            rose_at[channel] < 0 ? $sformatf("req%0d_ready fell again after the release", channel)
            : rose_at[channel] == 0 ? $sformatf("req%0d_ready stayed low for 16 core edges after the release", channel)
            : $sformatf("req%0d_ready rose on core edge %0d after the release, expected 3", channel, rose_at[channel]));
    expect_map_port("after the release,");
  endtask

  // Reset 1: registers alone
  task automatic registers_scenario();
    settings_t written;
    logic [31:0] status;
    int reads;

    stage = "setup1";
    written.ctrl = 32'h0000_0005;
    written.frame_cycles = 32'd54321;
    written.frame_end = 32'd4321;
    written.burst_words_max = 32'd1234;
    written.onu_select = 32'h0000_037F;
    for (int profile = 0; profile < PROFILES; profile++) begin
      written.guard[profile] = 32'(32'h100 | (5 + 17 * profile));
      written.code[profile] = {8'd0, 8'(3 + profile), 6'd0, 10'(64 + 300 * profile)};
    end
    write_settings(written);

    // Wait for the four divisions, then read every setting back
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
    end while (status[9] !== 1'b0 && reads < 20);
    expect_settings(written, 32'h0);
    $display("%s: registers written and read back, PROFILE_RECIP 0x%06h 0x%06h 0x%06h 0x%06h", stage,
             reciprocal_of(written.code[0]), reciprocal_of(written.code[1]), reciprocal_of(written.code[2]),
             reciprocal_of(written.code[3]));
    wait_idle();

    stage = "reset1";
    pulse_core_reset(3);
    settle();
    expect_settings(reset_settings(), STATUS_RESET);
    expect_zero_counters();
    expect_table_kept();
    $display("%s: registers, counters and the ONU table read back after the reset", stage);
  endtask

  // Frame A on one channel: a placed, a deferred, a carried, a dropped and six small bursts
  task automatic frame_a_traffic(input int channel);
    send_one(channel, 1, 1000);
    send_one(channel, 2, 1000);
    send_one(channel, 3, 80);
    send_one(channel, 3, 80);
    send_one(channel, DROP_ONU, 10);
    foreach (SMALL_ONUS[index])
      send_one(channel, SMALL_ONUS[index], 10);
  endtask

  // First frame after the reset on one channel: two requests of one ONU whose grants exceed frame C's
  // burst maximum, then one request a cycle to the 128 that the channel must take, and a 129th it must not
  task automatic after_reset_traffic(input int channel);
    bit taken;
    int serial;
    send(channel, 20, 90, 2);
    if (sent[channel].size() == 2)
      send(channel, 21, 1, 126);
    if (sent[channel].size() == 128) begin
      offer(channel, 22, 1, OFFER_LIMIT, taken, serial);
      check(!taken, $sformatf("accepted%0d", channel),
            $sformatf("channel %0d accepted a 129th request in the first frame after the reset", channel));
    end
  endtask

  // Reset 2: a core reset in the middle of a frame, with state behind every observable gate
  task automatic traffic_scenario();
    int frame_a [CHANNELS][$];
    int counters [CHANNELS][COUNTERS];
    settings_t written;
    logic [31:0] status;
    bit taken;
    int serial;
    int reads;

    stage = "setup2";
    clear_maps();

    // Load a frame end of 1,500 words, a burst maximum of 100 words and a guard of 20 words on profile 0
    write_register(ADDR_CTRL, 32'h0000_000F);
    write_register(ADDR_FRAME_END, 32'd1500);
    write_register(ADDR_BURST_WORDS_MAX, 32'd100);
    write_register(profile_address(0, 0), 32'd20);
    write_register(ADDR_CMD, CMD_PROFILE_COMMIT);
    write_register(ADDR_CMD, CMD_CLOSE);
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_end(channel, 0);
    expect_maps("empty_map", 1);
    $display("%s: frame end 1500, burst maximum 100 and guard 20 loaded by a close", stage);

    // Frame A, with the framer stalled: a deferred, a carried and a dropped burst on every channel
    map_ready = '0;
    clear_sent();
    fork
      frame_a_traffic(0);
      frame_a_traffic(1);
      frame_a_traffic(2);
      frame_a_traffic(3);
    join
    for (int channel = 0; channel < CHANNELS; channel++)
      frame_a[channel] = sent[channel];
    write_register(ADDR_CMD, CMD_CLOSE);
    core_edge_wait(300);
    expect_register("STATUS", ADDR_STATUS, 32'h0000_01F0);

    // Frame B: one more carried record on channels 1 to 3, and a close held behind the stalled map
    clear_sent();
    for (int channel = 1; channel < CHANNELS; channel++)
      send_one(channel, 3, 80);
    write_register(ADDR_CMD, CMD_CLOSE);
    core_edge_wait(20);
    expect_register("STATUS", ADDR_STATUS, 32'h0000_01FF);
    write_register(ADDR_CTRL, 32'h0000_000D);

    // Take frame A's map, after which the held close ends frame B
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_structure(channel, frame_a[channel][0], 17'd0);
      expect_structure(channel, frame_a[channel][2], 17'd1026);
      for (int index = 5; index < 11; index++)
        expect_structure(channel, frame_a[channel][index], 17'(1132 + 36 * (index - 5)));
      expect_end(channel, 8);
      expect_structure(channel, frame_a[channel][1], 17'd0);
      expect_structure(channel, frame_a[channel][3], 17'd1026);
      expect_end(channel, 2);
    end
    map_ready = '1;
    expect_maps("setup_map", 2);
    $display("%s: two frames closed, one close held, channel 1 disabled from the next frame", stage);

    // Frame C, in which the reset comes: channel 0 full, channel 1 disabled, open bursts on every channel
    for (int channel = 0; channel < CHANNELS; channel++)
      counters[channel][5] = 11 + sent[channel].size();
    clear_sent();
    send(0, 13, 1, 129);
    check(sent[0].size() == 128, "accepted0",
          $sformatf("channel 0 accepted %0d requests in a frame with no returned records, expected 128",
                    sent[0].size()));
    send_one(3, 9, 10);
    send_one(3, 10, 10);
    offer(1, 9, 10, OFFER_LIMIT, taken, serial);
    check(!taken, "disabled1", "channel 1 accepted a request in a frame after its enable was cleared");

    // Leave every register away from its reset value, with the profile set not committed
    written.ctrl = 32'h0000_000D;
    written.frame_cycles = 32'd50000;
    written.frame_end = 32'd3000;
    written.burst_words_max = 32'd200;
    written.onu_select = 32'h0000_0225;
    written.guard[0] = 32'd20;
    for (int profile = 1; profile < PROFILES; profile++)
      written.guard[profile] = 32'(32'h0AB + 32'h100 * (profile % 2) + profile);
    for (int profile = 0; profile < PROFILES; profile++)
      written.code[profile] = {8'd0, 8'(8 * (profile + 1)), 6'd0, 10'(profile == 3 ? 1000 : 100 * (profile + 1))};
    write_register(ADDR_FRAME_CYCLES, written.frame_cycles);
    write_register(ADDR_FRAME_END, written.frame_end);
    write_register(ADDR_BURST_WORDS_MAX, written.burst_words_max);
    write_register(ADDR_ONU_SELECT, written.onu_select);
    for (int profile = 1; profile < PROFILES; profile++)
      write_register(profile_address(profile, 0), written.guard[profile]);
    for (int profile = 0; profile < PROFILES; profile++)
      write_register(profile_address(profile, 1), written.code[profile]);
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
    end while (status[9] !== 1'b0 && reads < 20);
    expect_settings(written, 32'h0);

    // Every counter away from zero
    for (int channel = 0; channel < CHANNELS; channel++) begin
      counters[channel][0] = 3;
      counters[channel][1] = 1;
      counters[channel][2] = 1;
      counters[channel][3] = 1;
      counters[channel][4] = channel == 0 ? 29 : 2;
      counters[channel][5] += sent[channel].size();
    end
    expect_counters(counters);
    for (int channel = 0; channel < CHANNELS; channel++)
      check(req_ready[channel] === (channel >= 2), $sformatf("ready%0d", channel),
            $sformatf("req%0d_ready is %b before the reset", channel, req_ready[channel]));
    $display("%s: frame C open, channel 0 full after %0d requests, every counter and register set", stage,
             sent[0].size());
    wait_idle();

    stage = "reset2";
    pulse_core_reset(3);
    settle();
    expect_settings(reset_settings(), STATUS_RESET);
    expect_zero_counters();
    expect_table_kept();
    check(seen_beats[0].size() + seen_beats[1].size() + seen_beats[2].size() + seen_beats[3].size() == 0,
          "early_map", "a map beat came out before the first close after the reset");
    $display("%s: registers, counters and the ONU table read back after the reset", stage);

    // First frame after the reset, with a profile write that the close must not load
    stage = "after2";
    write_register(profile_address(0, 0), 32'd7);
    expect_register("STATUS", ADDR_STATUS, 32'h0000_0000);
    clear_sent();
    fork
      after_reset_traffic(0);
      after_reset_traffic(1);
      after_reset_traffic(2);
      after_reset_traffic(3);
    join
    for (int channel = 0; channel < CHANNELS; channel++)
      check(sent[channel].size() == 128, $sformatf("accepted%0d", channel),
            $sformatf("channel %0d accepted %0d requests in the first frame after the reset, expected 128", channel,
                      sent[channel].size()));
    check(seen_beats[0].size() + seen_beats[1].size() + seen_beats[2].size() + seen_beats[3].size() == 0,
          "early_map", "a map beat came out before the first close after the reset");

    // Every request counted under the reset burst maximum, and costed under the reset profile set
    write_register(ADDR_CMD, CMD_CLOSE);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int first_burst [$];
      int second_burst [$];
      for (int index = 0; index < 128; index++)
        if (index < 2)
          first_burst.push_back(request_serial(channel, index));
        else
          second_burst.push_back(request_serial(channel, index));
      expect_burst(channel, 17'd0, first_burst);
      expect_burst(channel, 17'(PREAMBLE + DELIMITER + 180), second_burst);
      expect_end(channel, 128);
    end
    expect_maps("map", 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      counters[channel][0] = 1;
      counters[channel][1] = 0;
      counters[channel][2] = 0;
      counters[channel][3] = 0;
      counters[channel][4] = 0;
      counters[channel][5] = 128;
    end
    expect_counters(counters);

    // Nothing returns into the second frame
    write_register(ADDR_CMD, CMD_CLOSE);
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_end(channel, 0);
    expect_maps("second_map", 1);
    $display("%s: first and second maps after the reset compared", stage);
  endtask

  initial begin : main
    string names;
    $display("core resets with the clock gates closed, core %0.3f ns, fabric %0.3f ns", CORE_PERIOD, FABRIC_PERIOD);
    for (int channel = 0; channel < CHANNELS; channel++)
      next_serial[channel] = 0;

    power_up();
    clear_maps();
    expect_settings(reset_settings(), STATUS_RESET);
    expect_zero_counters();
    write_table();
    $display("%s: reset values read, %0d ONU configuration words written", stage, CHANNELS * 16);

    registers_scenario();
    traffic_scenario();

    $display("checks: %0d run, %0d failed", checks_run, checks_failed);
    if (checks_failed == 0 && checks_run > 0)
      $display("GATE RESET PASS");
    else begin
      names = "";
      foreach (failed_names[index])
        if (index == 0)
          names = failed_names[index];
        else
          names = {names, ", ", failed_names[index]};
      $display("GATE RESET FAIL %s", names);
    end
    $finish;
  end

  // Guard against a hang that no wait limit catches
  initial begin
    #2ms;
    $display("GATE RESET FAIL timeout: simulation time limit reached in stage %s", stage);
    $finish;
  end

endmodule
