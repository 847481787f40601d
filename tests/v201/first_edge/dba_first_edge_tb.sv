// Register bridge from the first fabric edge after a core reset

`timescale 1ns / 100fs

module dba_first_edge_tb;
  import dba_bridge_pkg::*;

  localparam int RESPONSE_LIMIT = 400;
  localparam int RECOVERY_CYCLES = 12;
  localparam int SETTLE_CYCLES = 30;
  localparam int LEAD_CYCLES = 10;
  localparam int PRINTED_ERRORS = 5;
  localparam int WINDOW_CYCLES = 6;
  localparam int MAX_EDGES = 8;
  localparam real WATCHDOG_NS = 200.0e6;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Run settings
  string test = "";
  real core_period_ns = 1.25;
  real fabric_period_ns = 5.0;
  real offset_step_ns = 0.05;
  real fabric_phase = 0.0;
  bit coarse = 1'b0;
  longint core_period;
  longint core_high;
  longint core_first;
  longint fabric_period;
  longint fabric_high;
  longint fabric_first;
  longint window;
  int edges;

  // Read the plusargs in every process that needs them, since the order of initial blocks is free
  function automatic void read_settings();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    void'($value$plusargs("offset_step_ns=%f", offset_step_ns));
    void'($value$plusargs("fabric_phase=%f", fabric_phase));
    coarse = $test$plusargs("coarse");
    core_period = from_ns(core_period_ns);
    core_high = core_period / (2 * TICKS_PER_PS) * TICKS_PER_PS;
    core_first = 1000 * TICKS_PER_PS;
    fabric_period = from_ns(fabric_period_ns);
    fabric_high = fabric_period / (2 * TICKS_PER_PS) * TICKS_PER_PS;
    fabric_first = (1337 + longint'(fabric_phase * core_period / TICKS_PER_PS)) * TICKS_PER_PS + FABRIC_SHIFT;

    // Place accesses up to the first edge that always comes after the window in which an access may
    // end with ERROR, which is the first edge at the rated clocks and three core and two fabric
    // cycles at a faster fabric clock. Seven edges would pair each access kind with one edge, so
    // they become eight.
    if (fabric_period >= 2 * core_period) begin
      window = 0;
      edges = 3;
    end else begin
      window = 3 * core_period + 2 * fabric_period;
      edges = (window + fabric_period - 1) / fabric_period + 1;
      if (edges % 7 == 0)
        edges++;
    end
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    read_settings();
    #(to_ns(core_first));
    forever begin
      core_clk = 1'b1;
      #(to_ns(core_high));
      core_clk = 1'b0;
      #(to_ns(core_period - core_high));
    end
  end

  initial begin
    read_settings();
    #(to_ns(fabric_first));
    forever begin
      fabric_clk = 1'b1;
      #(to_ns(fabric_high));
      fabric_clk = 1'b0;
      #(to_ns(fabric_period - fabric_high));
    end
  end

  function automatic longint fabric_edge(longint index);
    return fabric_first + index * fabric_period;
  endfunction

  // Rising edges up to and including a time, which is also the index of the first edge after it
  function automatic longint fabric_count(longint tick);
    return tick < fabric_first ? 0 : (tick - fabric_first) / fabric_period + 1;
  endfunction

  function automatic longint current_edge();
    return fabric_count(now_ticks()) - 1;
  endfunction

  // Reset pins and the core reset's history
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  typedef struct {
    longint tick;
    bit     level;
  } pin_event_t;

  pin_event_t core_history [$];
  int pin_processes = 0;

  function automatic longint pin_time(longint tick);
    return tick / TICKS_PER_PS * TICKS_PER_PS + PIN_SHIFT;
  endfunction

  function automatic bit level_at(longint tick);
    bit level = 1'b0;
    foreach (core_history[index]) begin
      if (core_history[index].tick > tick)
        break;
      level = core_history[index].level;
    end
    return level;
  endfunction

  function automatic longint last_change(bit level, longint tick);
    longint found = -1;
    foreach (core_history[index]) begin
      if (core_history[index].tick > tick)
        break;
      if (core_history[index].level == level)
        found = core_history[index].tick;
    end
    return found;
  endfunction

  function automatic longint next_change(bit level, longint tick);
    foreach (core_history[index])
      if (core_history[index].tick > tick && core_history[index].level == level)
        return core_history[index].tick;
    return NEVER;
  endfunction

  // Whether a fabric edge comes strictly between a fall and the rise after it
  function automatic bit edge_met(longint fall, longint rise);
    return fabric_edge(fabric_count(fall)) < rise;
  endfunction

  task automatic wait_until(longint tick);
    longint now;
    now = now_ticks();
    if (tick > now)
      #(to_ns(tick - now));
  endtask

  task automatic set_core_pin(bit level);
    pin_event_t entry;
    entry.tick = now_ticks();
    entry.level = level;
    core_rst_n = level;
    core_history.push_back(entry);
  endtask

  // Harness and register unit
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        owner = 1'b0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         core_reset_n;
  wire         reg_request;
  wire         reg_write;
  wire  [13:0] reg_address;
  wire  [31:0] reg_write_data;
  wire         reg_done;
  wire         reg_error;
  wire  [31:0] reg_read_data;

  // Take HREADY from the block only in the data phase of its own transfer
  assign ahb_hready = owner ? ahb_hreadyout : 1'b1;

  dba_bridge_harness u_harness (
      .core_clk      (core_clk),
      .fabric_clk    (fabric_clk),
      .core_rst_n    (core_rst_n),
      .fabric_rst_n  (fabric_rst_n),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .core_reset_n  (core_reset_n),
      .reg_request   (reg_request),
      .reg_write     (reg_write),
      .reg_address   (reg_address),
      .reg_write_data(reg_write_data),
      .reg_done      (reg_done),
      .reg_error     (reg_error),
      .reg_read_data (reg_read_data)
  );

  dba_regs_model #(
      .WINDOW_CYCLES(WINDOW_CYCLES)
  ) u_model (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .reg_request   (reg_request),
      .reg_write     (reg_write),
      .reg_address   (reg_address),
      .reg_write_data(reg_write_data),
      .reg_done      (reg_done),
      .reg_error     (reg_error),
      .reg_read_data (reg_read_data)
  );

  // Errors and counts
  int errors = 0;
  int failed_checks [string];
  string run_name = "";
  string scenario_name = "start";

  function automatic void fail(string check, string message);
    errors++;
    if (failed_checks.exists(check))
      failed_checks[check]++;
    else
      failed_checks[check] = 1;
    if (failed_checks[check] <= PRINTED_ERRORS)
      $display("ERROR: %s: %s", scenario_name, message);
    else if (failed_checks[check] == PRINTED_ERRORS + 1)
      $display("ERROR: further failures of check %s are counted, not printed", check);
  endfunction

  int scenarios = 0;
  int judged = 0;
  int ended_okay = 0;
  int ended_error = 0;
  int answer_checked = 0;
  int requests_in_reset = 0;
  int unjudged = 0;

  // Judged accesses by fabric edge after the rise, after a reset that a fabric edge met or not, and
  // the outcomes of those that may end either way
  int judged_met [MAX_EDGES + 1];
  int judged_unmet [MAX_EDGES + 1];
  int served_judged [MAX_EDGES + 1];
  int served_missed [MAX_EDGES + 1];
  int early_served [MAX_EDGES + 1];
  int early_error [MAX_EDGES + 1];

  // Accesses of the scenario
  typedef struct {
    int           number;
    access_kind_t kind;
    bit           write;
    logic [15:0]  address;
    logic [31:0]  data;
    longint       drive_edge;
    bit           accepted;
    longint       accept_edge;
    longint       accept_tick;
    bit           responded;
    longint       response_tick;
    bit           response_error;
    logic [31:0]  response_data;
    int           takes;
    longint       take_tick;
    bit           answered;
    longint       answer_tick;
    bit           answer_error;
    logic [31:0]  answer_data;
    int           applies;
  } access_t;

  access_t accesses [$];
  int transfer_queue [$];
  int address_slot = -1;
  int data_slot = -1;
  int wait_cycles = 0;
  bit bus_stuck = 1'b0;
  bit error_first_cycle = 1'b0;
  int access_number = 0;
  int tag = 1;

  function automatic logic [13:0] read_word(int number);
    case (number % 6)
      0: return WORD_ID;
      1: return WORD_CTRL;
      2: return WORD_FRAME_END;
      3: return WORD_FRAME_CYCLES;
      4: return WORD_BURST_WORDS_MAX;
      default: return WORD_ONU_SELECT;
    endcase
  endfunction

  function automatic logic [13:0] write_word(int number);
    case (number % 3)
      0: return WORD_FRAME_END;
      1: return WORD_BURST_WORDS_MAX;
      default: return WORD_FRAME_CYCLES;
    endcase
  endfunction

  // Queue an access whose address phase is driven after the given fabric edge
  // Every write carries its own tag, so each request that the core takes names its access.
  function automatic int add_access(access_kind_t kind, longint drive_edge);
    access_t entry;
    logic [13:0] word;
    entry.number = access_number++;
    entry.kind = kind;
    entry.drive_edge = drive_edge;
    entry.write = kind >= KIND_WRITE_REGISTER;
    entry.data = 32'h0;
    case (kind)
      KIND_READ_REGISTER: word = read_word(entry.number);
      KIND_READ_WINDOW: word = WORD_ONU_CONFIG;
      KIND_READ_UNMAPPED: word = WORD_UNMAPPED;
      KIND_WRITE_REGISTER: begin
        word = write_word(entry.number);
        entry.data = {tag[14:0], 17'(tag * 37 + 1024)};
      end
      KIND_WRITE_CLOSE: begin
        word = WORD_CMD;
        entry.data = {tag[23:0], 8'h01};
      end
      KIND_WRITE_WINDOW: begin
        word = WORD_ONU_CONFIG;
        entry.data = {1'b1, tag[14:0], 4'h5, tag[11:0]};
      end
      default: begin
        word = WORD_ONU_SELECT;
        entry.data = {tag[21:0], 2'(tag % 4), 1'b0, 7'(1 + tag % 127)};
      end
    endcase
    if (entry.write)
      tag++;
    entry.address = {word, 2'b00};
    entry.accepted = 1'b0;
    entry.accept_edge = -1;
    entry.accept_tick = -1;
    entry.responded = 1'b0;
    entry.response_tick = -1;
    entry.response_error = 1'b0;
    entry.response_data = 32'h0;
    entry.takes = 0;
    entry.take_tick = -1;
    entry.answered = 1'b0;
    entry.answer_tick = -1;
    entry.answer_error = 1'b0;
    entry.answer_data = 32'h0;
    entry.applies = 0;
    accesses.push_back(entry);
    transfer_queue.push_back(accesses.size() - 1);
    return accesses.size() - 1;
  endfunction

  // Bus manager, one transfer per address phase, pipelined as AHB-Lite allows
  // It works on the values before each rising edge and drives with nonblocking assignments.
  always @(posedge fabric_clk) begin : manager
    longint edge_index;
    edge_index = current_edge();
    if (ahb_hready === 1'b1) begin
      // End the data phase
      if (data_slot >= 0) begin
        accesses[data_slot].responded = 1'b1;
        accesses[data_slot].response_tick = now_ticks();
        accesses[data_slot].response_error = ahb_hresp === 1'b1;
        accesses[data_slot].response_data = ahb_hrdata;
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
          fail("protocol", $sformatf("unknown HRESP at %0.3f ns", $realtime));
        if (ahb_hresp === 1'b1 && !error_first_cycle)
          fail("protocol", $sformatf("ERROR response at %0.3f ns without its first cycle", $realtime));
      end

      // Take the address phase
      data_slot = address_slot;
      address_slot = -1;
      wait_cycles = 0;
      if (data_slot >= 0) begin
        accesses[data_slot].accepted = 1'b1;
        accesses[data_slot].accept_edge = edge_index;
        accesses[data_slot].accept_tick = now_ticks();
        ahb_hwdata <= accesses[data_slot].data;
      end
      owner <= data_slot >= 0;

      // Drive the next address phase
      if (transfer_queue.size() > 0 && accesses[transfer_queue[0]].drive_edge <= edge_index) begin
        address_slot = transfer_queue.pop_front();
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= accesses[address_slot].address;
        ahb_hwrite <= accesses[address_slot].write;
        ahb_hsize <= 3'd2;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
      end
    end else begin
      if (ahb_hready !== 1'b0)
        fail("protocol", $sformatf("unknown HREADY at %0.3f ns", $realtime));
      if (data_slot >= 0)
        wait_cycles++;
      if (wait_cycles > RESPONSE_LIMIT)
        bus_stuck = 1'b1;
    end

    // Check that the block answers only in a data phase of its own
    if (!owner && ahb_hresp === 1'b1)
      fail("protocol", $sformatf("ERROR at %0.3f ns with no data phase of the block", $realtime));
    error_first_cycle = ahb_hresp === 1'b1 && ahb_hready === 1'b0;
  end

  function automatic string describe(int index);
    access_t entry;
    entry = accesses[index];
    return $sformatf("access %0d (%s of 0x%03h) accepted at %0.3f ns", entry.number, kind_name(entry.kind),
                     entry.address, to_ns(entry.accept_tick));
  endfunction

  // Name a response, with if rather than ?: because a string literal in ?: can come out padded
  function automatic string response_word(bit error);
    string word;
    if (error)
      word = "ERROR";
    else
      word = "OKAY";
    return word;
  endfunction

  function automatic string response_kind(bit write);
    string word;
    if (write)
      word = "write";
    else
      word = "read";
    return word;
  endfunction

  function automatic string met_word(bit met);
    string word;
    if (met)
      word = "a fabric edge met";
    else
      word = "no fabric edge met";
    return word;
  endfunction

  function automatic string outcome(int index);
    access_t entry;
    string answer;
    entry = accesses[index];
    if (entry.answered)
      answer = {"answered ", response_word(entry.answer_error)};
    else
      answer = "gave no answer";
    return $sformatf("it ended with %s at %0.3f ns, the core took it %0d times, %s, the write took effect %0d times",
                     response_word(entry.response_error), to_ns(entry.response_tick), entry.takes, answer,
                     entry.applies);
  endfunction

  // Name the access that a request taken by the core belongs to, or report it as a replay
  function automatic int attribute(model_event_t entry);
    int matched;
    matched = -1;
    for (int index = 0; index < accesses.size(); index++) begin
      if (!accesses[index].accepted || accesses[index].accept_tick > entry.tick)
        continue;
      if (accesses[index].write != entry.write || accesses[index].address[15:2] != entry.address)
        continue;
      if (entry.write && accesses[index].data != entry.data)
        continue;
      if (accesses[index].takes == 0 && (!accesses[index].responded || accesses[index].response_tick > entry.tick)) begin
        accesses[index].takes = 1;
        accesses[index].take_tick = entry.tick;
        return index;
      end
      matched = index;
    end
    if (matched >= 0 && accesses[matched].takes > 0) begin
      accesses[matched].takes++;
      fail("one_take", $sformatf("%s: the core took it again at %0.3f ns", describe(matched), to_ns(entry.tick)));
    end else if (matched >= 0) begin
      fail("late_take", $sformatf("%s: the core took it at %0.3f ns, after its response", describe(matched),
                                  to_ns(entry.tick)));
    end else begin
      fail("replay", $sformatf("the core took a %s of word 0x%02h, data 0x%08h, at %0.3f ns, which no access in flight made",
                               response_kind(entry.write), entry.address, entry.data, to_ns(entry.tick)));
    end
    return -1;
  endfunction

  function automatic bit was_served(access_t entry);
    return entry.takes == 1 && entry.answered && entry.response_error == entry.answer_error;
  endfunction

  // Judge one access against the interface
  function automatic void judge_access(int index);
    access_t entry;
    string name;
    string where;
    longint rise;
    longint fall;
    longint edges_after;
    bit met;
    bit early;
    entry = accesses[index];
    name = describe(index);
    if (!entry.accepted || !entry.responded) begin
      fail("response", $sformatf("access %0d (%s) did not end", entry.number, kind_name(entry.kind)));
      return;
    end
    judged++;
    if (entry.response_error)
      ended_error++;
    else
      ended_okay++;

    // Effect in the core against the response
    if (!entry.response_error) begin
      if (entry.takes != 1 || !entry.answered || entry.answer_error)
        fail("okay_effect", $sformatf("%s: OKAY, but %s", name, outcome(index)));
      if (entry.write && entry.applies != 1)
        fail("okay_effect", $sformatf("%s: OKAY, but the write took effect %0d times", name, entry.applies));
      if (!entry.write && entry.answered && entry.response_data !== entry.answer_data)
        fail("read_data", $sformatf("%s: read 0x%08h, the core answered 0x%08h", name, entry.response_data,
                                    entry.answer_data));
    end else if (entry.applies > 0) begin
      fail("error_effect", $sformatf("%s: the write took effect, but %s", name, outcome(index)));
    end

    // An answer given reaches the bus
    if (entry.answered) begin
      answer_checked++;
      if (entry.response_error != entry.answer_error)
        fail("answer_kept", $sformatf("%s: the core answered %s at %0.3f ns, but the response was %s", name,
                                      response_word(entry.answer_error), to_ns(entry.answer_tick),
                                      response_word(entry.response_error)));
    end

    // Core reset rules, for an access accepted after a rise with the pin high until its response
    rise = last_change(1'b1, entry.accept_tick);
    fall = last_change(1'b0, rise);
    if (!level_at(entry.accept_tick) || rise < 0 || fall < 0 || next_change(1'b0, entry.accept_tick) < entry.response_tick) begin
      unjudged++;
      return;
    end
    edges_after = fabric_count(entry.accept_tick) - fabric_count(rise);
    met = edge_met(fall, rise);
    where = $sformatf("%s, on fabric edge %0d after core_rst_n rose at %0.3f ns from a core reset of %0.3f ns that %s",
                      name, edges_after, to_ns(rise), to_ns(rise - fall), met_word(met));
    if (edges_after < 1 || edges_after > edges) begin
      unjudged++;
      return;
    end
    if (met)
      judged_met[edges_after]++;
    else
      judged_unmet[edges_after]++;

    // Served from the second edge at the rated clocks, and after the window at a faster fabric clock
    // Before then the access is served, or ends with ERROR and is not applied.
    if (fabric_period >= 2 * core_period)
      early = edges_after == 1;
    else
      early = entry.accept_tick - rise <= window;
    if (!early) begin
      served_judged[edges_after]++;
      if (!was_served(entry)) begin
        served_missed[edges_after]++;
        fail("served", $sformatf("%s, %0.3f ns after the rise, was not served: %s", where,
                                 to_ns(entry.accept_tick - rise), outcome(index)));
      end
    end else if (was_served(entry)) begin
      early_served[edges_after]++;
    end else if (entry.response_error && entry.takes == 0 && entry.applies == 0) begin
      early_error[edges_after]++;
    end else begin
      fail("early", $sformatf("%s, %0.3f ns after the rise, was neither served nor ended with ERROR unapplied: %s",
                              where, to_ns(entry.accept_tick - rise), outcome(index)));
    end
  endfunction

  // Shadows of what only a replay could change
  int close_shadow = 0;
  logic [31:0] onu_zero_shadow [4];

  function automatic void judge_scenario();
    model_event_t entry;
    int owner_index;
    owner_index = -1;

    // Follow the register unit's events in order
    while (u_model.events.size() > 0) begin
      entry = u_model.events.pop_front();
      case (entry.kind)
        EVENT_RESET: close_shadow = 0;
        EVENT_TAKE: owner_index = attribute(entry);
        EVENT_IGNORE: requests_in_reset++;
        EVENT_OVERLAP: fail("overlap", $sformatf("the core got a request at %0.3f ns while busy", to_ns(entry.tick)));
        EVENT_APPLY: begin
          if (owner_index >= 0)
            accesses[owner_index].applies++;
          else
            fail("replay", $sformatf("write of 0x%08h to word 0x%02h applied at %0.3f ns by a replayed request",
                                     entry.data, entry.address, to_ns(entry.tick)));
        end
        EVENT_CLOSE: begin
          if (owner_index >= 0)
            close_shadow++;
          else
            fail("close_count", $sformatf("CMD.CLOSE counted at %0.3f ns by a replayed request", to_ns(entry.tick)));
        end
        EVENT_TABLE: begin
          if (owner_index >= 0) begin
            accesses[owner_index].applies++;
            if (entry.onu == 0)
              onu_zero_shadow[entry.channel] = entry.data;
          end else if (entry.onu == 0) begin
            fail("onu_zero", $sformatf("ONU 0 of channel %0d written with 0x%08h at %0.3f ns by a replayed request",
                                       entry.channel, entry.data, to_ns(entry.tick)));
          end else begin
            fail("replay", $sformatf("ONU %0d of channel %0d written with 0x%08h at %0.3f ns by a replayed request",
                                     entry.onu, entry.channel, entry.data, to_ns(entry.tick)));
          end
        end
        EVENT_ANSWER: begin
          if (owner_index >= 0) begin
            accesses[owner_index].answered = 1'b1;
            accesses[owner_index].answer_tick = entry.tick;
            accesses[owner_index].answer_error = entry.error;
            accesses[owner_index].answer_data = entry.data;
          end
        end
        default: fail("cut", $sformatf("a core reset cut a request at %0.3f ns, but no reset falls during an access",
                                       to_ns(entry.tick)));
      endcase
    end

    for (int index = 0; index < accesses.size(); index++)
      judge_access(index);

    // Check what a replay would have changed
    if (u_model.close_count != close_shadow)
      fail("close_count", $sformatf("close count %0d, but %0d CMD.CLOSE writes were applied since the core reset",
                                    u_model.close_count, close_shadow));
    close_shadow = u_model.close_count;
    for (int channel = 0; channel < 4; channel++) begin
      if (u_model.onu_config[channel][0] !== onu_zero_shadow[channel])
        fail("onu_zero", $sformatf("ONU 0 of channel %0d holds 0x%08h, expected 0x%08h", channel,
                                   u_model.onu_config[channel][0], onu_zero_shadow[channel]));
      onu_zero_shadow[channel] = u_model.onu_config[channel][0];
    end
  endfunction

  // Scenario steps
  task automatic summarize();
    $display("%s: %0d scenarios, %0d accesses, %0d OKAY, %0d ERROR, %0d answers judged", run_name, scenarios, judged,
             ended_okay, ended_error, answer_checked);
    for (int edge_after = 1; edge_after <= edges && edge_after <= MAX_EDGES; edge_after++)
      $display("fabric edge %0d after the rise: judged %0d after a reset that a fabric edge met, %0d after one that none met; served judged %0d, not served %0d; either outcome %0d served, %0d ERROR",
               edge_after, judged_met[edge_after], judged_unmet[edge_after], served_judged[edge_after],
               served_missed[edge_after], early_served[edge_after], early_error[edge_after]);
    $display("requests that reached the core in reset: %0d, accesses outside the rules: %0d", requests_in_reset, unjudged);
    foreach (failed_checks[check])
      $display("failed check %s: %0d", check, failed_checks[check]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
  endtask

  task automatic abort_run(string message);
    fail("response", message);
    summarize();
    $finish;
  endtask

  task automatic next_edge();
    @(posedge fabric_clk);
    if (bus_stuck)
      abort_run($sformatf("no response in %0d fabric cycles, bus stuck at %0.3f ns", RESPONSE_LIMIT, $realtime));
  endtask

  // Pulse core_rst_n low between two pin times
  task automatic pulse(longint fall, longint rise);
    if (fall <= now_ticks() || rise <= fall || fall != pin_time(fall) || rise != pin_time(rise))
      fail("plan", $sformatf("pulse from %0.4f to %0.4f ns planned at %0.3f ns", to_ns(fall), to_ns(rise), $realtime));
    pin_processes++;
    fork
      begin
        wait_until(fall);
        set_core_pin(1'b0);
        wait_until(rise);
        set_core_pin(1'b1);
        pin_processes--;
      end
    join_none
  endtask

  task automatic begin_scenario(string name);
    wait (pin_processes == 0);
    while (transfer_queue.size() > 0 || address_slot >= 0 || data_slot >= 0)
      next_edge();

    // Let the core reset rest released
    while (!level_at(now_ticks()) || now_ticks() < last_change(1'b1, now_ticks()) + RECOVERY_CYCLES * fabric_period)
      next_edge();
    next_edge();
    while (core_history.size() > 1)
      void'(core_history.pop_front());
    accesses.delete();
    scenario_name = $sformatf("%s: %s", run_name, name);
  endtask

  task automatic finish_scenario();
    for (int index = 0; index < accesses.size(); index++)
      while (!accesses[index].responded)
        next_edge();
    wait (pin_processes == 0);
    repeat (SETTLE_CYCLES) next_edge();
    judge_scenario();
    scenarios++;
  endtask

  function automatic access_kind_t kind_at(int point);
    access_kind_t kinds[7];
    kinds = '{KIND_READ_REGISTER, KIND_WRITE_REGISTER, KIND_READ_WINDOW, KIND_WRITE_CLOSE, KIND_READ_UNMAPPED,
              KIND_WRITE_WINDOW, KIND_WRITE_SELECT};
    return kinds[point % 7];
  endfunction

  // Place one access on a fabric edge after the rise, and check that it was accepted there
  int point = 0;
  longint placement_step = 0;

  task automatic place_access(longint first_edge, int edge_after);
    longint target;
    int slot;
    target = first_edge + edge_after - 1;
    slot = add_access(kind_at(point++), target - 1);
    finish_scenario();
    if (accesses[slot].accept_edge != target)
      fail("plan", $sformatf("%s: planned for fabric edge %0d, accepted on %0d", describe(slot), target,
                             accesses[slot].accept_edge));
  endtask

  function automatic string ratio_text(longint width);
    return $sformatf("%0.3f ns (%0.2f core, %0.2f fabric cycles)", to_ns(width), real'(width) / core_period,
                     real'(width) / fabric_period);
  endfunction

  // Offsets of the rise before the fabric edge that follows it, from 1 ps to a whole fabric cycle
  function automatic void rise_offsets(longint step, ref longint offsets[$]);
    offsets.delete();
    for (longint offset = TICKS_PER_PS; offset < fabric_period; offset += step)
      offsets.push_back(offset);
    offsets.push_back(fabric_period);
  endfunction

  // One core reset of each width, its rise swept across a fabric cycle
  task automatic run_single_resets();
    real widths[$];
    longint offsets[$];
    longint width;
    longint first_edge;
    longint rise;
    int before_okay;
    int before_error;
    int met_count;
    int placed;
    if (coarse)
      widths = '{0.25 * core_period_ns, core_period_ns, 0.9 * fabric_period_ns, 2.0 * fabric_period_ns,
                 30.0 * fabric_period_ns};
    else
      widths = '{0.1 * core_period_ns, 0.25 * core_period_ns, 0.5 * core_period_ns, 0.75 * core_period_ns,
                 core_period_ns, 1.5 * core_period_ns, 2.0 * core_period_ns, 3.0 * core_period_ns,
                 5.0 * core_period_ns, 0.5 * fabric_period_ns, 0.9 * fabric_period_ns, fabric_period_ns,
                 1.1 * fabric_period_ns, 2.0 * fabric_period_ns, 5.0 * fabric_period_ns, 10.0 * fabric_period_ns,
                 30.0 * fabric_period_ns};
    placement_step = from_ns(offset_step_ns);
    rise_offsets(placement_step, offsets);

    foreach (widths[width_index]) begin
      width = from_ns(widths[width_index]);
      before_okay = ended_okay;
      before_error = ended_error;
      met_count = 0;
      placed = 0;
      foreach (offsets[offset_index]) begin
        for (int edge_after = 1; edge_after <= edges; edge_after++) begin
          begin_scenario($sformatf("core reset of %0.3f ns rising %0.3f ns before a fabric edge, access on edge %0d after it",
                                   to_ns(width), to_ns(offsets[offset_index]), edge_after));
          first_edge = current_edge() + LEAD_CYCLES + width / fabric_period;
          rise = pin_time(fabric_edge(first_edge) - offsets[offset_index]);
          pulse(pin_time(rise - width), rise);
          if (edge_met(pin_time(rise - width), rise))
            met_count++;
          place_access(first_edge, edge_after);
          placed++;
        end
      end
      $display("%s: core reset of %s: %0d placements, %0d met by a fabric edge, %0d OKAY, %0d ERROR, %0d errors so far",
               run_name, ratio_text(width), placed, met_count, ended_okay - before_okay, ended_error - before_error,
               errors);
    end
  endtask

  // A core reset that a fabric edge meets, then a short one at a swept distance after it
  // The access follows the second rise. The short reset can fall while the bus side still waits for
  // the first reset's token, or just as the core starts to run after it.
  task automatic run_reset_pairs();
    real widths[$];
    longint offsets[$];
    longint gap_step;
    longint gap_end;
    longint width;
    longint first_edge;
    longint rise;
    longint second_fall;
    int before_okay;
    int before_error;
    int met_count;
    int placed;
    if (coarse)
      widths = '{0.25 * core_period_ns};
    else
      widths = '{0.25 * core_period_ns, 0.75 * core_period_ns};
    rise_offsets(from_ns(offset_step_ns) * (coarse ? 2 : 4), offsets);
    gap_step = core_period / (coarse ? 2 : 4);
    gap_end = 10 * core_period;

    foreach (widths[width_index]) begin
      width = from_ns(widths[width_index]);
      before_okay = ended_okay;
      before_error = ended_error;
      met_count = 0;
      placed = 0;
      for (longint gap = gap_step; gap <= gap_end; gap += gap_step) begin
        foreach (offsets[offset_index]) begin
          for (int edge_after = 1; edge_after <= edges; edge_after++) begin
            begin_scenario($sformatf("core reset of two fabric cycles, %0.3f ns later one of %0.3f ns rising %0.3f ns before a fabric edge, access on edge %0d after it",
                                     to_ns(gap), to_ns(width), to_ns(offsets[offset_index]), edge_after));
            first_edge = current_edge() + LEAD_CYCLES + (gap + width) / fabric_period + 2;
            rise = pin_time(fabric_edge(first_edge) - offsets[offset_index]);
            second_fall = pin_time(rise - width);
            pulse(pin_time(second_fall - gap - 2 * fabric_period), pin_time(second_fall - gap));
            pulse(second_fall, rise);
            if (edge_met(second_fall, rise))
              met_count++;
            place_access(first_edge, edge_after);
            placed++;
          end
        end
      end
      $display("%s: pairs with a second reset of %s: %0d placements, %0d with the second met by a fabric edge, %0d OKAY, %0d ERROR, %0d errors so far",
               run_name, ratio_text(width), placed, met_count, ended_okay - before_okay, ended_error - before_error,
               errors);
    end
  endtask

  // Coverage of both kinds of reset on every edge, and of both rules
  function automatic void check_coverage();
    int served_count;
    int early_count;
    if (unjudged > 0)
      fail("plan", $sformatf("%0d accesses fell outside the rules judged here", unjudged));
    served_count = 0;
    early_count = 0;
    for (int edge_after = 1; edge_after <= edges; edge_after++) begin
      if (judged_met[edge_after] == 0)
        fail("coverage", $sformatf("no access on fabric edge %0d after a reset that a fabric edge met was judged",
                                   edge_after));
      if (judged_unmet[edge_after] == 0)
        fail("coverage", $sformatf("no access on fabric edge %0d after a reset that no fabric edge met was judged",
                                   edge_after));
      served_count += served_judged[edge_after];
      early_count += early_served[edge_after] + early_error[edge_after];
    end
    if (served_judged[edges] != judged_met[edges] + judged_unmet[edges])
      fail("plan", $sformatf("fabric edge %0d after the rise does not always come after the window", edges));
    if (served_count == 0 || early_count == 0)
      fail("coverage", $sformatf("%0d accesses were judged served and %0d may end either way, but both must be judged",
                                 served_count, early_count));
  endfunction

  // Power-up, the selected run and the verdict
  initial begin : main
    read_settings();
    wait_until(pin_time(fabric_first + 6 * fabric_period));
    fabric_rst_n = 1'b1;
    wait_until(pin_time(fabric_first + 10 * fabric_period));
    set_core_pin(1'b1);
    for (int channel = 0; channel < 4; channel++)
      onu_zero_shadow[channel] = u_model.onu_config[channel][0];
`ifdef BRIDGE_V20
    run_name = {test, " (release 2.0 bridge, release 2.0.1 rules)"};
`elsif BRIDGE_V21
    run_name = {test, " (release 2.1 bridge, release 2.0.1 rules)"};
`else
    run_name = {test, " (release 2.0.1 bridge)"};
`endif
    $display("%s: core clock %0.3f ns, fabric clock %0.3f ns, first fabric edge at %0.4f ns, placement step %0.3f ns, accesses on fabric edges 1 to %0d after the rise",
             run_name, to_ns(core_period), to_ns(fabric_period), to_ns(fabric_first), offset_step_ns, edges);
    if (window > 0)
      $display("%s: an access within %0.3f ns of the rise may end with ERROR", run_name, to_ns(window));
    else
      $display("%s: an access on the first fabric edge after the rise may end with ERROR", run_name);
    if (coarse)
      $display("%s: coarse placements", run_name);

    // Match the test to the clock pair, since each rule holds for its own ratio
    case (test)
      "first_edge": begin
        if (fabric_period < 2 * core_period)
          fail("plan", "first_edge needs a fabric period of at least twice the core period");
      end
      "fast_fabric": begin
        if (fabric_period >= 2 * core_period)
          fail("plan", "fast_fabric needs a fabric period under twice the core period");
        if (edges > MAX_EDGES)
          fail("plan", $sformatf("the window needs %0d fabric edges, more than the %0d that the counts hold", edges,
                                 MAX_EDGES));
      end
      default: fail("plan", $sformatf("unknown test '%s'", test));
    endcase
    if (errors == 0) begin
      run_single_resets();
      run_reset_pairs();
      check_coverage();
    end
    summarize();
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    abort_run($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
  end

endmodule
