// S2 gate check of dba_merge

module dba_s2_gate_check (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        s1_valid,
    input logic        s2_clock,
    input logic [2:0]  s2_operation,
    input logic        s2_hit,
    input logic [39:0] s2_request,
    input logic [6:0]  s2_slot
);

  localparam int PRINTED = 5;

  logic        armed = 1'b0;
  logic        load;
  logic        load_before = 1'b0;
  logic [50:0] registers;
  logic [50:0] registers_before = '0;
  longint      edges = 0;
  longint      loads = 0;
  longint      pulses = 0;
  longint      pulses_seen = 0;
  longint      gate_pulses = 0;
  longint      changes_without_load = 0;
  longint      pulse_errors = 0;

  // The load that the gate is meant to pass: an operation in S1, a reset, or scan
  assign load = s1_valid || !rst_n || scan_en;
  assign registers = {s2_operation, s2_hit, s2_request, s2_slot};

  always @(posedge s2_clock) begin
    pulses++;
  end

  // Check on each core edge, from the first reset on, that the registers changed only across a load edge
  always @(posedge clk) begin
    if (armed && registers != registers_before && !load_before) begin
      changes_without_load++;
      if (changes_without_load <= PRINTED)
        $display("S2GATE FAIL %m: edge %0d changed the registers from %h to %h without a load",
                 edges, registers_before, registers);
    end
    if (!rst_n) begin
      armed = 1'b1;
    end
    if (armed) begin
      edges++;
      loads += longint'(load);
    end
    registers_before = registers;
    load_before = load;
  end

  // Count the gated clock's pulses of each edge once the edge has passed, one for a load and none without
  always @(negedge clk) begin
    if (armed) begin
      gate_pulses += pulses - pulses_seen;
      if (pulses - pulses_seen != longint'(load_before)) begin
        pulse_errors++;
        if (pulse_errors <= PRINTED)
          $display("S2GATE FAIL %m: edge %0d gave %0d pulses of the gated clock with load %0b",
                   edges, pulses - pulses_seen, load_before);
      end
    end
    pulses_seen = pulses;
  end

  final begin
    $display("S2GATE %s %m: %0d edges, %0d loads, %0d pulses, %0d changes without a load, %0d edges with wrong pulses",
             armed && changes_without_load == 0 && pulse_errors == 0 ? "PASS" : "FAIL",
             edges, loads, gate_pulses, changes_without_load, pulse_errors);
  end

endmodule

bind dba_merge dba_s2_gate_check u_s2_gate_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .s2_clock    (s2_clock),
    .s2_operation(s2_operation),
    .s2_hit      (s2_hit),
    .s2_request  (s2_request),
    .s2_slot     (s2_slot)
);
