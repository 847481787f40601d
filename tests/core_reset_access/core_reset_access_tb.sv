// ONU_CONFIG access across a short core reset

`timescale 1ns / 10fs

module core_reset_access_tb;

  localparam logic [15:0] ADDR_ONU_SELECT = 16'h020;
  localparam logic [15:0] ADDR_ONU_CONFIG = 16'h024;
  localparam int CHANNELS = 4;
  localparam int ONUS = 128;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int UNKNOWN = 2;
  localparam int TIMEOUT = 3;
  localparam int WAIT_LIMIT = 400;
  localparam int MAX_STEPS = 1000;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ONUs of a scenario: the target, ONU 0 of channel 0 and the two that share a field with the target
  localparam int TARGET = 0;
  localparam int ZERO = 1;
  localparam int SAME_ONU = 2;
  localparam int SAME_CHANNEL = 3;
  localparam int WATCHED = 4;
  localparam logic [9:0] WATCHED_SELECT [WATCHED] = '{10'h105, 10'h000, 10'h005, 10'h100};
  localparam logic [3:0] WATCHED_TAG [WATCHED] = '{4'hB, 4'hA, 4'hC, 4'hD};
  localparam logic [3:0] NEW_TAG = 4'h7;

  // Settings
  real core_period = 1.25;
  real fabric_period = 5.0;
  real step = 0.25;
  real first_offset = 0.1;
  int min_steps = 100;
  string access_kind = "write";
  bit write_access;
  real widths [$];

  // Core edges fall on whole half picoseconds, fabric edges 30 fs after one and reset pin changes 60 fs
  // after one, for clock periods in whole picoseconds. No pin change meets a clock edge, so no outcome
  // depends on the order of events within a time step.
  real fabric_offset = 1.10003;
  real fabric_phase = 0.0;
  real pin_offset = 0.00003;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase));
    #(fabric_offset + fabric_phase);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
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

  // Bus decoder: ahb_hready follows the block only in the block's own data phase
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // Response sampling and form checks on every fabric edge
  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic previous_resp = 1'b0;
  logic previous_ready = 1'b1;
  bit monitor_on = 1'b0;
  int protocol_errors = 0;
  string protocol_note = "";

  always @(posedge fabric_clk) begin : fabric_edge
    sampled_ready = ahb_hready;
    sampled_resp = ahb_hresp;
    sampled_rdata = ahb_hrdata;
    if (monitor_on && fabric_rst_n) begin
      if (data_phase) begin
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
          protocol_fault("unknown ahb_hreadyout or ahb_hresp in a data phase");
        else if (ahb_hreadyout && ahb_hresp && !(previous_resp && !previous_ready))
          protocol_fault("ERROR response without its first cycle");
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        protocol_fault("ERROR response started outside a data phase");
      end
    end
    previous_resp = data_phase ? ahb_hresp : 1'b0;
    previous_ready = data_phase ? ahb_hreadyout : 1'b1;
  end

  function automatic void protocol_fault(string text);
    protocol_errors++;
    if (protocol_note == "")
      protocol_note = $sformatf("%s at %0.4f ns", text, $realtime);
  endfunction

  // Drive the bus 0.1 ns after a fabric edge, once the edge's samples are taken
  task automatic bus_edge();
    @(posedge fabric_clk);
    #0.1;
  endtask

  // One single AHB transfer. It starts 0.1 ns after a fabric edge and returns 0.1 ns after the edge that
  // ends its data phase.
  event accepted;
  realtime accepted_at;
  realtime ended_at;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output int response);
    int waited;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    accepted_at = $realtime;
    ->accepted;
    #0.1;
    if (sampled_ready !== 1'b1)
      protocol_fault("address phase not accepted on the first edge");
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
    ended_at = $realtime - 0.1;
    data_phase = 1'b0;
    read_data = sampled_rdata;
    if (sampled_ready !== 1'b1)
      response = TIMEOUT;
    else if (sampled_resp === 1'b0)
      response = OKAY;
    else if (sampled_resp === 1'b1)
      response = ERROR;
    else
      response = UNKNOWN;
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      UNKNOWN: return "unknown response";
      default: return "no response";
    endcase
  endfunction

  // Power-up order of the interface: both resets with both clocks running, the fabric side released
  // first, the core side at least four core cycles later
  task automatic power_up();
    monitor_on = 1'b0;
    data_phase = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    bus_edge();
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) bus_edge();
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    bus_edge();
    core_rst_n = 1'b1;
    settle();
    monitor_on = 1'b1;
  endtask

  // Wait well past the point from which every release serves an access after a core reset
  task automatic settle();
    repeat (16) @(posedge core_clk);
    repeat (4) bus_edge();
  endtask

  // Register access that must end with OKAY
  int setup_faults = 0;
  string setup_note = "";

  task automatic must_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data);
    int response;
    transfer(write, address, write_data, read_data, response);
    if (response != OKAY) begin
      setup_faults++;
      if (setup_note == "")
        setup_note = $sformatf("%s of 0x%03h ended with %s", write ? "write" : "read", address,
                               response_name(response));
    end
  endtask

  task automatic write_onu(input logic [9:0] select, input logic [31:0] word);
    logic [31:0] unused;
    must_access(1'b1, ADDR_ONU_SELECT, 32'(select), unused);
    must_access(1'b1, ADDR_ONU_CONFIG, word, unused);
  endtask

  task automatic read_onu(input logic [9:0] select, output logic [31:0] word);
    logic [31:0] unused;
    must_access(1'b1, ADDR_ONU_SELECT, 32'(select), unused);
    must_access(1'b0, ADDR_ONU_CONFIG, 32'h0, word);
  endtask

  // Values of a scenario, distinct for each ONU and each scenario
  int scenario_count = 0;

  function automatic logic [31:0] scenario_word(logic [3:0] tag, int scenario);
    return {tag, 4'h5, 24'(scenario)};
  endfunction

  function automatic logic [31:0] fill_word(int channel, int onu);
    return {8'hE1, 8'(channel), 8'(onu), 8'h3C};
  endfunction

  function automatic bit is_watched(int channel, int onu);
    for (int index = 0; index < WATCHED; index++)
      if (WATCHED_SELECT[index] == 10'(channel << 8 | onu))
        return 1'b1;
    return 1'b0;
  endfunction

  // Outcome of one scenario
  typedef struct {
    int response;
    logic [31:0] read_data;
    logic [31:0] seen [WATCHED];
    logic [31:0] written [WATCHED];
    logic [31:0] new_word;
    realtime length;
    bit failed;
    bit kept;
    string text;
  } outcome_t;

  task automatic run_scenario(input bit with_reset, input real offset, input real width, output outcome_t outcome);
    logic [31:0] unused;
    int scenario;
    int protocol_before;
    scenario_count++;
    scenario = scenario_count;
    protocol_before = protocol_errors;
    protocol_note = "";
    setup_faults = 0;
    setup_note = "";
    for (int index = 0; index < WATCHED; index++)
      outcome.written[index] = scenario_word(WATCHED_TAG[index], scenario);
    outcome.new_word = scenario_word(NEW_TAG, scenario);

    // Set the four words, ONU 0 of channel 0 last, then select ONU 5 of channel 1
    write_onu(WATCHED_SELECT[TARGET], outcome.written[TARGET]);
    write_onu(WATCHED_SELECT[SAME_ONU], outcome.written[SAME_ONU]);
    write_onu(WATCHED_SELECT[SAME_CHANNEL], outcome.written[SAME_CHANNEL]);
    write_onu(WATCHED_SELECT[ZERO], outcome.written[ZERO]);
    must_access(1'b1, ADDR_ONU_SELECT, 32'(WATCHED_SELECT[TARGET]), unused);

    // The access, and the core reset timed from the edge that accepts its address phase
    fork
      transfer(write_access, ADDR_ONU_CONFIG, outcome.new_word, outcome.read_data, outcome.response);
      if (with_reset) begin
        @(accepted);
        #(offset + pin_offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
    join
    outcome.length = ended_at - accepted_at;

    // Recover a port that never answered
    if (outcome.response == TIMEOUT)
      power_up();
    settle();

    // Read back every watched word
    for (int index = 0; index < WATCHED; index++)
      read_onu(WATCHED_SELECT[index], outcome.seen[index]);
    judge(outcome, setup_faults, protocol_errors - protocol_before);
  endtask

  // Rules: an OKAY write has written the selected ONU and no other, an OKAY read returns its word, and
  // an ERROR access has no effect except that the ONU_CONFIG write may have reached the selected ONU
  function automatic void judge(inout outcome_t outcome, input int setup, input int protocol);
    string faults = "";
    logic [31:0] expected [WATCHED];
    outcome.kept = 1'b0;
    for (int index = 0; index < WATCHED; index++)
      expected[index] = outcome.written[index];
    if (outcome.response == OKAY && write_access)
      expected[TARGET] = outcome.new_word;
    if (outcome.response == ERROR && write_access && outcome.seen[TARGET] === outcome.new_word) begin
      expected[TARGET] = outcome.new_word;
      outcome.kept = 1'b1;
    end

    if (setup > 0)
      faults = {faults, $sformatf("; %0d register accesses around it did not end with OKAY, first %s", setup,
                                  setup_note)};
    if (protocol > 0)
      faults = {faults, $sformatf("; %0d response form faults, first %s", protocol, protocol_note)};
    if (outcome.response != OKAY && outcome.response != ERROR)
      faults = {faults, "; the access ended with no valid response"};
    if (outcome.response == OKAY && !write_access && outcome.read_data !== outcome.written[TARGET])
      faults = {faults, $sformatf("; read returned 0x%08h, ONU 5 of channel 1 holds 0x%08h", outcome.read_data,
                                  outcome.written[TARGET])};
    for (int index = 0; index < WATCHED; index++)
      if (outcome.seen[index] !== expected[index])
        faults = {faults, $sformatf("; %s holds 0x%08h, expected 0x%08h", onu_name(index), outcome.seen[index],
                                    expected[index])};

    outcome.failed = faults != "";
    outcome.text = $sformatf("%s %s after %0.3f ns%s, words %s 0x%08h %s 0x%08h %s 0x%08h %s 0x%08h%s",
                             access_kind, response_name(outcome.response), outcome.length,
                             write_access ? $sformatf(" of 0x%08h", outcome.new_word)
                                          : $sformatf(" returning 0x%08h", outcome.read_data),
                             short_name(TARGET), outcome.seen[TARGET], short_name(ZERO), outcome.seen[ZERO],
                             short_name(SAME_ONU), outcome.seen[SAME_ONU], short_name(SAME_CHANNEL),
                             outcome.seen[SAME_CHANNEL], faults);
  endfunction

  function automatic string onu_name(int index);
    return $sformatf("ONU %0d of channel %0d", WATCHED_SELECT[index][6:0], WATCHED_SELECT[index][9:8]);
  endfunction

  function automatic string short_name(int index);
    return $sformatf("%0d.%0d", WATCHED_SELECT[index][9:8], WATCHED_SELECT[index][6:0]);
  endfunction

  // Fill the whole table at the start, and check after the sweep that no unwatched word has moved
  task automatic fill_table();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int onu = 0; onu < ONUS; onu++)
        if (!is_watched(channel, onu))
          write_onu(10'(channel << 8 | onu), fill_word(channel, onu));
  endtask

  task automatic check_table(output int moved);
    logic [31:0] word;
    moved = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int onu = 0; onu < ONUS; onu++)
        if (!is_watched(channel, onu)) begin
          read_onu(10'(channel << 8 | onu), word);
          if (word !== fill_word(channel, onu)) begin
            moved++;
            if (moved <= 5)
              $display("FAIL table: ONU %0d of channel %0d holds 0x%08h, filled with 0x%08h", onu, channel, word,
                       fill_word(channel, onu));
          end
        end
  endtask

  // Failing offsets as runs of consecutive steps
  function automatic string windows(bit failed [MAX_STEPS], int steps);
    string text = "";
    int first = -1;
    for (int index = 0; index <= steps; index++) begin
      if (index < steps && failed[index]) begin
        if (first < 0)
          first = index;
      end else if (first >= 0) begin
        if (text != "")
          text = {text, ","};
        if (index - 1 == first)
          text = {text, $sformatf(" %0.2f (1)", first_offset + first * step)};
        else
          text = {text, $sformatf(" %0.2f to %0.2f (%0d)", first_offset + first * step,
                                  first_offset + (index - 1) * step, index - first)};
        first = -1;
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Sweep
  initial begin : main
    outcome_t outcome;
    real sweep_end;
    int steps;
    int judged;
    int failures;
    int coverage_faults;
    int moved;
    string widths_arg;
    bit failed_at [MAX_STEPS];

    judged = 0;
    failures = 0;
    coverage_faults = 0;
    widths_arg = "all";
    void'($value$plusargs("access=%s", access_kind));
    void'($value$plusargs("step_ns=%f", step));
    void'($value$plusargs("min_steps=%d", min_steps));
    void'($value$plusargs("widths=%s", widths_arg));
    if (access_kind != "write" && access_kind != "read") begin
      $display("CORE RESET ACCESS FAIL: +access=%s is neither write nor read", access_kind);
      $finish;
    end
    if (step <= 0.0 || min_steps < 1) begin
      $display("CORE RESET ACCESS FAIL: +step_ns=%0.3f and +min_steps=%0d must be positive", step, min_steps);
      $finish;
    end
    write_access = access_kind == "write";
    widths.push_back(core_period);
    if (widths_arg == "all")
      widths.push_back(3.0 * core_period);
    else if (widths_arg != "short") begin
      $display("CORE RESET ACCESS FAIL: +widths=%s is neither all nor short", widths_arg);
      $finish;
    end
    widths.push_back(12.0);
    $display("ONU_CONFIG %s across a core reset, core %0.3f ns, fabric %0.3f ns, fabric phase %0.3f ns", access_kind,
             core_period, fabric_period, fabric_phase);

    power_up();
    fill_table();
    if (setup_faults > 0) begin
      $display("CORE RESET ACCESS FAIL: the table could not be filled, %s", setup_note);
      $finish;
    end

    // Undisturbed access, which sets the sweep's end
    run_scenario(1'b0, 0.0, 0.0, outcome);
    judged++;
    if (outcome.failed || outcome.response != OKAY) begin
      failures++;
      $display("FAIL no reset: %s", outcome.text);
    end
    sweep_end = outcome.length + 2.0 * fabric_period;
    steps = min_steps;
    while (first_offset + (steps - 1) * step < sweep_end && steps <= MAX_STEPS)
      steps++;
    if (steps > MAX_STEPS) begin
      $display("CORE RESET ACCESS FAIL: %0d steps exceed the limit of %0d", steps, MAX_STEPS);
      $finish;
    end
    $display("no reset: %s", outcome.text);
    $display("sweep: %0d reset times from %0.2f ns after the accepting edge, %0.2f ns apart, to %0.2f ns", steps,
             first_offset, step, first_offset + (steps - 1) * step);

    foreach (widths[width_index]) begin
      int okay;
      int error;
      int kept;
      int failed;
      real offset;
      okay = 0;
      error = 0;
      kept = 0;
      failed = 0;
      for (int index = 0; index < steps; index++) begin
        offset = first_offset + index * step;
        run_scenario(1'b1, offset, widths[width_index], outcome);
        judged++;
        failed_at[index] = outcome.failed;
        if (outcome.response == OKAY)
          okay++;
        if (outcome.response == ERROR)
          error++;
        if (outcome.kept)
          kept++;
        if (outcome.failed) begin
          failed++;
          $display("FAIL t %0.2f ns, pulse %0.3f ns, core %0.3f ns, fabric %0.3f ns, phase %0.3f ns: %s", offset,
                   widths[width_index], core_period, fabric_period, fabric_phase, outcome.text);
        end
      end
      failures += failed;
      $display("pulse %0.3f ns: %0d resets, %0d OKAY, %0d ERROR of which %0d writes kept, %0d failed, at t (ns):%s",
               widths[width_index], steps, okay, error, kept, failed, windows(failed_at, steps));

      // Each pulse width must meet the access with both outcomes
      if (okay == 0 || error == 0) begin
        coverage_faults++;
        $display("FAIL coverage: pulse %0.3f ns gave %0d OKAY and %0d ERROR, both are required", widths[width_index],
                 okay, error);
      end
    end

    setup_faults = 0;
    setup_note = "";
    check_table(moved);
    if (setup_faults > 0) begin
      coverage_faults++;
      $display("FAIL table: a read-back did not end with OKAY, %s", setup_note);
    end
    if (moved > 0)
      $display("FAIL table: %0d unwatched configuration words moved", moved);
    $display("table: %0d unwatched configuration words checked, %0d moved", CHANNELS * ONUS - WATCHED, moved);

    if (failures == 0 && coverage_faults == 0 && moved == 0)
      $display("CORE RESET ACCESS PASS %0d of %0d", judged, judged);
    else
      $display("CORE RESET ACCESS FAIL %0d of %0d scenarios failed, %0d other faults", failures, judged,
               coverage_faults + moved);
    $finish;
  end

  // Guard against a hang that no access limit catches
  initial begin
    #20ms;
    $display("CORE RESET ACCESS FAIL: simulation time limit reached");
    $finish;
  end

endmodule
