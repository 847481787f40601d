// Map walker, return scanner and map port

module dba_map_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,

    // Frame control from merge
    input  logic         map_start,
    input  logic         map_empty,
    input  logic         building_half,
    input  logic         scan_start,
    input  logic [7:0]   scan_total,
    output logic         map_idle,

    // Descriptor at the head of the walker's queue
    input  logic [7:0]   descriptor_count,
    input  logic         walk_valid,
    output logic         walk_advance,
    input  logic [6:0]   walk_tail,
    input  logic [16:0]  walk_start_time,
    input  logic [1:0]   walk_profile,
    input  logic         walk_placed,
    input  logic [6:0]   walk_records,
    input  logic         walk_last,
    input  logic [127:0] deferred_onus,

    // Record writes from merge, which go first on the port
    input  logic         record_write,
    input  logic [7:0]   record_address,
    input  logic [63:0]  record_data,

    // Returned records to merge
    output logic         returned_valid,
    output logic [39:0]  returned_record,
    input  logic         returned_take,

    // Map store port
    output logic         store_enable,
    output logic         store_write,
    output logic [7:0]   store_address,
    output logic [63:0]  store_write_data,
    input  logic [63:0]  store_read_data,

    // Map port
    output logic         map_valid,
    output logic         map_first,
    output logic         map_last,
    output logic [63:0]  map_data,
    input  logic         map_ready,
    output logic         map_streaming
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_DESCRIPTOR,
    WALK_RECORDS,
    WALK_END
  } walk_state_t;

  // CRC-12 with generator 0x80F, cleared register, most significant bit first
  function automatic logic [11:0] hec_of(input logic [51:0] header);
    logic [11:0] crc;
    crc = 12'd0;
    for (int position = 51; position >= 0; position--) begin
      if (crc[11] ^ header[position]) begin
        crc = {crc[10:0], 1'b0} ^ 12'h80F;
      end else begin
        crc = {crc[10:0], 1'b0};
      end
    end
    return crc;
  endfunction

  walk_state_t walk_state;
  logic        walk_half;
  logic [7:0]  remaining;
  logic [6:0]  walk_address;
  logic [6:0]  walker_address;
  logic        walk_returned;
  logic [7:0]  structure_count;
  logic        map_first_pending;
  logic        descriptor_ready;
  logic [7:0]  records_total;
  logic        room;
  logic        walker_read;
  logic        walker_issue;
  logic        skip_issue;
  logic        end_issue;
  logic        burst_end;

  logic        format_valid;
  logic        format_end;
  logic        format_first;
  logic [16:0] format_start_time;
  logic [1:0]  format_profile;
  logic        format_clock;
  logic [51:0] header;
  logic [65:0] beat;

  logic [65:0] fifo_entry [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fifo_level;
  logic        fifo_empty;
  logic        port_load;
  logic        port_take;
  logic [65:0] port_next;
  logic        port_clock;
  logic        port_valid;

  logic [7:0]  scan_slot;
  logic [7:0]  scan_found;
  logic [7:0]  scan_target;
  logic        scan_returned;
  logic        scan_wanted;
  logic        scan_issue;
  logic        scan_match;
  logic [1:0]  return_count;
  logic        return_write_pointer;
  logic        return_read_pointer;
  logic [39:0] return_entry [2];

  logic        walk_enable;
  logic        walk_clock;
  logic        scan_enable;
  logic        scan_clock;

  // Walker

  assign descriptor_ready = walk_valid;
  assign records_total = {walk_records == 7'd0, walk_records};
  assign fifo_level = write_pointer - read_pointer;
  // Issue only when the FIFO has room for this item and the one in the format stage
  assign room = {1'b0, fifo_level} + {3'd0, format_valid} < 4'd4;

  // Take the tail from the descriptor, then each record's previous slot straight from the read data
  assign walker_address = walk_state == WALK_DESCRIPTOR ? walk_tail
      : walk_returned ? store_read_data[48:42] : walk_address;

  assign walker_read = (walk_state == WALK_DESCRIPTOR && descriptor_ready && walk_placed)
      || walk_state == WALK_RECORDS;
  assign walker_issue = walker_read && room && !record_write;
  assign skip_issue = walk_state == WALK_DESCRIPTOR && descriptor_ready && !walk_placed;
  assign end_issue = room && ((walk_state == WALK_DESCRIPTOR && (map_empty || (skip_issue && walk_last)))
      || walk_state == WALK_END);
  assign burst_end = walker_issue && (walk_state == WALK_DESCRIPTOR ? records_total == 8'd1 : remaining == 8'd1);

  // Gate the walker, the format valid and the FIFO pointers
  // The format and FIFO gates sit behind this gate, whose enable covers theirs.
  assign walk_enable = !rst_n || map_start || map_streaming || walk_returned || format_valid;

  dba_clock_gate u_walk_gate (
      .clk        (clk),
      .enable     (walk_enable),
      .test_enable(scan_en),
      .gated_clk  (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (map_start) begin
            walk_state <= WALK_DESCRIPTOR;
          end
        end
        WALK_DESCRIPTOR: begin
          if (end_issue) begin
            walk_state <= WALK_IDLE;
          end else if (map_empty || (skip_issue && walk_last) || (burst_end && walk_last)) begin
            walk_state <= WALK_END;
          end else if (walker_issue && !burst_end) begin
            walk_state <= WALK_RECORDS;
          end
        end
        WALK_RECORDS: begin
          if (burst_end) begin
            walk_state <= walk_last ? WALK_END : WALK_DESCRIPTOR;
          end
        end
        default: begin
          if (end_issue) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign walk_advance = (skip_issue && !walk_last) || (burst_end && !walk_last);

`ifndef SYNTHESIS
  // Check the walker reads against the count
  // Once walk_state is known an unknown read decision fails too, since the entries start unknown.
  logic [6:0] walk_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_index <= 7'd0;
    end else if (map_start) begin
      walk_index <= 7'd0;
    end else if (walk_advance) begin
      walk_index <= walk_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !$isunknown(walk_state)) begin
      assert (!((walker_issue || skip_issue) && {1'b0, walk_index} >= descriptor_count))
        else $error("dba_map_out: walker reads a descriptor at or beyond descriptor_count");
    end
  end
`endif

  always_ff @(posedge walk_clock) begin
    if (walker_issue) begin
      remaining <= walk_state == WALK_DESCRIPTOR ? records_total - 8'd1 : remaining - 8'd1;
    end
  end

  // Keep the next address while the port is taken
  always_ff @(posedge walk_clock) begin
    walk_address <= walker_address;
  end

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      walk_returned <= 1'b0;
    end else begin
      walk_returned <= walker_issue;
    end
  end

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      walk_half <= 1'b0;
    end else if (map_start) begin
      walk_half <= building_half;
    end
  end

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      structure_count <= 8'd0;
      map_first_pending <= 1'b0;
    end else if (map_start) begin
      structure_count <= 8'd0;
      map_first_pending <= 1'b1;
    end else begin
      if (walker_issue) begin
        structure_count <= structure_count + 8'd1;
      end
      if (walker_issue || end_issue) begin
        map_first_pending <= 1'b0;
      end
    end
  end

  assign map_idle = walk_state == WALK_IDLE;

  // Format stage

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= walker_issue || end_issue;
    end
  end

  dba_clock_gate u_format_gate (
      .clk        (clk),
      .enable     ((walk_enable) && (walker_issue || end_issue)),
      .test_enable(scan_en),
      .gated_clk  (format_clock)
  );

  // The first structure of a burst carries its StartTime, the later ones 0x1FFFF
  always_ff @(posedge format_clock) begin
    format_end <= !walker_issue;
    format_first <= map_first_pending;
    format_start_time <= walk_state == WALK_DESCRIPTOR ? walk_start_time : 17'h1FFFF;
    format_profile <= walk_profile;
  end

  // Build the allocation structure from the record
  assign header = {store_read_data[20:7], store_read_data[37], store_read_data[38], format_start_time,
                   store_read_data[36:21], store_read_data[39], format_profile};

  always_comb begin
    if (format_end) begin
      beat = {format_first, 1'b1, 48'd0, 8'd0, structure_count};
    end else begin
      beat = {format_first, 1'b0, header, hec_of(header)};
    end
  end

  // Output FIFO

  for (genvar position = 0; position < 4; position++) begin : g_fifo
    logic        entry_clock;
    logic [65:0] stored;

    dba_clock_gate u_gate (
        .clk        (clk),
        .enable     ((walk_enable) && (format_valid && write_pointer[1:0] == 2'(position))),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= beat;
    end

    assign fifo_entry[position] = stored;
  end

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
    end else if (format_valid) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Map port registers
  // An empty FIFO passes the beat of the format stage straight to the port, and the entry written
  // for it is read out in the same cycle, so that the write side does not depend on map_ready.
  assign fifo_empty = fifo_level == 3'd0;
  assign port_load = !port_valid || map_ready;
  assign port_take = port_load && (!fifo_empty || format_valid);
  assign port_next = fifo_empty ? beat : fifo_entry[read_pointer[1:0]];

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
    end else if (port_take) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= !fifo_empty || format_valid;
    end
  end

  // Keep the port gate on the free clock, so that the map port's data registers keep a single gate in their
  // clock path and stay in the port registers' latency band
  dba_clock_gate u_port_gate (
      .clk        (clk),
      .enable     (port_take || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      map_first <= 1'b0;
      map_last <= 1'b0;
      map_data <= 64'd0;
    end else begin
      map_first <= port_next[65];
      map_last <= port_next[64];
      map_data <= port_next[63:0];
    end
  end

  assign map_valid = port_valid && port_rst_n;
  assign map_streaming = !map_idle || !fifo_empty || port_valid;

  // Return scanner

  // Read the walked half in slot order until the frame's returned records are found
  // The scan runs at the end of the close hold, in the cycles that neither a record write nor the walker takes.
  // A read issued as the last record is found returns a slot that may be left from an older frame, so the
  // test ignores each read once the count is reached.
  assign scan_wanted = scan_found != scan_target && !scan_slot[7] && return_count + {1'b0, scan_returned} < 2'd2;
  assign scan_issue = scan_wanted && !record_write && !walker_issue;
  assign scan_match = scan_returned && scan_found != scan_target
      && (store_read_data[41] || deferred_onus[store_read_data[6:0]]);

  // Gate the scanner and the returned records
  assign scan_enable = !rst_n || scan_start || scan_found != scan_target || scan_returned || return_count != 2'd0;

  dba_clock_gate u_scan_gate (
      .clk        (clk),
      .enable     (scan_enable),
      .test_enable(scan_en),
      .gated_clk  (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    if (!rst_n) begin
      scan_slot <= 8'd0;
      scan_found <= 8'd0;
      scan_target <= 8'd0;
    end else if (scan_start) begin
      scan_slot <= 8'd0;
      scan_found <= 8'd0;
      scan_target <= scan_total;
    end else begin
      if (scan_issue) begin
        scan_slot <= scan_slot + 8'd1;
      end
      if (scan_match) begin
        scan_found <= scan_found + 8'd1;
      end
    end
  end

  always_ff @(posedge scan_clock) begin
    if (!rst_n) begin
      scan_returned <= 1'b0;
    end else begin
      scan_returned <= scan_issue;
    end
  end

  // Check that the scan finds all returned records of the half
  // A shortfall would hold the next close indefinitely, since merge counts the same total.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((scan_slot[7] && !scan_returned && scan_found != scan_target) !== 1'b1);
    end
  end

  // Hold the returned records for merge
  for (genvar position = 0; position < 2; position++) begin : g_return
    logic [39:0] stored;

    always_ff @(posedge scan_clock) begin
      if (scan_match && return_write_pointer == 1'(position)) begin
        stored <= store_read_data[39:0];
      end
    end

    assign return_entry[position] = stored;
  end

  always_ff @(posedge scan_clock) begin
    if (!rst_n) begin
      return_count <= 2'd0;
      return_write_pointer <= 1'b0;
      return_read_pointer <= 1'b0;
    end else begin
      if (scan_match) begin
        return_write_pointer <= !return_write_pointer;
      end
      if (returned_take) begin
        return_read_pointer <= !return_read_pointer;
      end
      if (scan_match && !returned_take) begin
        return_count <= return_count + 2'd1;
      end else if (returned_take && !scan_match) begin
        return_count <= return_count - 2'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Check that the gates pass every load of the walker, the pointers and the scanner
  always_ff @(posedge clk) begin
    assert ((!walk_enable && (!rst_n || map_start || walk_state != WALK_IDLE || walker_issue || end_issue
        || walker_address != walk_address || walk_returned != walker_issue
        || format_valid != (walker_issue || end_issue) || format_valid || port_take
        || (port_load && port_valid != (!fifo_empty || format_valid)))) !== 1'b1)
      else $error("dba_map_out: a register loads while u_walk_gate is closed");
    assert ((!scan_enable && (!rst_n || scan_start || scan_issue || scan_match || scan_returned != scan_issue
        || returned_take)) !== 1'b1)
      else $error("dba_map_out: a register loads while u_scan_gate is closed");
  end

  // Check that every gate behind u_walk_gate opens only with it
  logic [3:0] fifo_gates;

  for (genvar position = 0; position < 4; position++) begin : g_fifo_check
    assign fifo_gates[position] = g_fifo[position].u_gate.enable;
  end

  always_ff @(posedge clk) begin
    assert ((!walk_enable && (u_format_gate.enable || |fifo_gates)) !== 1'b1)
      else $error("dba_map_out: a gate behind u_walk_gate opens while it is closed");
  end
`endif

  assign returned_valid = return_count != 2'd0;
  assign returned_record = return_entry[return_read_pointer];

  // Share the port, record writes first, then the walker, then the scanner
  assign store_enable = record_write || walker_issue || scan_issue;
  assign store_write = record_write;
  assign store_address = record_write ? record_address : {walk_half, scan_issue ? scan_slot[6:0] : walker_address};
  assign store_write_data = record_data;

endmodule
