// AHB port around fabric resets

`timescale 1ns / 1ps

module dba_fabric_reset_tb;

  localparam int CANDIDATES = 2;
  localparam logic [31:0] ID_VALUE = 32'hDBA0_0100 | 32'(CANDIDATES);
  localparam logic [31:0] CTRL_VALUE = 32'h0000_010F;
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int RESPONSE_LIMIT = 400;
  localparam int SETTLE_LIMIT = 600;
  localparam int QUIET_EDGES = 4;
  localparam int PRINTED = 3;
  localparam int POSITIONS = 10;
  localparam real DRIVE_NS = 0.1;
  localparam real WATCHDOG_NS = 50.0e6;

  // Reset pin changes are moved 13 ps off the fractions of a fabric cycle that the cases name, so that
  // none of them meets an edge of either clock at the default periods.
  localparam real PHASE_SHIFT_NS = 0.013;

  // The synchronizer releases the fabric side on the second edge after fabric_rst_n rises, so an
  // address phase sampled on that edge is still one taken in reset. The third edge is the first one
  // clocked out of reset, so a registered ahb_hreadyout may stay low up to it.
  localparam int RELEASE_EDGES = 2;
  localparam int READY_EDGES = 3;

  // Settings
  real core_period = 1.25;
  real fabric_period = 5.0;
  real fabric_offset = 1.1;
  bit short_set = 1'b0;
  int show_case = -1;
  string group = "all";
  string fault = "none";

  function automatic void read_settings();
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    void'($value$plusargs("group=%s", group));
    void'($value$plusargs("fault=%s", fault));
    short_set = $test$plusargs("short");
    void'($value$plusargs("show_case=%d", show_case));
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    read_settings();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    read_settings();
    #(fabric_offset);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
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
  wire [3:0] req_ready;
  wire [3:0] map_valid;
  wire [3:0] map_first;
  wire [3:0] map_last;
  wire [63:0] map_data [4];
  wire [15:0] scan_out;

  dba_top #(
    .CANDIDATES(CANDIDATES)
  ) dut (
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
    .map0_ready(1'b1),
    .map1_valid(map_valid[1]),
    .map1_first(map_first[1]),
    .map1_last(map_last[1]),
    .map1_data(map_data[1]),
    .map1_ready(1'b1),
    .map2_valid(map_valid[2]),
    .map2_first(map_first[2]),
    .map2_last(map_last[2]),
    .map2_data(map_data[2]),
    .map2_ready(1'b1),
    .map3_valid(map_valid[3]),
    .map3_first(map_first[3]),
    .map3_last(map_last[3]),
    .map3_data(map_data[3]),
    .map3_ready(1'b1),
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

  // Faults planted on the block's outputs, to see each check fail
  bit fault_okay = 1'b0;
  bit fault_short_error = 1'b0;
  bit fault_read_data = 1'b0;
  bit fault_ready_in_reset = 1'b0;
  logic fault_hold = 1'b0;
  logic fault_idle_wait = 1'b0;
  logic fault_stray = 1'b0;
  logic fault_unknown = 1'b0;
  wire block_readyout;
  wire block_resp;
  wire [31:0] block_rdata;

  assign block_readyout = fault_hold || fault_idle_wait ? 1'b0 :
                          ahb_hreadyout | (fault_short_error & ahb_hresp) | (fault_ready_in_reset & !fabric_rst_n);
  assign block_resp = fault_unknown ? 1'bx : fault_stray ? 1'b1 : ahb_hresp & !fault_okay;
  assign block_rdata = ahb_hrdata ^ {31'h0, fault_read_data};

  // Interconnect: ahb_hready is the ready of the subordinate that owns the data phase
  localparam int NOBODY = 0;
  localparam int BLOCK = 1;
  localparam int OTHER = 2;
  int owner = NOBODY;
  logic other_ready = 1'b1;

  assign ahb_hready = owner == BLOCK ? block_readyout : owner == OTHER ? other_ready : 1'b1;

  // Manager plan, one entry an address phase
  typedef struct packed {
    int id;
    logic [1:0] trans;
    bit to_block;
    bit write;
    logic [15:0] address;
    int waits;
    int gap;
    int earliest;
  } transfer_t;

  transfer_t plan[$];
  transfer_t driven;
  bit driving = 1'b0;
  bit head_armed = 1'b0;
  int gap_left = 0;
  int next_id = 1;
  int accept_edge [int];
  real accept_time [int];
  int end_edge [int];

  // Bus state seen at each fabric edge
  int edge_number = 0;
  real edge_time = 0.0;
  int edges_after_rise = 1000;
  bit powered = 1'b0;
  bit hung = 1'b0;
  bit pulse_pending = 1'b0;
  int other_left = 0;
  event drive_point;

  // The block's data phase in progress
  int phase_id;
  logic [1:0] phase_trans;
  bit phase_write;
  logic [15:0] phase_address;
  int phase_accepted;
  int phase_position;
  bit phase_in_reset;
  bit phase_fell;
  bit phase_first_error;
  bit phase_error_seen;
  int phase_edges;
  int phase_late_waits;
  int phase_reset_edges;
  int phase_waits;

  // Run record
  string case_label = "power-up";
  string case_group = "";
  int case_number = 0;
  int case_failures = 0;
  int case_target = 0;
  string case_placement = "";
  int errors = 0;
  int group_cases [string];
  int group_passed [string];
  int check_failures [string];
  int tally [string];

  function automatic void fail(string check, string message);
    errors++;
    case_failures++;
    if (check_failures.exists(check))
      check_failures[check]++;
    else
      check_failures[check] = 1;
    if (case_failures <= PRINTED)
      $display("ERROR case %0d (%s): %s: %s", case_number, case_label, check, message);
  endfunction

  function automatic void count(string name);
    if (tally.exists(name))
      tally[name]++;
    else
      tally[name] = 1;
  endfunction

  function automatic int counted(string name);
    return tally.exists(name) ? tally[name] : 0;
  endfunction

  function automatic string trans_name(logic [1:0] trans);
    case (trans)
      IDLE: return "IDLE";
      BUSY: return "BUSY";
      NONSEQ: return "NONSEQ";
      default: return "SEQ";
    endcase
  endfunction

  // Chosen by if, since Verilator pads the strings of a conditional operator to one width
  function automatic string either(bit choice, string when_set, string otherwise);
    if (choice)
      return when_set;
    return otherwise;
  endfunction

  function automatic string position_name(int position);
    if (position == 0)
      return "with fabric_rst_n low";
    return $sformatf("on edge %0d after fabric_rst_n rose", position);
  endfunction

  function automatic string phase_name();
    if (!phase_trans[1])
      return $sformatf("%s to the block accepted at edge %0d %s", trans_name(phase_trans), phase_accepted,
                       position_name(phase_position));
    return $sformatf("%s %s of 0x%03h accepted at edge %0d %s", trans_name(phase_trans),
                     either(phase_write, "write", "read"), phase_address, phase_accepted, position_name(phase_position));
  endfunction

  function automatic real phase_ns(real fraction);
    return fraction * fabric_period + PHASE_SHIFT_NS;
  endfunction

  // Checks on the block's outputs at every edge
  function automatic void watch_outputs(logic readyout, logic resp);
    if (!powered)
      return;
    if ($isunknown(readyout) || $isunknown(resp))
      fail("unknown", $sformatf("ahb_hreadyout %b, ahb_hresp %b at edge %0d", readyout, resp, edge_number));
    if (!fabric_rst_n && readyout !== 1'b0)
      fail("reset_drop", $sformatf("ahb_hreadyout high at edge %0d with fabric_rst_n low", edge_number));
    if (owner != BLOCK && resp !== 1'b0)
      fail("stray", $sformatf("ahb_hresp high at edge %0d, %s", edge_number,
                              either(owner == OTHER, "in another subordinate's data phase", "with no data phase")));
  endfunction

  // End of the block's data phase
  function automatic void finish_phase(logic resp, logic [31:0] rdata);
    bit pause;
    bit owed;
    string group_key;
    logic [31:0] expected;
    pause = phase_trans == IDLE || phase_trans == BUSY;
    owed = !pause && (phase_in_reset || phase_fell);
    end_edge[phase_id] = edge_number;
    if (pause) begin
      if (resp !== 1'b0 || phase_error_seen)
        fail("idle_okay", $sformatf("%s ended with ERROR at edge %0d", phase_name(), edge_number));
      if (phase_late_waits > 0)
        fail("idle_okay", $sformatf("%s had %0d wait states after edge %0d after the rise", phase_name(),
                                    phase_late_waits, READY_EDGES));
      if (phase_reset_edges > 0)
        count($sformatf("%s %s held over a low edge", case_group, trans_name(phase_trans)));
      if (phase_waits > 0)
        count($sformatf("%s %s %s stretched", case_group, trans_name(phase_trans), case_placement));
      return;
    end
    if (phase_fell)
      count($sformatf("%s fell in %s %s", case_group, trans_name(phase_trans), either(phase_write, "write", "read")));
    if (phase_id == case_target && phase_position < POSITIONS && !phase_fell) begin
      group_key = $sformatf("%s %s", case_group, either(phase_write, "write", "read"));
      count($sformatf("%s %0d %s", group_key, phase_position, either(resp === 1'b1, "ERROR", "OKAY")));
    end
    expected = phase_address == ADDR_CTRL ? CTRL_VALUE : ID_VALUE;
    if (owed) begin
      if (resp !== 1'b1)
        fail("owed_error", $sformatf("%s%s ended with OKAY at edge %0d, not ERROR", phase_name(),
                                     either(phase_fell, " and in its data phase when fabric_rst_n fell", ""),
                                     edge_number));
    end else if (resp !== 1'b0) begin
      fail("served", $sformatf("%s ended with ERROR at edge %0d, not OKAY", phase_name(), edge_number));
    end else if (!phase_write && rdata !== expected) begin
      fail("read_data", $sformatf("%s read 0x%08h, not 0x%08h", phase_name(), rdata, expected));
    end
  endfunction

  // One edge of the block's data phase
  function automatic void judge_edge(logic readyout, logic resp, logic [31:0] rdata, bit excused);
    bit first_before;
    phase_edges++;
    first_before = phase_first_error;
    phase_first_error = readyout === 1'b0 && resp === 1'b1;
    if (phase_first_error)
      phase_error_seen = 1'b1;
    if (first_before && !(readyout === 1'b1 && resp === 1'b1))
      fail("protocol", $sformatf("%s: ERROR's first cycle at edge %0d not followed by its second", phase_name(),
                                 edge_number - 1));
    if (!first_before && readyout === 1'b1 && resp === 1'b1)
      fail("protocol", $sformatf("%s: ERROR without its first cycle at edge %0d", phase_name(), edge_number));
    if (readyout !== 1'b1 && !fabric_rst_n)
      phase_reset_edges++;
    if (readyout !== 1'b1)
      phase_waits++;
    if (readyout !== 1'b1 && resp !== 1'b1 && !excused)
      phase_late_waits++;
    if (readyout === 1'b1)
      finish_phase(resp, rdata);
    else if (phase_edges >= RESPONSE_LIMIT) begin
      fail("timeout", $sformatf("%s had no response in %0d edges", phase_name(), RESPONSE_LIMIT));
      hung = 1'b1;
    end
  endfunction

  // Fabric edge: sample, judge, accept, then drive the next address phase
  always @(posedge fabric_clk) begin : bus
    logic ready;
    logic readyout;
    logic resp;
    logic [31:0] rdata;
    bit excused;
    bit accepted;
    int next_owner;
    int accepted_waits;
    transfer_t taken;

    ready = ahb_hready;
    readyout = block_readyout;
    resp = block_resp;
    rdata = block_rdata;
    edge_number++;
    edge_time = $realtime;
    if (!fabric_rst_n)
      edges_after_rise = 0;
    else if (edges_after_rise < 1000)
      edges_after_rise++;
    excused = !fabric_rst_n || edges_after_rise <= READY_EDGES;
    if (case_number == show_case)
      $display("- edge %0d at %0.3f ns: fabric_rst_n %b, owner %0d, hsel %b, htrans %s, hready %b, hreadyout %b, hresp %b, hrdata 0x%08h",
               edge_number, edge_time, fabric_rst_n, owner, ahb_hsel, trans_name(ahb_htrans), ready, readyout, resp,
               rdata);

    watch_outputs(readyout, resp);
    if (owner == BLOCK)
      judge_edge(readyout, resp, rdata, excused);
    else if (owner == OTHER && !ready)
      other_left--;

    // Accept the address phase on the bus
    next_owner = owner;
    accepted = 1'b0;
    accepted_waits = 0;
    if (hung) begin
      next_owner = NOBODY;
      plan.delete();
      driving = 1'b0;
      head_armed = 1'b0;
    end else if (ready === 1'b1) begin
      next_owner = NOBODY;
      if (driving) begin
        taken = driven;
        accepted = 1'b1;
        accept_edge[taken.id] = edge_number;
        accept_time[taken.id] = edge_time;
        if (taken.to_block) begin
          next_owner = BLOCK;
          phase_id = taken.id;
          phase_trans = taken.trans;
          phase_write = taken.write;
          phase_address = taken.address;
          phase_accepted = edge_number;
          phase_position = !fabric_rst_n ? 0 : edges_after_rise;
          phase_in_reset = !fabric_rst_n || edges_after_rise <= RELEASE_EDGES;
          phase_fell = 1'b0;
          phase_first_error = 1'b0;
          phase_error_seen = 1'b0;
          phase_edges = 0;
          phase_late_waits = 0;
          phase_reset_edges = 0;
          phase_waits = 0;
        end else if (taken.trans[1]) begin
          next_owner = OTHER;
          accepted_waits = taken.waits;
        end
        void'(plan.pop_front());
        head_armed = 1'b0;
      end
    end

    // Drive a little after the edge, so that no input changes at an edge
    #(DRIVE_NS);
    owner = next_owner;
    if (accepted && next_owner == OTHER)
      other_left = accepted_waits;
    other_ready = owner != OTHER || other_left == 0;
    if (accepted && taken.to_block && taken.write)
      ahb_hwdata = 32'hA500_0000 | 32'(taken.id);

    // Drive the head of the plan, after its gap and not before its edge
    if (plan.size() > 0 && !head_armed) begin
      gap_left = plan[0].gap;
      head_armed = 1'b1;
    end
    if (plan.size() > 0 && gap_left == 0 && plan[0].earliest <= edge_number) begin
      driven = plan[0];
      driving = 1'b1;
      ahb_hsel = driven.to_block;
      ahb_htrans = driven.trans;
      ahb_haddr = driven.address;
      ahb_hwrite = driven.write;
    end else begin
      if (plan.size() > 0 && gap_left > 0)
        gap_left--;
      driving = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_haddr = '0;
      ahb_hwrite = 1'b0;
    end

    // Set the planted faults for the coming cycle
    fault_idle_wait = fault == "idle_wait" && owner == BLOCK && !phase_trans[1] && phase_edges == 0 &&
                      edges_after_rise > READY_EDGES + 2 && case_group == "idle_across";
    fault_stray = fault == "stray" && owner == NOBODY && powered && case_group == "other_waits";
    fault_unknown = fault == "unknown" && owner == BLOCK && phase_trans == NONSEQ && case_group == "address_phase";
    if (fault == "hold" && owner == BLOCK && phase_trans[1] && phase_in_reset && counted("hold planted") == 0) begin
      fault_hold = 1'b1;
      count("hold planted");
    end
    if (hung)
      fault_hold = 1'b0;
    -> drive_point;
  end

  // A fabric reset that falls in the block's data phase is owed an ERROR
  always @(negedge fabric_rst_n) begin
    if (owner == BLOCK)
      phase_fell = 1'b1;
    #0.05;
    if (powered && block_readyout !== 1'b0)
      fail("reset_drop", $sformatf("ahb_hreadyout %b 50 ps after fabric_rst_n fell", block_readyout));
  end

  // Plan helpers
  function automatic int push(logic [1:0] trans, bit to_block, bit write, logic [15:0] address, int waits, int gap,
                              int earliest);
    transfer_t entry;
    entry.id = next_id++;
    entry.trans = trans;
    entry.to_block = to_block;
    entry.write = write;
    entry.address = address;
    entry.waits = waits;
    entry.gap = gap;
    entry.earliest = earliest;
    plan.push_back(entry);
    return entry.id;
  endfunction

  function automatic int push_read(logic [15:0] address, int gap);
    return push(NONSEQ, 1'b1, 1'b0, address, 0, gap, 0);
  endfunction

  task automatic wait_accepted(input int id, output real accepted_at);
    while (!accept_edge.exists(id) && !hung)
      @(drive_point);
    accepted_at = accept_edge.exists(id) ? accept_time[id] : edge_time;
  endtask

  // Pull fabric_rst_n low and release it at absolute times
  task automatic pulse(input real fall_at, input real rise_at);
    pulse_pending = 1'b1;
    fork
      begin
        automatic real fall_delay = fall_at - $realtime;
        automatic real low_time = rise_at - fall_at;
        #(fall_delay);
        if (fault != "no_pulse")
          fabric_rst_n = 1'b0;
        #(low_time);
        fabric_rst_n = 1'b1;
        pulse_pending = 1'b0;
      end
    join_none
  endtask

  // Power up as the interface asks, and wait for ahb_hreadyout high over two edges
  task automatic power_up();
    int high_edges;
    int waited;
    powered = 1'b0;
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #1.3;
    fabric_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.37;
    core_rst_n = 1'b1;
    repeat (30) @(drive_point);
    high_edges = 0;
    waited = 0;
    while (high_edges < 2 && waited < RESPONSE_LIMIT) begin
      @(drive_point);
      high_edges = ahb_hreadyout === 1'b1 ? high_edges + 1 : 0;
      waited++;
    end
    hung = 1'b0;
    if (high_edges < 2) begin
      $display("ERROR: ahb_hreadyout not high after power-up");
      $display("FABRIC RESET FAIL: no power-up");
      $finish;
    end
    powered = 1'b1;
  endtask

  // Case frame
  task automatic begin_case(input string name, input string label);
    case_number++;
    case_group = name;
    case_label = label;
    case_failures = 0;
    case_target = 0;
    @(drive_point);
  endtask

  // A case ends once the plan is done, the reset is over and the bus has been quiet for a few edges
  task automatic end_case();
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < QUIET_EDGES && waited < SETTLE_LIMIT && !hung) begin
      @(drive_point);
      waited++;
      if (plan.size() == 0 && !driving && owner == NOBODY && !pulse_pending && edges_after_rise > READY_EDGES)
        quiet++;
      else
        quiet = 0;
    end
    if (!hung && quiet < QUIET_EDGES)
      fail("timeout", $sformatf("the bus was not quiet %0d edges after the case began", SETTLE_LIMIT));
    if (hung || quiet < QUIET_EDGES) begin
      wait (!pulse_pending);
      hung = 1'b1;
      @(drive_point);
      power_up();
    end
    if (!group_cases.exists(case_group)) begin
      group_cases[case_group] = 0;
      group_passed[case_group] = 0;
    end
    group_cases[case_group]++;
    if (case_failures == 0)
      group_passed[case_group]++;
    else if (case_failures > PRINTED)
      $display("ERROR case %0d (%s): %0d more", case_number, case_label, case_failures - PRINTED);
    case_group = "";
  endtask

  // Data phase lengths without a reset
  int read_edges = 0;
  int write_edges = 0;
  int seq_edges = 0;

  task automatic calibrate();
    int read_id;
    int write_id;
    int seq_id;
    begin_case("calibration", "read, write and burst without a reset");
    read_id = push_read(ADDR_ID, 0);
    write_id = push(NONSEQ, 1'b1, 1'b1, ADDR_ID, 0, 2, 0);
    void'(push(NONSEQ, 1'b1, 1'b0, ADDR_ID, 0, 2, 0));
    seq_id = push(SEQ, 1'b1, 1'b0, ADDR_CTRL, 0, 0, 0);
    end_case();
    if (end_edge.exists(read_id) && end_edge.exists(write_id) && end_edge.exists(seq_id)) begin
      read_edges = end_edge[read_id] - accept_edge[read_id];
      write_edges = end_edge[write_id] - accept_edge[write_id];
      seq_edges = end_edge[seq_id] - accept_edge[seq_id];
    end
    $display("calibration: data phases of %0d, %0d and %0d edges for a read, a write and a SEQ read", read_edges,
             write_edges, seq_edges);
    if (read_edges < 1 || write_edges < 1 || seq_edges < 1) begin
      $display("FABRIC RESET FAIL: no calibration");
      $finish;
    end
  endtask

  // Group idle_across: an IDLE or BUSY to the block whose data phase meets the reset
  task automatic case_idle_across(input logic [1:0] trans, input string drive, input real fall, input int low,
                                  input real rise, input string after);
    int start;
    int held;
    int count_idles;
    case_placement = drive;
    begin_case("idle_across", $sformatf("%s %s, fall %0.3f ns after an edge, low over %0d edges, rise %0.3f ns, %s",
                                        trans_name(trans), drive, phase_ns(fall), low, phase_ns(rise), after));
    start = edge_number;

    // Place the IDLE: parked on the block from before, driven before the fall, or driven after the fall edge
    if (drive == "parked") begin
      for (int index = 0; index < low + 10; index++)
        void'(push(trans, 1'b1, 1'b0, ADDR_ID, 0, 0, 0));
      held = start + 3;
    end else begin
      held = drive == "sampled low" ? start + 1 : start;
      void'(push(trans, 1'b1, 1'b0, ADDR_ID, 0, 0, start + 1));
    end
    pulse(edge_time + (held - start) * fabric_period + phase_ns(fall),
          edge_time + (held - start + low) * fabric_period + phase_ns(rise));

    // Follow with a read of ID, right behind, after three more IDLEs or after an idle bus
    count_idles = after == "three idles" ? 3 : 0;
    for (int index = 0; index < count_idles; index++)
      void'(push(trans, 1'b1, 1'b0, ADDR_ID, 0, 0, 0));
    void'(push_read(ADDR_ID, after == "bus idle" ? 3 : 0));
    end_case();
  endtask

  // Group other_waits: another subordinate's wait states meet the reset, then a read of ID to the block
  task automatic case_other_waits(input int waits, input int fall_edge, input real fall, input int low,
                                  input real rise);
    int other_id;
    real accepted_at;
    begin_case("other_waits", $sformatf("%0d wait states, fall %0.3f ns after data edge %0d, low over %0d edges, rise %0.3f ns",
                                        waits, phase_ns(fall), fall_edge, low, phase_ns(rise)));
    other_id = push(NONSEQ, 1'b0, 1'b0, 16'h400, waits, 0, 0);
    case_target = push_read(ADDR_ID, 0);
    wait_accepted(other_id, accepted_at);
    if (!hung)
      pulse(accepted_at + fall_edge * fabric_period + phase_ns(fall),
            accepted_at + (fall_edge + low) * fabric_period + phase_ns(rise));
    end_case();
  endtask

  // Group data_phase: a NONSEQ or SEQ to the block is in its data phase when the reset falls
  task automatic case_data_phase(input string kind, input int fall_edge, input real fall, input int low,
                                 input real rise);
    int target;
    real accepted_at;
    begin_case("data_phase", $sformatf("%s, fall %0.3f ns after data edge %0d, low over %0d edges, rise %0.3f ns",
                                       kind, phase_ns(fall), fall_edge, low, phase_ns(rise)));
    if (kind == "SEQ read") begin
      void'(push_read(ADDR_ID, 0));
      target = push(SEQ, 1'b1, 1'b0, ADDR_CTRL, 0, 0, 0);
    end else begin
      target = push(NONSEQ, 1'b1, kind == "write", ADDR_ID, 0, 0, 0);
    end
    void'(push_read(ADDR_ID, 0));
    wait_accepted(target, accepted_at);
    if (!hung)
      pulse(accepted_at + fall_edge * fabric_period + phase_ns(fall),
            accepted_at + (fall_edge + low) * fabric_period + phase_ns(rise));
    end_case();
  endtask

  // Group address_phase: a NONSEQ to the block is accepted during or just after the reset
  task automatic case_address_phase(input bit write, input int low, input int offset, input real fall,
                                    input real rise);
    int start;
    begin_case("address_phase", $sformatf("%s accepted %0d edges after the first low edge, fall %0.3f ns, low over %0d edges, rise %0.3f ns",
                                          either(write, "write", "read"), offset, phase_ns(fall), low, phase_ns(rise)));
    start = edge_number;
    pulse(edge_time + fabric_period + phase_ns(fall), edge_time + (1 + low) * fabric_period + phase_ns(rise));
    case_target = push(NONSEQ, 1'b1, write, ADDR_ID, 0, 0, start + 1 + offset);
    void'(push_read(ADDR_ID, 0));
    end_case();
  endtask

  // Sets
  string groups[4] = '{"idle_across", "other_waits", "data_phase", "address_phase"};
  string placements[3] = '{"sampled low", "driven after the fall edge", "parked"};
  real all_phases[5] = '{0.08, 0.25, 0.5, 0.75, 0.92};
  real edge_phases[3] = '{0.08, 0.5, 0.92};

  task automatic run_idle_across();
    logic [1:0] kinds[2] = '{IDLE, BUSY};
    string drives[3];
    string afters[3] = '{"read behind", "three idles", "bus idle"};
    int lows[4] = '{1, 2, 3, 5};
    drives = placements;
    foreach (kinds[kind])
      foreach (drives[drive])
        foreach (lows[low])
          foreach (all_phases[fall])
            foreach (all_phases[rise])
              foreach (afters[after]) begin
                if (short_set && (fall != 2 || rise != 1 || low == 1 || low == 3 || after != 0))
                  continue;
                if (after != 0 && rise != fall)
                  continue;
                case_idle_across(kinds[kind], drives[drive], all_phases[fall], lows[low], all_phases[rise],
                                 afters[after]);
              end
    report_group("idle_across");
  endtask

  task automatic run_other_waits();
    for (int waits = 2; waits <= 8; waits++)
      for (int fall_edge = 0; fall_edge < waits; fall_edge++)
        for (int low = 1; low <= 2; low++)
          foreach (edge_phases[fall])
            foreach (edge_phases[rise]) begin
              if (short_set && (waits % 3 != 2 || fall != 1 || rise != 0))
                continue;
              case_other_waits(waits, fall_edge, edge_phases[fall], low, edge_phases[rise]);
            end
    report_group("other_waits");
  endtask

  task automatic run_data_phase();
    string kinds[3] = '{"read", "write", "SEQ read"};
    int lengths[3];
    int lows[2] = '{1, 3};
    real rises[2] = '{0.25, 0.75};
    lengths = '{read_edges, write_edges, seq_edges};
    foreach (kinds[kind])
      for (int fall_edge = 0; fall_edge < lengths[kind]; fall_edge++)
        foreach (edge_phases[fall])
          foreach (lows[low])
            foreach (rises[rise]) begin
              if (short_set && (fall != 1 || low != 0 || rise != 0))
                continue;
              case_data_phase(kinds[kind], fall_edge, edge_phases[fall], lows[low], rises[rise]);
            end
    report_group("data_phase");
  endtask

  task automatic run_address_phase();
    for (int write = 0; write <= 1; write++)
      for (int low = 1; low <= 3; low++)
        for (int offset = 0; offset <= low + 3; offset++)
          foreach (edge_phases[fall])
            foreach (edge_phases[rise]) begin
              if (short_set && (low == 3 || fall != 1 || rise != 1))
                continue;
              case_address_phase(write[0], low, offset, edge_phases[fall], edge_phases[rise]);
            end
    report_group("address_phase");
  endtask

  // Summaries
  task automatic report_group(input string name);
    int cases;
    int passed;
    cases = group_cases.exists(name) ? group_cases[name] : 0;
    passed = group_passed.exists(name) ? group_passed[name] : 0;
    $display("group %s: %0d of %0d cases passed", name, passed, cases);
  endtask

  function automatic int accepted_at_position(string key, int position);
    return counted($sformatf("%s %0d OKAY", key, position)) + counted($sformatf("%s %0d ERROR", key, position));
  endfunction

  function automatic void report_outcomes(string key);
    string line;
    int total;
    total = 0;
    for (int position = 0; position < POSITIONS; position++)
      total += accepted_at_position(key, position);
    if (total == 0)
      return;
    line = $sformatf("%s accepted (OKAY/ERROR): pin low %0d/%0d", key, counted({key, " 0 OKAY"}),
                     counted({key, " 0 ERROR"}));
    for (int position = 1; position < POSITIONS; position++)
      line = {line, $sformatf(", E%0d %0d/%0d", position, counted($sformatf("%s %0d OKAY", key, position)),
                              counted($sformatf("%s %0d ERROR", key, position)))};
    $display("%s", line);
  endfunction

  // Each group must reach the cases that it is for
  function automatic void check_coverage(string name);
    string needs[$];
    if (!group_cases.exists(name))
      return;
    case_group = name;
    case_label = "coverage";
    if (name == "idle_across") begin
      needs = '{"idle_across IDLE held over a low edge", "idle_across BUSY held over a low edge"};
      foreach (placements[index]) begin
        needs.push_back({"idle_across IDLE ", placements[index], " stretched"});
        needs.push_back({"idle_across BUSY ", placements[index], " stretched"});
      end
      foreach (needs[index])
        if (counted(needs[index]) == 0)
          fail("coverage", $sformatf("no case of '%s'", needs[index]));
    end
    if (name == "data_phase") begin
      needs = '{"data_phase fell in NONSEQ read", "data_phase fell in NONSEQ write", "data_phase fell in SEQ read"};
      foreach (needs[index])
        if (counted(needs[index]) == 0)
          fail("coverage", $sformatf("no case of '%s'", needs[index]));
    end
    if (name == "other_waits" || name == "address_phase")
      for (int position = 0; position <= READY_EDGES + 1; position++) begin
        if (accepted_at_position({name, " read"}, position) == 0)
          fail("coverage", $sformatf("no read accepted %s", position_name(position)));
        if (name == "address_phase" && accepted_at_position({name, " write"}, position) == 0)
          fail("coverage", $sformatf("no write accepted %s", position_name(position)));
      end
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR: watchdog at %0.0f ns in case %0d (%s)", $realtime, case_number, case_label);
    $display("FABRIC RESET FAIL: watchdog");
    $finish;
  end

  initial begin : run
    int cases;
    int passed;
    read_settings();
    fault_okay = fault == "okay";
    fault_short_error = fault == "short_error";
    fault_read_data = fault == "read_data";
    fault_ready_in_reset = fault == "ready_in_reset";
    $display("fabric reset testbench: group %s, %s set, core %0.3f ns, fabric %0.3f ns, fault %s", group,
             either(short_set, "short", "full"), core_period, fabric_period, fault);
    if (!(group inside {"all", "idle_across", "other_waits", "data_phase", "address_phase"}) ||
        !(fault inside {"none", "okay", "short_error", "read_data", "hold", "idle_wait", "stray", "unknown",
                        "ready_in_reset", "no_pulse"})) begin
      $display("FABRIC RESET FAIL: unknown group '%s' or fault '%s'", group, fault);
      $finish;
    end

    // Every reset pin change must come after the bus is driven and before the next edge
    if (phase_ns(all_phases[0]) <= DRIVE_NS || phase_ns(all_phases[4]) >= fabric_period) begin
      $display("FABRIC RESET FAIL: a fabric period of %0.3f ns leaves no room for the reset phases", fabric_period);
      $finish;
    end

    power_up();
    calibrate();
    if (group == "all" || group == "idle_across")
      run_idle_across();
    if (group == "all" || group == "other_waits")
      run_other_waits();
    if (group == "all" || group == "data_phase")
      run_data_phase();
    if (group == "all" || group == "address_phase")
      run_address_phase();

    foreach (groups[index])
      check_coverage(groups[index]);
    foreach (groups[index]) begin
      report_outcomes({groups[index], " read"});
      report_outcomes({groups[index], " write"});
    end
    if ($test$plusargs("tally"))
      foreach (tally[name])
        $display("tally %s: %0d", name, tally[name]);
    foreach (check_failures[check])
      $display("failed check %s: %0d", check, check_failures[check]);
    cases = 0;
    passed = 0;
    foreach (group_cases[name]) begin
      cases += group_cases[name];
      passed += group_passed[name];
    end
    $display("%0d cases, %0d fabric edges, %0d errors", cases, edge_number, errors);
    if (errors == 0 && passed == cases && cases > 1)
      $display("FABRIC RESET PASS %0d of %0d", passed, cases);
    else if (passed == cases)
      $display("FABRIC RESET FAIL %0d of %0d, with %0d errors outside the cases", passed, cases, errors);
    else
      $display("FABRIC RESET FAIL %0d of %0d", passed, cases);
    $finish;
  end

endmodule
