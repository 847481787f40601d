// Burst placement and descriptor array

module dba_place (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         map_start,

    // Costed bursts from recost
    input  logic         cost_valid,
    input  logic [19:0]  cost_value,
    input  logic [20:0]  cost_limit,
    input  logic [1:0]   cost_profile,
    input  logic         cost_none,
    input  logic [6:0]   cost_onu,
    input  logic [6:0]   cost_records,
    input  logic [6:0]   cost_tail,
    input  logic         cost_carried,
    input  logic         cost_last,

    output logic [7:0]   descriptor_count,
    output logic         placement_done,

    // Walker read port
    input  logic [6:0]   walk_index,
    output logic [6:0]   walk_tail,
    output logic [16:0]  walk_start_time,
    output logic [1:0]   walk_profile,
    output logic         walk_placed,
    output logic [6:0]   walk_records,
    output logic         walk_last,

    // Reopen read port
    input  logic [6:0]   reopen_index,
    output logic [6:0]   reopen_onu,
    output logic         reopen_deferred,
    output logic [6:0]   reopen_records,
    output logic         reopen_carried,

    output logic [127:0] deferred_onus,
    output logic         event_dropped,
    output logic         event_deferred
);

  localparam logic [1:0] OUTCOME_PLACED = 2'd0;
  localparam logic [1:0] OUTCOME_DEFERRED = 2'd1;
  localparam logic [1:0] OUTCOME_DROPPED = 2'd2;

  typedef struct packed {
    logic        last;
    logic        carried;
    logic [6:0]  records;
    logic [1:0]  outcome;
    logic [1:0]  profile;
    logic [16:0] start_time;
    logic [6:0]  tail;
    logic [6:0]  onu;
  } descriptor_t;

  logic [16:0] start;
  logic        fits;
  logic        drop;
  logic        place;
  logic        defer;
  descriptor_t written;
  descriptor_t descriptors [128];

  // Place the burst if start + cost <= frame_end, with the limit formed in recost
  assign fits = !cost_limit[20] && {3'd0, start} <= cost_limit[19:0];
  assign drop = cost_none || (cost_records == 7'd1 && cost_limit[20]);
  assign place = !drop && fits;
  assign defer = !drop && !fits;

  always_ff @(posedge clk) begin
    if (map_start) begin
      start <= 17'd0;
    end else if (cost_valid && place) begin
      start <= start + cost_value[16:0];
    end
  end

  // Build the descriptor
  always_comb begin
    written.last = cost_last;
    written.carried = cost_carried;
    written.records = cost_records;
    written.outcome = drop ? OUTCOME_DROPPED : fits ? OUTCOME_PLACED : OUTCOME_DEFERRED;
    written.profile = cost_profile;
    written.start_time = start;
    written.tail = cost_tail;
    written.onu = cost_onu;
  end

  // Write one entry a burst, in drain order
  for (genvar position = 0; position < 128; position++) begin : g_descriptor
    logic        entry_clock;
    descriptor_t stored;

    dba_clock_gate u_gate (
        .clk        (clk),
        .enable     (cost_valid && descriptor_count[6:0] == 7'(position)),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= written;
    end

    assign descriptors[position] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_count <= 8'd0;
      placement_done <= 1'b0;
    end else if (map_start) begin
      descriptor_count <= 8'd0;
      placement_done <= 1'b0;
    end else if (cost_valid) begin
      descriptor_count <= descriptor_count + 8'd1;
      placement_done <= cost_last;
    end
  end

  // Check that a close places no 129th burst
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((cost_valid && descriptor_count[7]) !== 1'b1);
    end
  end

  // Read the walker's fields
  assign walk_tail = descriptors[walk_index].tail;
  assign walk_start_time = descriptors[walk_index].start_time;
  assign walk_profile = descriptors[walk_index].profile;
  assign walk_placed = descriptors[walk_index].outcome == OUTCOME_PLACED;
  assign walk_records = descriptors[walk_index].records;
  assign walk_last = descriptors[walk_index].last;

  // Read the fields of the reopen passes
  assign reopen_onu = descriptors[reopen_index].onu;
  assign reopen_deferred = descriptors[reopen_index].outcome == OUTCOME_DEFERRED;
  assign reopen_records = descriptors[reopen_index].records;
  assign reopen_carried = descriptors[reopen_index].carried;

  // Mark the ONUs of deferred bursts until the next close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_onus <= 128'd0;
    end else if (map_start) begin
      deferred_onus <= 128'd0;
    end else if (cost_valid && defer) begin
      deferred_onus[cost_onu] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_dropped <= 1'b0;
      event_deferred <= 1'b0;
    end else begin
      event_dropped <= cost_valid && drop;
      event_deferred <= cost_valid && defer;
    end
  end

endmodule
