// Descriptor store

module dba_descriptor_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        map_start,
    input  logic [7:0]  descriptor_count,
    input  logic        placement_done,

    // Write port from placement
    input  logic        write_enable,
    input  logic [43:0] write_data,

    // Walker queue
    input  logic        walk_advance,
    output logic        walk_valid,
    output logic [6:0]  walk_tail,
    output logic [16:0] walk_start_time,
    output logic [1:0]  walk_profile,
    output logic        walk_placed,
    output logic [6:0]  walk_records,
    output logic        walk_last,

    // Reopen queue
    input  logic        reopen_take,
    output logic        reopen_valid,
    output logic [6:0]  reopen_onu,
    output logic        reopen_deferred,
    output logic [6:0]  reopen_records,
    output logic        reopen_carried
);

  localparam logic [1:0] OUTCOME_PLACED = 2'd0;
  localparam logic [1:0] OUTCOME_DEFERRED = 2'd1;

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

  typedef struct packed {
    logic        last;
    logic [6:0]  records;
    logic        placed;
    logic [1:0]  profile;
    logic [16:0] start_time;
    logic [6:0]  tail;
  } walk_entry_t;

  typedef struct packed {
    logic        carried;
    logic [6:0]  records;
    logic        deferred;
    logic [6:0]  onu;
  } reopen_entry_t;

  descriptor_t   written;
  descriptor_t   read_word;
  logic [63:0]   read_data;
  logic          read_enable;
  logic [6:0]    read_address;

  logic [7:0]    walk_fetch;
  logic [2:0]    walk_level;
  logic          walk_in_flight;
  logic          walk_room;
  logic          walk_read;
  logic          walk_forward;
  walk_entry_t   walk_head;

  logic [8:0]    reopen_fetch;
  logic [7:0]    reopen_address;
  logic [2:0]    reopen_level;
  logic          reopen_in_flight;
  logic          reopen_read;
  reopen_entry_t reopen_head;

  logic          store_enable;
  logic          store_clock;

  function automatic walk_entry_t walk_fields(input descriptor_t descriptor);
    walk_fields.last = descriptor.last;
    walk_fields.records = descriptor.records;
    walk_fields.placed = descriptor.outcome == OUTCOME_PLACED;
    walk_fields.profile = descriptor.profile;
    walk_fields.start_time = descriptor.start_time;
    walk_fields.tail = descriptor.tail;
  endfunction

  function automatic reopen_entry_t reopen_fields(input descriptor_t descriptor);
    reopen_fields.carried = descriptor.carried;
    reopen_fields.records = descriptor.records;
    reopen_fields.deferred = descriptor.outcome == OUTCOME_DEFERRED;
    reopen_fields.onu = descriptor.onu;
  endfunction

  assign written = write_data;
  assign read_word = read_data[43:0];

  // Walker fetches: the descriptor written in this cycle is taken from the write data
  // Room counts the read in flight, and four entries let the walker take one a cycle from the macro.
  assign walk_room = {1'b0, walk_level} + {3'd0, walk_in_flight} < 4'd4;
  assign walk_forward = !map_start && walk_room && write_enable && walk_fetch == descriptor_count;
  assign walk_read = !map_start && walk_room && walk_fetch < descriptor_count;

  // Gate the fetch counters and both queues
  assign store_enable = !rst_n || map_start || walk_read || walk_forward || reopen_read || walk_in_flight
      || reopen_in_flight || walk_advance || reopen_take;

  dba_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (store_enable),
      .test_enable(scan_en),
      .gated_clk  (store_clock)
  );

  always_ff @(posedge store_clock) begin
    if (!rst_n || map_start) begin
      walk_fetch <= 8'd0;
    end else if (walk_forward || walk_read) begin
      walk_fetch <= walk_fetch + 8'd1;
    end
  end

  // Reopen fetches: every descriptor twice in drain order, once the last one is written
  assign reopen_address = reopen_fetch < {1'b0, descriptor_count} ? reopen_fetch[7:0]
      : reopen_fetch[7:0] - descriptor_count;
  assign reopen_read = !map_start && !walk_read && placement_done
      && reopen_fetch < {descriptor_count, 1'b0}
      && {1'b0, reopen_level} + {3'd0, reopen_in_flight} < 4'd4;

  always_ff @(posedge store_clock) begin
    if (!rst_n || map_start) begin
      reopen_fetch <= 9'd0;
    end else if (reopen_read) begin
      reopen_fetch <= reopen_fetch + 9'd1;
    end
  end

  // Share the read port, walker first
  assign read_enable = walk_read || reopen_read;
  assign read_address = walk_read ? walk_fetch[6:0] : reopen_address[6:0];

  always_ff @(posedge store_clock) begin
    if (!rst_n || map_start) begin
      walk_in_flight <= 1'b0;
      reopen_in_flight <= 1'b0;
    end else begin
      walk_in_flight <= walk_read;
      reopen_in_flight <= reopen_read;
    end
  end

  dba_sram_1r1w_128x64 u_memory (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(descriptor_count[6:0]),
      .write_data   ({20'd0, written}),
      .write_mask   ({64{1'b1}})
  );

  dba_read_queue #(
      .WIDTH($bits(walk_entry_t))
  ) u_walk_queue (
      .clk        (store_clock),
      .rst_n      (rst_n),
      .clear      (map_start),
      .pop        (walk_advance),
      .first_push (walk_in_flight),
      .first_data (walk_fields(read_word)),
      .second_push(walk_forward),
      .second_data(walk_fields(written)),
      .level      (walk_level),
      .head_valid (walk_valid),
      .head       (walk_head)
  );

  dba_read_queue #(
      .WIDTH($bits(reopen_entry_t))
  ) u_reopen_queue (
      .clk        (store_clock),
      .rst_n      (rst_n),
      .clear      (map_start),
      .pop        (reopen_take),
      .first_push (reopen_in_flight),
      .first_data (reopen_fields(read_word)),
      .second_push(1'b0),
      .second_data('0),
      .level      (reopen_level),
      .head_valid (reopen_valid),
      .head       (reopen_head)
  );

  assign walk_tail = walk_head.tail;
  assign walk_start_time = walk_head.start_time;
  assign walk_profile = walk_head.profile;
  assign walk_placed = walk_head.placed;
  assign walk_records = walk_head.records;
  assign walk_last = walk_head.last;

  assign reopen_onu = reopen_head.onu;
  assign reopen_deferred = reopen_head.deferred;
  assign reopen_records = reopen_head.records;
  assign reopen_carried = reopen_head.carried;

`ifndef SYNTHESIS
  // Check that no read meets a write of the same word, whose read data the macro leaves unknown
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_enable && write_enable && read_address == descriptor_count[6:0]) !== 1'b1)
        else $error("dba_descriptor_store: read of the word written in the same cycle");
      assert ((write_enable && descriptor_count[7]) !== 1'b1)
        else $error("dba_descriptor_store: write beyond 128 descriptors");
    end
  end

  // Check that the gate passes every load of the counters and the queues
  always_ff @(posedge clk) begin
    assert ((!store_enable && (!rst_n || map_start || walk_forward || walk_read || reopen_read
        || walk_in_flight != walk_read || reopen_in_flight != reopen_read
        || walk_advance || walk_in_flight || reopen_take || reopen_in_flight)) !== 1'b1)
      else $error("dba_descriptor_store: a register loads while u_store_gate is closed");
  end
`endif

endmodule
