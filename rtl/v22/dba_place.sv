// Burst placement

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

    // Descriptor write, at descriptor_count
    output logic         descriptor_write,
    output logic [43:0]  descriptor_data,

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
  logic        place_enable;
  logic        place_clock;

  // Place the burst if start + cost <= frame_end, with the limit formed in recost
  // Drop a burst whose cost alone exceeds frame_end, whatever its number of records
  assign fits = !cost_limit[20] && {3'd0, start} <= cost_limit[19:0];
  assign drop = cost_none || cost_limit[20];
  assign place = !drop && fits;
  assign defer = !drop && !fits;

  // Gate the placement state
  assign place_enable = !rst_n || map_start || cost_valid;

  dba_clock_gate u_place_gate (
      .clk        (clk),
      .enable     (place_enable),
      .test_enable(scan_en),
      .gated_clk  (place_clock)
  );

  always_ff @(posedge place_clock) begin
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

  // Write one descriptor a burst, in drain order
  assign descriptor_write = cost_valid;
  assign descriptor_data = written;

  always_ff @(posedge place_clock) begin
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

  // Mark the ONUs of deferred bursts until the next close
  always_ff @(posedge place_clock) begin
    if (!rst_n) begin
      deferred_onus <= 128'd0;
    end else if (map_start) begin
      deferred_onus <= 128'd0;
    end else if (cost_valid && defer) begin
      deferred_onus[cost_onu] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Check the gated placement state against copies on the free clock
  logic [127:0] deferred_copy;
  logic [16:0]  start_copy;
  logic [7:0]   count_copy;
  logic         done_copy;

  always_ff @(posedge clk) begin
    if (!rst_n || map_start) begin
      deferred_copy <= 128'd0;
    end else if (cost_valid && defer) begin
      deferred_copy[cost_onu] <= 1'b1;
    end
    if (map_start) begin
      start_copy <= 17'd0;
    end else if (cost_valid && place) begin
      start_copy <= start_copy + cost_value[16:0];
    end
    if (!rst_n || map_start) begin
      count_copy <= 8'd0;
      done_copy <= 1'b0;
    end else if (cost_valid) begin
      count_copy <= count_copy + 8'd1;
      done_copy <= cost_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({deferred_onus, descriptor_count, placement_done} === {deferred_copy, count_copy, done_copy})
        else $error("dba_place: the placement state behind u_place_gate differs from its copy on the free clock");
    end
    // The start has no reset, so it is compared once a close has cleared it
    if (rst_n && !$isunknown(start_copy)) begin
      assert (start === start_copy)
        else $error("dba_place: start behind u_place_gate differs from its copy on the free clock");
    end
  end
`endif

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
