// Register bridge testbench around core resets

`timescale 1ns / 100fs

module dba_bridge_tb;
  import dba_bridge_pkg::*;

  localparam int RESPONSE_LIMIT = 400;
  localparam int RECOVERY_CYCLES = 12;
  localparam int SETTLE_CYCLES = 30;
  localparam int LEAD_CYCLES = 10;
  localparam int LONG_RESET_CYCLES = 60;
  localparam int HELD_RESET_CYCLES = 20;
  localparam int PRINTED_ERRORS = 5;
  localparam int WINDOW_CYCLES = 6;
  localparam real WATCHDOG_NS = 200.0e6;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam bit FABRIC_RESET_EARLY_PASS = 1'b1;

  // Run settings
  string test = "";
  real core_period_ns = 1.111;
  real fabric_period_ns = 5.0;
  real step_ns = 0.1;
  real offset_step_ns = 0.25;
  bit coarse = 1'b0;
  longint core_period;
  longint core_high;
  longint core_first;
  longint fabric_period;
  longint fabric_high;
  longint fabric_first;

  // Read the plusargs in every process that needs them, since the order of initial blocks is free
  function automatic void read_settings();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("offset_step_ns=%f", offset_step_ns));
    coarse = $test$plusargs("coarse");
    core_period = from_ns(core_period_ns);
    core_high = core_period / (2 * TICKS_PER_PS) * TICKS_PER_PS;
    core_first = 1000 * TICKS_PER_PS;
    fabric_period = from_ns(fabric_period_ns);
    fabric_high = fabric_period / (2 * TICKS_PER_PS) * TICKS_PER_PS;
    fabric_first = 1337 * TICKS_PER_PS + FABRIC_SHIFT;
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

  function automatic longint core_edge(longint index);
    return core_first + index * core_period;
  endfunction

  function automatic longint core_count(longint tick);
    return tick < core_first ? 0 : (tick - core_first) / core_period + 1;
  endfunction

  function automatic longint current_edge();
    return fabric_count(now_ticks()) - 1;
  endfunction

  // Reset pins and their history
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  typedef struct {
    longint tick;
    bit     level;
  } pin_event_t;

  pin_event_t core_history [$];
  pin_event_t fabric_history [$];
  int pin_processes = 0;

  function automatic longint pin_time(longint tick);
    return tick / TICKS_PER_PS * TICKS_PER_PS + PIN_SHIFT;
  endfunction

  function automatic int history_size(bit fabric);
    return fabric ? fabric_history.size() : core_history.size();
  endfunction

  function automatic pin_event_t history_entry(bit fabric, int index);
    return fabric ? fabric_history[index] : core_history[index];
  endfunction

  function automatic bit level_at(bit fabric, longint tick);
    bit level = 1'b0;
    for (int index = 0; index < history_size(fabric); index++) begin
      if (history_entry(fabric, index).tick > tick)
        break;
      level = history_entry(fabric, index).level;
    end
    return level;
  endfunction

  // Whether the pin is low at some instant strictly between two times
  function automatic bit low_within(bit fabric, longint start, longint stop);
    pin_event_t entry;
    if (!level_at(fabric, start))
      return 1'b1;
    for (int index = 0; index < history_size(fabric); index++) begin
      entry = history_entry(fabric, index);
      if (entry.tick > start && entry.tick < stop && !entry.level)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint last_change(bit fabric, bit level, longint tick);
    longint found = -1;
    pin_event_t entry;
    for (int index = 0; index < history_size(fabric); index++) begin
      entry = history_entry(fabric, index);
      if (entry.tick > tick)
        break;
      if (entry.level == level)
        found = entry.tick;
    end
    return found;
  endfunction

  function automatic longint next_change(bit fabric, bit level, longint tick);
    pin_event_t entry;
    for (int index = 0; index < history_size(fabric); index++) begin
      entry = history_entry(fabric, index);
      if (entry.tick > tick && entry.level == level)
        return entry.tick;
    end
    return NEVER;
  endfunction

  task automatic wait_until(longint tick);
    longint now;
    now = now_ticks();
    if (tick > now)
      #(to_ns(tick - now));
  endtask

  task automatic set_pin(bit fabric, bit level);
    pin_event_t entry;
    entry.tick = now_ticks();
    entry.level = level;
    if (fabric) begin
      fabric_rst_n = level;
      fabric_history.push_back(entry);
    end else begin
      core_rst_n = level;
      core_history.push_back(entry);
    end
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
  // Otherwise the default subordinate drives it high, as the bus decoder does, so an address
  // phase offered during a fabric reset is accepted and owed an ERROR.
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

  // Bus side's sight of the core by the interface's rule around a core reset
  // Every core reset issues a token with a number of its own. The bus side sees the token and the
  // running level through two fabric flip-flops and takes the token at every decision that shows
  // the core out of reset. The core sees the taken token through four core flip-flops and counts
  // as running while it matches and the reset synchronizer is released. Each fabric edge keeps
  // what its decision sees, which the checks read back by edge.
  // The token state is kept once for each reading of the rule that the interface allows, and a
  // check passes if one reading allows the outcome. Release 2.1's rule has one reading.
  localparam int READINGS = 1;
  bit rule_sync_first = 1'b0;
  bit rule_sync_released = 1'b0;
  int rule_reset_edges = 0;
  bit rule_issued [READINGS];
  int rule_token [READINGS];
  int rule_taken_core [READINGS][4];
  bit rule_running_q [READINGS];
  bit rule_view_first = 1'b0;
  bit rule_view = 1'b0;
  bit rule_decision = 1'b0;
  int rule_token_fabric [READINGS][2];
  bit rule_running_fabric [READINGS][2];
  int rule_taken [READINGS];
  bit rule_out_of_reset [longint];
  bit [READINGS-1:0] rule_pass [longint];
  logic [READINGS-1:0][31:0] rule_seen [longint];
  logic [READINGS-1:0][31:0] rule_core_token [longint];
  bit [READINGS-1:0] rule_core_running [longint];
  longint rule_last_edge = -1;

  initial
    for (int reading = 0; reading < READINGS; reading++) begin
      rule_issued[reading] = 1'b0;
      rule_token[reading] = 0;
      rule_taken_core[reading] = '{0, 0, 0, 0};
      rule_running_q[reading] = 1'b0;
      rule_token_fabric[reading] = '{0, 0};
      rule_running_fabric[reading] = '{1'b0, 1'b0};
      rule_taken[reading] = 0;
    end

  function automatic bit rule_running(int reading);
    return rule_sync_released && rule_taken_core[reading][3] == rule_token[reading];
  endfunction

  // Issue the token on the second core edge of a reset, or on the first if the running level that
  // the bus side samples is already low
  function automatic bit rule_issues(int reading, int reset_edges);
    return reset_edges >= 2 || !rule_running_q[reading];
  endfunction

  // Core reset synchronizer, asserted with the pin and released on the second core edge after it
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rule_sync_first <= 1'b0;
      rule_sync_released <= 1'b0;
    end else begin
      rule_sync_first <= 1'b1;
      rule_sync_released <= rule_sync_first;
    end
  end

  always @(posedge core_clk) begin : rule_core
    int reset_edges;
    bit [READINGS-1:0] running;

    // Count the core edges of a reset and issue each reading's token
    reset_edges = rule_sync_released ? 0 : rule_reset_edges + 1;
    rule_reset_edges <= reset_edges;
    for (int reading = 0; reading < READINGS; reading++) begin
      if (reset_edges == 0)
        rule_issued[reading] <= 1'b0;
      else if (!rule_issued[reading] && rule_issues(reading, reset_edges)) begin
        rule_token[reading] <= rule_token[reading] + 1;
        rule_issued[reading] <= 1'b1;
      end
    end

    // Note the running level, register it for the bus side, and shift the taken token through four
    // core flip-flops
    for (int reading = 0; reading < READINGS; reading++) begin
      running[reading] = rule_running(reading);
      rule_running_q[reading] <= running[reading];
      rule_taken_core[reading] <= '{rule_taken[reading], rule_taken_core[reading][0], rule_taken_core[reading][1],
                                    rule_taken_core[reading][2]};
    end
    rule_core_running[core_count(now_ticks()) - 1] = running;
  end

  // View of the core reset through a reset synchronizer on fabric_clk, read by the decisions
  // through one more flip-flop
  always @(posedge fabric_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rule_view_first <= 1'b0;
      rule_view <= 1'b0;
    end else begin
      rule_view_first <= 1'b1;
      rule_view <= rule_view_first;
    end
  end

  always @(posedge fabric_clk)
    rule_decision <= rule_view;

  always @(posedge fabric_clk) begin : rule_fabric
    longint edge_index;
    bit [READINGS-1:0] pass;
    logic [READINGS-1:0][31:0] seen;
    logic [READINGS-1:0][31:0] core_token;

    // Note what the decision on this edge sees
    edge_index = current_edge();
    for (int reading = 0; reading < READINGS; reading++) begin
      seen[reading] = rule_token_fabric[reading][1];
      core_token[reading] = rule_token[reading];
      pass[reading] = rule_decision && rule_running_fabric[reading][1]
          && rule_taken[reading] == rule_token_fabric[reading][1];
    end
    rule_out_of_reset[edge_index] = rule_decision;
    rule_seen[edge_index] = seen;
    rule_core_token[edge_index] = core_token;
    rule_pass[edge_index] = pass;
    rule_last_edge = edge_index;

    // Take the token, and bring the token and the running level over
    for (int reading = 0; reading < READINGS; reading++) begin
      if (rule_decision)
        rule_taken[reading] <= rule_token_fabric[reading][1];
      rule_token_fabric[reading] <= '{rule_token[reading], rule_token_fabric[reading][0]};
      rule_running_fabric[reading] <= '{rule_running_q[reading], rule_running_fabric[reading][0]};
    end
  end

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
  int serve_checked = 0;
  int refuse_checked = 0;
  int waiting_checked = 0;
  int taken_checked = 0;
  int early_takes = 0;
  int serve_against_rule = 0;
  int serve_against_missed = 0;
  int after_checked = 0;
  int answer_checked = 0;
  int fabric_checked = 0;
  int held_checked = 0;
  int fabric_waiting = 0;
  int cut_before_effect = 0;
  int table_kept = 0;
  int requests_in_reset = 0;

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
    bit           fabric_hit;
    int           takes;
    longint       take_tick;
    bit           answered;
    longint       answer_tick;
    bit           answer_error;
    logic [31:0]  answer_data;
    int           applies;
    bit           cut;
    bit           cut_after_table;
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
    entry.fabric_hit = 1'b0;
    entry.takes = 0;
    entry.take_tick = -1;
    entry.answered = 1'b0;
    entry.answer_tick = -1;
    entry.answer_error = 1'b0;
    entry.answer_data = 32'h0;
    entry.applies = 0;
    entry.cut = 1'b0;
    entry.cut_after_table = 1'b0;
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

  function automatic string outcome(int index);
    access_t entry;
    string answer;
    entry = accesses[index];
    if (entry.answered)
      answer = {"answered ", response_word(entry.answer_error)};
    else
      answer = "gave no answer";
    if (entry.cut)
      answer = {answer, ", cut by a core reset"};
    return $sformatf("it ended with %s at %0.3f ns, the core took it %0d times, %s",
                     response_word(entry.response_error), to_ns(entry.response_tick), entry.takes, answer);
  endfunction

  // Outcome with the times of the take and the answer
  function automatic string outcome_times(int index);
    access_t entry;
    string text;
    entry = accesses[index];
    text = $sformatf("it ended with %s at %0.3f ns", response_word(entry.response_error), to_ns(entry.response_tick));
    if (entry.takes > 0)
      text = {text, $sformatf(", the core took it at %0.3f ns", to_ns(entry.take_tick))};
    else
      text = {text, ", the core never took it"};
    if (entry.answered)
      text = {text, $sformatf(" and answered %s at %0.3f ns", response_word(entry.answer_error), to_ns(entry.answer_tick))};
    return text;
  endfunction

  function automatic string edge_text(longint edge_index);
    if (edge_index == NEVER)
      return "none came";
    return $sformatf("fabric edge at %0.3f ns", to_ns(fabric_edge(edge_index)));
  endfunction

  // Earliest fabric edge, from the access's arrival on, whose decision may pass it to the core in
  // one reading of the rule
  // The rule model gives the edges on which the bus side sees the core running and has taken the
  // last token that it sees. The last access's handshake can hold the access longer, so this is a
  // bound, not the edge itself. The result is NEVER if no such edge came before the judgement.
  function automatic longint pass_edge_in(int index, int reading);
    for (longint edge_index = accesses[index].accept_edge + 2; edge_index <= rule_last_edge; edge_index++)
      if (rule_pass.exists(edge_index) && rule_pass[edge_index][reading])
        return edge_index;
    return NEVER;
  endfunction

  function automatic longint pass_edge(int index);
    longint found;
    found = NEVER;
    for (int reading = 0; reading < READINGS; reading++)
      if (pass_edge_in(index, reading) < found)
        found = pass_edge_in(index, reading);
    return found;
  endfunction

  // First decision after the access's arrival that shows the core in reset, or NEVER
  function automatic longint refusal_edge_in(int index, int reading);
    for (longint edge_index = accesses[index].accept_edge + 3; edge_index <= rule_last_edge; edge_index++)
      if (rule_out_of_reset.exists(edge_index) && !rule_out_of_reset[edge_index])
        return edge_index;
    return NEVER;
  endfunction

  // Decision by which every reading has refused an access that waits for the core, or NEVER if
  // one reading passes it first
  function automatic longint waiting_refusal(int index);
    longint arrival;
    longint pass;
    longint refusal;
    longint latest;
    arrival = accesses[index].accept_edge + 2;
    latest = -1;
    for (int reading = 0; reading < READINGS; reading++) begin
      pass = pass_edge_in(index, reading);
      refusal = refusal_edge_in(index, reading);
      if (pass <= arrival || refusal >= pass)
        return NEVER;
      if (refusal > latest)
        latest = refusal;
    end
    return latest;
  endfunction

  function automatic bit refused_at_arrival(int index);
    return low_within(1'b0, fabric_edge(accesses[index].accept_edge - 1),
                      fabric_edge(accesses[index].accept_edge + 1));
  endfunction

  // Whether a fabric reset overlapped the last core reset before an edge: fabric_rst_n low at some
  // time from the fall of core_rst_n to the first decision after it that shows the core out of reset
  function automatic bit fabric_overlap(longint edge_index);
    longint fall;
    longint leave;
    bit seen_in_reset;
    fall = last_change(1'b0, 1'b0, fabric_edge(edge_index));
    if (fall < 0)
      return 1'b0;
    leave = edge_index;
    seen_in_reset = 1'b0;
    for (longint candidate = fabric_count(fall); candidate <= edge_index; candidate++) begin
      if (!rule_out_of_reset.exists(candidate))
        continue;
      if (!rule_out_of_reset[candidate]) begin
        seen_in_reset = 1'b1;
      end else if (seen_in_reset) begin
        leave = candidate;
        break;
      end
    end
    return low_within(1'b1, fall, fabric_edge(leave));
  endfunction

  // Why the main reading of the rule would not serve an access before its response, or an empty
  // string
  // The bus side can pass an access on a decision that still sees the core running and the old
  // token, and the core then declines it. A waiting access can also be refused by a later decision.
  function automatic string rule_against_service(int index, longint response_tick);
    longint pass;
    longint refusal;
    pass = pass_edge_in(index, 0);
    refusal = refusal_edge_in(index, 0);
    if (refusal < pass && fabric_edge(refusal) < response_tick)
      return $sformatf("; by the rule the decision at %0.3f ns refuses it", to_ns(fabric_edge(refusal)));
    if (pass != NEVER && fabric_edge(pass) < response_tick && rule_core_token[pass][0] != rule_seen[pass][0])
      return $sformatf("; by the rule the bus side passes it at %0.3f ns before it has taken the last reset's token, and the core declines it",
                       to_ns(fabric_edge(pass)));
    return "";
  endfunction

  // Whether the access surely waits for the core at a time, between its arrival and the earliest
  // pass or refusal edge of any reading
  function automatic bit waiting_at(int index, longint tick);
    longint arrival;
    longint stop;
    arrival = accesses[index].accept_edge + 2;
    stop = pass_edge(index);
    for (int reading = 0; reading < READINGS; reading++)
      if (refusal_edge_in(index, reading) < stop)
        stop = refusal_edge_in(index, reading);
    return !refused_at_arrival(index) && stop > arrival && tick > fabric_edge(arrival)
        && (stop == NEVER || tick < fabric_edge(stop));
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
      if (accesses[index].takes == 0 && (!accesses[index].responded || accesses[index].response_tick > entry.tick
                                         || accesses[index].fabric_hit)) begin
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

  // Judge one access against the interface
  function automatic void judge_access(int index);
    access_t entry;
    string name;
    longint rise;
    longint edges_after;
    longint arrival;
    longint pass;
    longint earliest;
    longint refusal;
    longint take_edge;
    longint next_fall;
    string note;
    longint held_fall;
    longint held_rise;
    bit must_serve;
    bit must_refuse;
    bit refuse_waiting;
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
    end else if (!entry.fabric_hit && entry.applies > 0) begin
      if (entry.kind == KIND_WRITE_WINDOW && entry.applies == 1 && entry.cut && entry.cut_after_table && !entry.answered)
        table_kept++;
      else
        fail("error_effect", $sformatf("%s: ERROR, but the write took effect %0d times; %s", name, entry.applies,
                                       outcome(index)));
    end else if (entry.takes > 0 && entry.cut) begin
      cut_before_effect++;
    end

    // A fabric reset during the access
    if (entry.fabric_hit) begin
      fabric_checked++;
      if (!entry.response_error)
        fail("fabric", $sformatf("%s: the fabric reset fell during it, but %s", name, outcome(index)));
      return;
    end

    // An answer given reaches the bus
    if (entry.answered) begin
      answer_checked++;
      if (entry.response_error != entry.answer_error)
        fail("answer_kept", $sformatf("%s: the core answered %s at %0.3f ns, but the response was %s", name,
                                      response_word(entry.answer_error), to_ns(entry.answer_tick),
                                      response_word(entry.response_error)));
    end

    // Core reset rules
    rise = last_change(1'b0, 1'b1, entry.accept_tick);
    edges_after = rise < 0 ? 0 : fabric_count(entry.accept_tick) - fabric_count(rise);
    next_fall = next_change(1'b0, 1'b0, entry.accept_tick);
    must_serve = level_at(1'b0, entry.accept_tick) && rise >= 0 && edges_after >= 2 && next_fall > entry.response_tick;
    must_refuse = refused_at_arrival(index);
    arrival = entry.accept_edge + 2;
    pass = pass_edge(index);
    refusal = waiting_refusal(index);
    refuse_waiting = !must_refuse && refusal != NEVER;

    // Check the rule model against the pin at the first decision
    if (!rule_out_of_reset.exists(arrival) || rule_out_of_reset[arrival] == must_refuse)
      fail("plan", $sformatf("%s: the rule model's decision on fabric edge %0d does not match core_rst_n", name, arrival));

    if (must_serve) begin
      serve_checked++;
      note = rule_against_service(index, entry.response_tick);
      if (note != "")
        serve_against_rule++;
      if (entry.takes != 1 || !entry.answered || entry.response_error != entry.answer_error) begin
        if (note != "")
          serve_against_missed++;
        fail("served", $sformatf("%s, on fabric edge %0d after core_rst_n rose at %0.3f ns, was not served: %s%s",
                                 name, edges_after, to_ns(rise), outcome(index), note));
      end
    end
    if (must_refuse) begin
      refuse_checked++;
      if (!entry.response_error || entry.takes > 0)
        fail("refused", $sformatf("%s reached the bridge while the core was seen in reset, but %s", name,
                                  outcome(index)));
    end
    // An access that needs the core ends while a long core reset lasts
    held_fall = next_change(1'b0, 1'b0, entry.accept_tick);
    held_rise = next_change(1'b0, 1'b1, held_fall);
    if (held_fall < entry.response_tick && held_rise > held_fall + HELD_RESET_CYCLES * fabric_period) begin
      held_checked++;
      if (entry.response_tick > held_rise)
        fail("ended_in_reset", $sformatf("%s: core_rst_n fell at %0.3f ns and rose at %0.3f ns, but %s", name,
                                         to_ns(held_fall), to_ns(held_rise), outcome(index)));
    end
    if (refuse_waiting) begin
      waiting_checked++;
      if (!entry.response_error || entry.takes > 0)
        fail("refused_while_waiting", $sformatf("%s waited for the core, and the decision at %0.3f ns saw the core in reset before the bridge could pass it, but %s",
                                                name, to_ns(fabric_edge(refusal)), outcome(index)));
    end

    // The core takes an access only after the bus side may pass it, and only while it runs
    // A fabric reset that overlaps the core reset lets the bus side pass it one fabric edge earlier.
    if (entry.takes > 0) begin
      taken_checked++;
      take_edge = core_count(entry.take_tick) - 1;
      earliest = pass;
      if (FABRIC_RESET_EARLY_PASS && pass != NEVER && pass > arrival && fabric_overlap(pass)) begin
        earliest = pass - 1;
        if (entry.take_tick < fabric_edge(pass))
          early_takes++;
      end
      if (earliest == NEVER || entry.take_tick < fabric_edge(earliest))
        fail("taken", $sformatf("%s: the core took it at %0.3f ns, before the first fabric edge on which the bus side saw the core running with the last token taken (%s)",
                                name, to_ns(entry.take_tick), edge_text(earliest)));
      else if (!rule_core_running.exists(take_edge) || rule_core_running[take_edge] == '0)
        fail("taken", $sformatf("%s: the core took it at %0.3f ns, while it did not count as running; %s", name,
                                to_ns(entry.take_tick), outcome(index)));
    end

    // An access accepted before a core reset falls is not served after that reset
    if (next_fall < entry.response_tick) begin
      after_checked++;
      if ((entry.takes > 0 && entry.take_tick > next_fall)
          || (!entry.response_error && !(entry.answered && entry.answer_tick < next_fall)))
        fail("after_reset", $sformatf("%s: core_rst_n fell at %0.3f ns, but %s", name, to_ns(next_fall),
                                      outcome_times(index)));
    end
  endfunction

  // Shadows of what only a replay could change
  int close_shadow = 0;
  logic [31:0] onu_zero_shadow [4];

  function automatic void judge_scenario();
    model_event_t entry;
    int owner_index;
    owner_index = -1;
    for (int index = 0; index < accesses.size(); index++)
      accesses[index].fabric_hit = accesses[index].accepted && accesses[index].responded
          && low_within(1'b1, fabric_edge(accesses[index].accept_edge - 2), accesses[index].response_tick);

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
        default: begin
          if (owner_index >= 0) begin
            accesses[owner_index].cut = 1'b1;
            accesses[owner_index].cut_after_table = entry.after_table;
          end
        end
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
    $display("%s: %0d scenarios, %0d accesses, %0d OKAY, %0d ERROR", run_name, scenarios, judged, ended_okay, ended_error);
    $display("rules judged: served %0d (%0d of them where the rule would not serve, %0d of those not served), refused at arrival %0d, refused while waiting %0d, answer kept %0d",
             serve_checked, serve_against_rule, serve_against_missed, refuse_checked, waiting_checked, answer_checked);
    $display("rules judged: ended in a long core reset %0d, fabric reset %0d, taken after the pass edge %0d (%0d of them one fabric edge early after a fabric reset in the core reset), not served after a later reset %0d",
             held_checked, fabric_checked, taken_checked, early_takes, after_checked);
    $display("accesses cut by a core reset after the core took them: %0d without effect, %0d with the ONU_CONFIG word written",
             cut_before_effect, table_kept);
    $display("requests that reached the core in reset: %0d", requests_in_reset);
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

  // Drop the rule model's edges before a given one, which no access judged later reads
  function automatic void prune_rule(longint first);
    longint edge_index;
    if (rule_out_of_reset.first(edge_index))
      for (; edge_index < first; edge_index++) begin
        rule_out_of_reset.delete(edge_index);
        rule_pass.delete(edge_index);
        rule_seen.delete(edge_index);
        rule_core_token.delete(edge_index);
      end
    if (rule_core_running.first(edge_index))
      for (; edge_index < core_count(fabric_edge(first)) - 1; edge_index++)
        rule_core_running.delete(edge_index);
  endfunction

  // Pulse a reset pin low between two times, both moved off the clock edges
  task automatic pulse(bit fabric, longint fall, longint rise);
    if (pin_time(fall) <= now_ticks() || pin_time(rise) <= pin_time(fall))
      fail("plan", $sformatf("pulse from %0.3f to %0.3f ns planned at %0.3f ns", to_ns(fall), to_ns(rise), $realtime));
    pin_processes++;
    fork
      begin
        wait_until(pin_time(fall));
        set_pin(fabric, 1'b0);
        wait_until(pin_time(rise));
        set_pin(fabric, 1'b1);
        pin_processes--;
      end
    join_none
  endtask

  task automatic begin_scenario(string name);
    longint quiet;
    wait (pin_processes == 0);
    while (transfer_queue.size() > 0 || address_slot >= 0 || data_slot >= 0)
      next_edge();

    // Let both resets rest released
    forever begin
      quiet = last_change(1'b0, 1'b1, now_ticks());
      if (last_change(1'b1, 1'b1, now_ticks()) > quiet)
        quiet = last_change(1'b1, 1'b1, now_ticks());
      if (level_at(1'b0, now_ticks()) && level_at(1'b1, now_ticks())
          && now_ticks() >= quiet + RECOVERY_CYCLES * fabric_period)
        break;
      next_edge();
    end
    next_edge();
    while (core_history.size() > 1)
      void'(core_history.pop_front());
    while (fabric_history.size() > 1)
      void'(fabric_history.pop_front());
    prune_rule(current_edge() - 4);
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

  task automatic wait_response(int index);
    while (!accesses[index].responded)
      next_edge();
  endtask

  // Point ONU_SELECT at a non-zero ONU
  task automatic select_onu();
    wait_response(add_access(KIND_WRITE_SELECT, current_edge() + 1));
  endtask

  task automatic measure(access_kind_t kinds[$], output longint duration);
    int first;
    begin_scenario("no reset");
    select_onu();
    first = accesses.size();
    foreach (kinds[index])
      void'(add_access(kinds[index], current_edge() + 1));
    finish_scenario();
    duration = accesses[accesses.size() - 1].response_tick - accesses[first].accept_tick;
    $display("%s: %0d accesses without a reset take %0.3f ns from the first address phase to the last response",
             run_name, kinds.size(), to_ns(duration));
  endtask

  function automatic string ratio_text(real width_ns);
    return $sformatf("%0.3f ns (%0.2f core, %0.2f fabric cycles)", width_ns, width_ns / core_period_ns,
                     width_ns / fabric_period_ns);
  endfunction

  // Short core resets around one access
  task automatic run_short_resets();
    access_kind_t kinds[5];
    access_kind_t single[$];
    real widths[$];
    int phases[5][3];
    longint duration;
    longint width;
    longint fall;
    longint target;
    longint step;
    longint placed;
    int slot;
    int before_okay;
    int before_error;
    kinds = '{KIND_READ_REGISTER, KIND_READ_WINDOW, KIND_WRITE_REGISTER, KIND_WRITE_CLOSE, KIND_WRITE_WINDOW};
    if (coarse)
      widths = '{0.2 * core_period_ns, core_period_ns, fabric_period_ns, 2.0 * fabric_period_ns};
    else
      widths = '{0.2 * core_period_ns, 0.5 * core_period_ns, core_period_ns, 2.0 * core_period_ns,
                 3.0 * core_period_ns, 0.5 * fabric_period_ns, fabric_period_ns, 2.0 * fabric_period_ns};
    step = from_ns(offset_step_ns);
    foreach (phases[kind, phase])
      phases[kind][phase] = 0;

    foreach (kinds[kind]) begin
      single = '{kinds[kind]};
      measure(single, duration);
      foreach (widths[width_index]) begin
        width = from_ns(widths[width_index]);
        before_okay = ended_okay;
        before_error = ended_error;
        placed = 0;
        for (longint offset = -2 * fabric_period; offset <= duration + fabric_period; offset += step) begin
          begin_scenario($sformatf("%s, core reset of %0.3f ns at %0.3f ns from the address phase",
                                   kind_name(kinds[kind]), to_ns(width), to_ns(offset)));
          select_onu();
          target = current_edge() + LEAD_CYCLES;
          slot = add_access(kinds[kind], target - 1);
          fall = pin_time(fabric_edge(target) + offset);
          pulse(1'b0, fall, fall + width);
          finish_scenario();
          placed++;

          // Sort the placement by the access's progress in the core
          if (accesses[slot].fabric_hit || fall > accesses[slot].response_tick)
            continue;
          if (accesses[slot].takes == 0 || fall < accesses[slot].take_tick)
            phases[kind][0]++;
          else if (!accesses[slot].answered || fall < accesses[slot].answer_tick)
            phases[kind][1]++;
          else
            phases[kind][2]++;
        end
        $display("%s: %s, core reset of %s: %0d placements, %0d OKAY, %0d ERROR, %0d errors so far", run_name,
                 kind_name(kinds[kind]), ratio_text(widths[width_index]), placed, ended_okay - before_okay,
                 ended_error - before_error, errors);
      end
      $display("%s: %s: %0d resets before the core took it, %0d while the core held it, %0d while its answer crossed back",
               run_name, kind_name(kinds[kind]), phases[kind][0], phases[kind][1], phases[kind][2]);
      for (int phase = 0; phase < 3; phase++)
        if (phases[kind][phase] == 0)
          fail("coverage", $sformatf("%s: no core reset fell in phase %0d of the access", kind_name(kinds[kind]), phase));
    end
  endtask

  // Release of the core reset swept across one access
  task automatic run_release_sweep();
    access_kind_t kinds[4];
    string variants[6];
    longint step;
    longint release_tick;
    longint second;
    longint target;
    int point;
    int before_serve;
    int before_refuse;
    int before_waiting;
    int before_okay;
    int before_error;
    kinds = '{KIND_READ_REGISTER, KIND_WRITE_REGISTER, KIND_WRITE_CLOSE, KIND_READ_WINDOW};
    variants = '{"one core reset", "a second core reset a quarter fabric cycle after the edge before arrival",
                 "a second core reset half a fabric cycle after the edge before arrival",
                 "a second core reset three quarters of a fabric cycle after the edge before arrival",
                 "a second core reset on arrival", "a second core reset right after the release"};
    step = from_ns(step_ns);
    point = 0;
    for (int variant = 0; variant < 6; variant++) begin
      before_serve = serve_checked;
      before_refuse = refuse_checked;
      before_waiting = waiting_checked;
      before_okay = ended_okay;
      before_error = ended_error;
      for (longint offset = -4 * fabric_period; offset <= fabric_period; offset += step) begin
        begin_scenario($sformatf("%s, release at %0.3f ns from the address phase", variants[variant], to_ns(offset)));
        target = current_edge() + LEAD_CYCLES;
        void'(add_access(kinds[point % 4], target - 1));
        point++;
        release_tick = pin_time(fabric_edge(target) + offset);
        pulse(1'b0, release_tick - 2 * fabric_period, release_tick);
        // Let the second reset fall while an access that waits for the core to run still waits
        if (variant >= 1 && variant <= 4) begin
          second = pin_time(fabric_edge(target + 1) + variant * fabric_period / 4);
          if (second > release_tick + TICKS_PER_PS)
            pulse(1'b0, second, second + core_period);
        end else if (variant == 5) begin
          second = release_tick + 300 * TICKS_PER_PS;
          pulse(1'b0, second, second + core_period);
        end
        finish_scenario();
      end
      $display("%s: %s: %0d OKAY, %0d ERROR; served %0d, refused at arrival %0d, refused while waiting %0d; %0d errors so far",
               run_name, variants[variant], ended_okay - before_okay, ended_error - before_error,
               serve_checked - before_serve, refuse_checked - before_refuse, waiting_checked - before_waiting, errors);
      if (refuse_checked == before_refuse || ((variant == 0 || variant == 5) && serve_checked == before_serve))
        fail("coverage", $sformatf("%s: the sweep judged no access as served or none as refused", variants[variant]));
      // Require a refusal while waiting from every second reset that falls after arrival
      // The access waits for the token and the running level for several fabric cycles after the
      // release nearest the accepting edge, at every clock pair and step.
      if (variant >= 1 && variant <= 4 && waiting_checked == before_waiting)
        fail("coverage", $sformatf("%s: no access waited for the core and saw the core reset again", variants[variant]));
    end
  endtask

  // Back-to-back accesses across a core reset
  task automatic run_back_to_back();
    access_kind_t kinds[$];
    real widths[$];
    longint duration;
    longint width;
    longint target;
    longint step;
    int placed;
    int before_okay;
    int before_error;
    kinds = '{KIND_WRITE_REGISTER, KIND_READ_REGISTER, KIND_WRITE_CLOSE, KIND_READ_UNMAPPED, KIND_READ_WINDOW,
              KIND_WRITE_REGISTER, KIND_READ_REGISTER};
    if (coarse)
      widths = '{2.0 * core_period_ns, fabric_period_ns};
    else
      widths = '{0.5 * core_period_ns, 2.0 * core_period_ns, fabric_period_ns, 2.0 * fabric_period_ns};
    step = 2 * from_ns(offset_step_ns);
    measure(kinds, duration);
    foreach (widths[width_index]) begin
      width = from_ns(widths[width_index]);
      before_okay = ended_okay;
      before_error = ended_error;
      placed = 0;
      for (longint offset = -fabric_period; offset <= duration + fabric_period; offset += step) begin
        begin_scenario($sformatf("burst of %0d, core reset of %0.3f ns at %0.3f ns from the first address phase",
                                 kinds.size(), to_ns(width), to_ns(offset)));
        target = current_edge() + LEAD_CYCLES;
        foreach (kinds[index])
          void'(add_access(kinds[index], target - 1));
        pulse(1'b0, fabric_edge(target) + offset, fabric_edge(target) + offset + width);
        finish_scenario();
        placed++;
      end
      $display("%s: core reset of %s: %0d placements, %0d OKAY, %0d ERROR, %0d errors so far", run_name,
               ratio_text(widths[width_index]), placed, ended_okay - before_okay, ended_error - before_error, errors);
    end
    if (ended_error == 0 || ended_okay == 0)
      fail("coverage", "the bursts ended all OKAY or all ERROR");
  endtask

  // Fabric reset during an access that follows a core release
  task automatic run_fabric_reset();
    access_kind_t kinds[3];
    real widths[2];
    longint release_step;
    longint release_tick;
    longint fall;
    longint target;
    int slot;
    int placed;
    int shift_step;
    kinds = '{KIND_WRITE_REGISTER, KIND_WRITE_CLOSE, KIND_READ_REGISTER};
    widths = '{0.5 * fabric_period_ns, 3.0 * fabric_period_ns};
    release_step = from_ns(offset_step_ns);
    shift_step = coarse ? 2 : 1;
    placed = 0;
    for (longint offset = -3 * fabric_period; offset <= 0; offset += release_step) begin
      for (int shift = -6; shift <= 12; shift += shift_step) begin
        foreach (widths[width_index]) begin
          begin_scenario($sformatf("core release at %0.3f ns, fabric reset of %0.3f ns at %0.3f ns from the address phase",
                                   to_ns(offset), widths[width_index], to_ns(fabric_period + shift * fabric_period / 4)));
          target = current_edge() + LEAD_CYCLES;
          slot = add_access(kinds[placed % 3], target - 1);
          void'(add_access(KIND_READ_REGISTER, target - 1));
          void'(add_access(KIND_WRITE_REGISTER, target - 1));
          release_tick = pin_time(fabric_edge(target) + offset);
          pulse(1'b0, release_tick - 2 * fabric_period, release_tick);
          fall = pin_time(fabric_edge(target + 1) + shift * fabric_period / 4);
          pulse(1'b1, fall, fall + from_ns(widths[width_index]));
          finish_scenario();
          placed++;
          if (accesses[slot].fabric_hit && waiting_at(slot, fall))
            fabric_waiting++;
        end
      end
    end
    $display("%s: %0d placements, %0d accesses hit by the fabric reset, %0d of them while waiting for the core to run",
             run_name, placed, fabric_checked, fabric_waiting);
    if (fabric_checked == 0)
      fail("coverage", "no access was hit by the fabric reset");
    if (fabric_waiting == 0)
      fail("coverage", "no fabric reset fell while an access waited for the core to run");
  endtask

  // Core reset held far longer than an access
  task automatic run_long_reset();
    access_kind_t during[6];
    access_kind_t after[4];
    access_kind_t single[$];
    longint duration;
    int placed;
    int phases;
    int slot;
    int point;
    longint start;
    longint release_tick;
    longint target;
    during = '{KIND_WRITE_WINDOW, KIND_READ_REGISTER, KIND_WRITE_CLOSE, KIND_READ_WINDOW, KIND_WRITE_REGISTER,
               KIND_READ_UNMAPPED};
    after = '{KIND_READ_REGISTER, KIND_WRITE_REGISTER, KIND_WRITE_CLOSE, KIND_READ_WINDOW};
    phases = coarse ? 4 : 8;
    point = 0;
    for (int phase = 0; phase < phases; phase++) begin
      for (int edge_after = 1; edge_after <= 3; edge_after++) begin
        begin_scenario($sformatf("release at phase %0d/%0d of a fabric cycle, access on edge %0d after it", phase,
                                 phases, edge_after));
        select_onu();
        start = current_edge() + 2;
        release_tick = pin_time(fabric_edge(start + LONG_RESET_CYCLES) + (2 * phase + 1) * fabric_period / (2 * phases));
        pulse(1'b0, fabric_edge(start) + fabric_period / 3, release_tick);
        foreach (during[index])
          void'(add_access(during[index], start + 3));
        target = fabric_count(release_tick) + edge_after - 1;
        slot = add_access(after[point % 4], target - 1);
        point++;
        if (edge_after == 3)
          for (int index = 0; index < 3; index++)
            void'(add_access(after[(point + index) % 4], target - 1));
        finish_scenario();
        if (accesses[slot].accept_edge != target)
          fail("plan", $sformatf("%s: planned for fabric edge %0d, accepted on %0d", describe(slot), target,
                                 accesses[slot].accept_edge));
      end
    end
    $display("%s: %0d releases, served %0d, refused at arrival %0d", run_name, phases * 3, serve_checked, refuse_checked);

    // Let a long reset fall at each point of one access
    foreach (after[kind]) begin
      single = '{after[kind]};
      measure(single, duration);
      placed = 0;
      for (longint offset = 0; offset <= duration + fabric_period; offset += 2 * from_ns(offset_step_ns)) begin
        begin_scenario($sformatf("%s, core reset of %0d fabric cycles at %0.3f ns from the address phase",
                                 kind_name(after[kind]), LONG_RESET_CYCLES, to_ns(offset)));
        select_onu();
        target = current_edge() + LEAD_CYCLES;
        void'(add_access(after[kind], target - 1));
        pulse(1'b0, fabric_edge(target) + offset, fabric_edge(target) + offset + LONG_RESET_CYCLES * fabric_period);
        finish_scenario();
        placed++;
      end
      $display("%s: %s, core reset of %0d fabric cycles: %0d placements, %0d errors so far", run_name,
               kind_name(after[kind]), LONG_RESET_CYCLES, placed, errors);
    end
    if (held_checked == 0)
      fail("coverage", "no long core reset fell during an access");
    $display("%s: %0d accesses ended while a long core reset lasted", run_name, held_checked);
  endtask

  // Power-up, the selected run and the verdict
  initial begin : main
    read_settings();
    wait_until(pin_time(fabric_first + 6 * fabric_period));
    set_pin(1'b1, 1'b1);
    wait_until(pin_time(fabric_first + 10 * fabric_period));
    set_pin(1'b0, 1'b1);
    for (int channel = 0; channel < 4; channel++)
      onu_zero_shadow[channel] = u_model.onu_config[channel][0];
`ifdef BRIDGE_V20
    run_name = {test, " (release 2.0 bridge)"};
`else
    run_name = {test, " (release 2.1 bridge)"};
`endif
    $display("%s: core clock %0.3f ns, fabric clock %0.3f ns, release step %0.3f ns, placement step %0.3f ns",
             run_name, to_ns(core_period), to_ns(fabric_period), step_ns, offset_step_ns);
    if (coarse)
      $display("%s: coarse placements", run_name);
    if (step_ns > 0.1 && !coarse)
      fail("plan", "the release sweep needs a step of 0.1 ns or less");
    case (test)
      "short_resets": run_short_resets();
      "release_sweep": run_release_sweep();
      "back_to_back": run_back_to_back();
      "fabric_reset": run_fabric_reset();
      "long_reset": run_long_reset();
      default: fail("plan", $sformatf("unknown test '%s'", test));
    endcase
    summarize();
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    abort_run($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
  end

endmodule
