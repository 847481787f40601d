// Merge pipeline and close sequencer

module dba_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Skid head
    input  logic         head_valid,
    input  logic [39:0]  head_request,
    output logic         head_take,

    // Ingress control
    output logic         hold_next,
    output logic         frame_start,
    output logic         active_enable,
    output logic [7:0]   returned_total,

    // Close request and frame values
    input  logic         close_request,
    input  logic         pending_enable,
    input  logic [16:0]  pending_frame_end,
    input  logic [16:0]  pending_burst_words_max,
    input  logic         profiles_loadable,
    output logic         load_profiles,
    output logic [16:0]  active_frame_end,

    // Configuration access
    input  logic         config_valid,
    input  logic         config_write,
    input  logic         config_state,
    input  logic [6:0]   config_onu,
    input  logic [31:0]  config_wdata,
    output logic         config_done,
    output logic [31:0]  config_rdata,

    // ONU table
    output logic         table_read_enable,
    output logic [6:0]   table_read_address,
    input  logic [63:0]  table_read_data,
    output logic         table_write_enable,
    output logic [6:0]   table_write_address,
    output logic [63:0]  table_write_data,
    output logic [63:0]  table_write_mask,

    // Drained bursts to recost
    output logic         burst_valid,
    output logic [6:0]   burst_onu,
    output logic [16:0]  burst_words,
    output logic [6:0]   burst_records,
    output logic [6:0]   burst_tail,
    output logic         burst_carried,
    output logic [3:0]   burst_eligible,
    output logic [7:0]   burst_preamble,
    output logic [3:0]   burst_delimiter,
    output logic         burst_last,
    input  logic         credit,

    // Descriptors for the reopen passes
    input  logic [7:0]   descriptor_count,
    input  logic         placement_done,
    input  logic         reopen_valid,
    output logic         reopen_take,
    input  logic [6:0]   reopen_onu,
    input  logic         reopen_deferred,
    input  logic [6:0]   reopen_records,
    input  logic         reopen_carried,

    // Map output
    output logic         map_start,
    output logic         map_empty,
    output logic         building_half,
    output logic         scan_start,
    input  logic         map_idle,
    input  logic         returned_valid,
    input  logic [39:0]  returned_record,
    output logic         returned_take,
    output logic         record_write,
    output logic [7:0]   record_address,
    output logic [63:0]  record_data,

    // Status and events
    output logic         close_held,
    output logic         event_close,
    output logic         event_held,
    output logic         event_carried
);

  typedef enum logic [2:0] {
    OP_RECORD,
    OP_DRAIN,
    OP_REOPEN,
    OP_CONFIG_READ,
    OP_CONFIG_WRITE,
    OP_STATE_READ
  } operation_t;

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_SKID,
    CLOSE_DRAIN,
    CLOSE_PLACE,
    CLOSE_DEFERRED,
    CLOSE_CARRIED,
    CLOSE_SWAP,
    CLOSE_RETURN
  } close_state_t;

  close_state_t close_state;
  close_state_t close_state_next;
  logic         hold;
  logic         close_pending;
  logic         free;
  logic         close_start;
  logic         load_active;
  logic         drain_done;
  logic         reopen_pass_end;
  logic         reopening;
  logic [6:0]   reopen_index;

  logic [16:0]  active_burst_words_max;
  logic [2:0]   credits;
  logic [7:0]   drain_index;
  logic [7:0]   open_count;
  logic [7:0]   carried_count;
  logic [7:0]   returns_remaining;
  logic [6:0]   request_slot;
  logic [6:0]   return_slot;
  logic [127:0] open_vector;
  logic [6:0]   open_list [128];

  // S1 signals
  logic         draining;
  logic [6:0]   drain_onu;
  logic         drain_go;
  logic         reopen_go;
  logic         config_busy;
  logic         config_go;
  logic         return_go;
  logic         request_go;
  logic         take_drain;
  logic         take_reopen;
  logic         take_config;
  logic         take_return;
  logic         take_request;
  logic         s1_valid;
  operation_t   s1_operation;
  logic [6:0]   s1_onu;
  logic [39:0]  s1_request;
  logic [6:0]   s1_slot;

  // S2 registers
  logic         s2_valid;
  operation_t   s2_operation;
  logic         s2_hit;
  logic [39:0]  s2_request;
  logic [6:0]   s2_slot;
  logic         s2_clock;
  logic [63:0]  forward_entry;
  logic         forward_clock;

  // S2 signals
  logic [6:0]   s2_onu;
  logic         s2_record;
  logic         s2_config;
  logic         s2_append;
  logic [63:0]  entry;
  logic [31:0]  config_word;
  logic [31:0]  state_word;
  logic [16:0]  words;
  logic [6:0]   records;
  logic [6:0]   tail;
  logic         carried;
  logic         open_bit;
  logic [15:0]  grant;
  logic [17:0]  words_sum;
  logic         counted;
  logic [6:0]   records_open;
  logic [6:0]   tail_open;
  logic [31:0]  state_open;
  logic [31:0]  state_merged;
  logic [63:0]  entry_written;
  logic         read_clock;

  // Gated clocks
  logic         close_enable;
  logic         close_clock;
  logic         record_enable;
  logic         record_clock;

  // Close sequencer

  assign hold = close_state != CLOSE_IDLE;
  assign free = !hold && map_idle && returns_remaining == 8'd0;
  assign close_start = free && (close_pending || close_request);
  assign load_active = close_state == CLOSE_SKID && !head_valid;
  assign drain_done = close_state == CLOSE_DRAIN && drain_index == open_count && !s2_record;
  assign reopening = close_state == CLOSE_DEFERRED || close_state == CLOSE_CARRIED;
  assign reopen_take = reopening && reopen_valid;
  assign reopen_pass_end = reopen_take && {1'b0, reopen_index} + 8'd1 == descriptor_count;

  always_comb begin
    close_state_next = close_state;
    case (close_state)
      CLOSE_IDLE: begin
        if (close_start) begin
          close_state_next = CLOSE_SKID;
        end
      end
      CLOSE_SKID: begin
        if (!head_valid) begin
          close_state_next = CLOSE_DRAIN;
        end
      end
      CLOSE_DRAIN: begin
        if (drain_done) begin
          close_state_next = drain_index == 8'd0 ? CLOSE_SWAP : CLOSE_PLACE;
        end
      end
      CLOSE_PLACE: begin
        if (placement_done) begin
          close_state_next = CLOSE_DEFERRED;
        end
      end
      CLOSE_DEFERRED: begin
        if (reopen_pass_end) begin
          close_state_next = CLOSE_CARRIED;
        end
      end
      CLOSE_CARRIED: begin
        if (reopen_pass_end) begin
          close_state_next = CLOSE_SWAP;
        end
      end
      CLOSE_SWAP: begin
        close_state_next = CLOSE_RETURN;
      end
      default: begin
        if (returns_remaining == 8'd0) begin
          close_state_next = CLOSE_IDLE;
        end
      end
    endcase
  end

  // Gate the close sequencer, the frame values and the close counters
  assign close_enable = !rst_n || hold || close_pending || close_request || credit || reopen_index != 7'd0;

  dba_clock_gate u_close_gate (
      .clk        (clk),
      .enable     (close_enable),
      .test_enable(scan_en),
      .gated_clk  (close_clock)
  );

  // Gate the slot counters, the open count and the open vector
  // The forward and read gates sit behind this gate, since both of their enables need s2_valid.
  assign record_enable = !rst_n || hold || head_valid || s2_valid;

  dba_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (record_enable),
      .test_enable(scan_en),
      .gated_clk  (record_clock)
  );

  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
    end else begin
      close_state <= close_state_next;
    end
  end

`ifndef SYNTHESIS
  // Check that S2 holds no record in the drain
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((close_state == CLOSE_DRAIN && s2_record) !== 1'b1)
        else $error("dba_merge: record in S2 during the drain");
    end
  end
`endif

  assign hold_next = close_state_next != CLOSE_IDLE;
  assign frame_start = close_state == CLOSE_SWAP;
  assign map_start = close_start;
  assign map_empty = drain_done && drain_index == 8'd0;
  assign scan_start = frame_start;
  assign close_held = close_pending;

  // Hold close requests until the channel is free
  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (close_start) begin
      close_pending <= 1'b0;
    end else if (close_request) begin
      close_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_close <= 1'b0;
      event_held <= 1'b0;
    end else begin
      event_close <= close_start;
      event_held <= close_request && (!free || close_pending);
    end
  end

  // Load the frame values once the skid buffer is empty
  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      active_enable <= 1'b1;
      active_burst_words_max <= 17'd65535;
    end else if (load_active) begin
      active_enable <= pending_enable;
      active_burst_words_max <= pending_burst_words_max;
    end
  end

  always_ff @(posedge close_clock) begin
    if (load_active) begin
      active_frame_end <= pending_frame_end;
    end
  end

  assign load_profiles = load_active && profiles_loadable;

  // Count the recost credits
  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else if (take_drain && !credit) begin
      credits <= credits - 3'd1;
    end else if (credit && !take_drain) begin
      credits <= credits + 3'd1;
    end
  end

  // Check that recost returns no more credits than it was given
  // An unknown state passes, since a reset pin that starts high releases the logic before its first reset.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((credit && !take_drain && credits == 3'd4) !== 1'b1);
    end
  end

  // Step through the open list for the drain
  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      drain_index <= 8'd0;
    end else if (close_start) begin
      drain_index <= 8'd0;
    end else if (take_drain) begin
      drain_index <= drain_index + 8'd1;
    end
  end

  // Step through the descriptors for the reopen passes, one for each head that the queue gives
  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      reopen_index <= 7'd0;
    end else if (reopen_take) begin
      reopen_index <= reopen_pass_end ? 7'd0 : reopen_index + 7'd1;
    end else if (!reopening) begin
      reopen_index <= 7'd0;
    end
  end

`ifndef SYNTHESIS
  // Check the reopen reads against the count
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((reopen_take && {1'b0, reopen_index} >= descriptor_count) !== 1'b1)
        else $error("dba_merge: reopen pass reads a descriptor at or beyond descriptor_count");
    end
  end
`endif

  // Sum the returned records for the next frame
  // A deferred burst with 128 counted records shows a record count of 0, which adds 128.
  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      returned_total <= 8'd0;
    end else if (drain_done) begin
      returned_total <= carried_count;
    end else if (take_reopen && close_state == CLOSE_DEFERRED) begin
      returned_total <= returned_total + {reopen_records == 7'd0, reopen_records};
    end
  end

  always_ff @(posedge close_clock) begin
    if (!rst_n) begin
      returns_remaining <= 8'd0;
    end else if (frame_start) begin
      returns_remaining <= returned_total;
    end else if (take_return) begin
      returns_remaining <= returns_remaining - 8'd1;
    end
  end

  // Swap the halves and reset the slot counters at the end of the hold
  always_ff @(posedge record_clock) begin
    if (!rst_n) begin
      building_half <= 1'b0;
      request_slot <= 7'd0;
      return_slot <= 7'd0;
    end else if (frame_start) begin
      building_half <= !building_half;
      request_slot <= returned_total[6:0];
      return_slot <= 7'd0;
    end else begin
      if (take_request) begin
        request_slot <= request_slot + 7'd1;
      end
      if (take_return) begin
        return_slot <= return_slot + 7'd1;
      end
    end
  end

  // S1: choose the operation

  assign draining = close_state == CLOSE_DRAIN || load_active;
  assign drain_onu = open_list[drain_index[6:0]];
  assign drain_go = draining && drain_index < open_count && credits != 3'd0;

  assign reopen_go = reopen_valid && ((close_state == CLOSE_DEFERRED && reopen_deferred)
      || (close_state == CLOSE_CARRIED && !reopen_deferred && reopen_carried));

  assign config_busy = (s2_valid && s2_config) || config_done;
  assign config_go = !hold && config_valid && !config_busy;
  assign return_go = close_state == CLOSE_RETURN && returned_valid;
  assign request_go = head_valid && (!hold || close_state == CLOSE_SKID);

  assign take_drain = drain_go;
  assign take_reopen = reopen_go && !drain_go;
  assign take_config = config_go && !drain_go && !reopen_go;
  assign take_return = return_go && !drain_go && !reopen_go && !config_go;
  assign take_request = request_go && !drain_go && !reopen_go && !config_go && !return_go;

  assign s1_valid = take_drain || take_reopen || take_config || take_return || take_request;
  assign head_take = take_request;
  assign returned_take = take_return;

  always_comb begin
    if (take_drain) begin
      s1_operation = OP_DRAIN;
      s1_onu = drain_onu;
    end else if (take_reopen) begin
      s1_operation = OP_REOPEN;
      s1_onu = reopen_onu;
    end else if (take_config) begin
      s1_operation = config_write ? OP_CONFIG_WRITE : config_state ? OP_STATE_READ : OP_CONFIG_READ;
      s1_onu = config_onu;
    end else if (take_return) begin
      s1_operation = OP_RECORD;
      s1_onu = returned_record[6:0];
    end else begin
      s1_operation = OP_RECORD;
      s1_onu = head_request[6:0];
    end
  end

  assign s1_request = {take_return ? returned_record[39:7] : head_request[39:7], s1_onu};
  assign s1_slot = take_drain ? drain_index[6:0] : take_return ? return_slot : request_slot;

  // Read the ONU table
  assign table_read_enable = s1_valid;
  assign table_read_address = s1_onu;

  // Register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Load the operation and the forward hit only with an operation, since both are read only with s2_valid
  dba_clock_gate u_s2_gate (
      .clk        (clk),
      .enable     (s1_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    if (!rst_n) begin
      s2_operation <= OP_RECORD;
      s2_hit <= 1'b0;
    end else begin
      s2_operation <= s1_operation;
      s2_hit <= s1_valid && table_write_enable && s1_onu == s2_onu;
    end
  end

  always_ff @(posedge s2_clock) begin
    s2_request <= s1_request;
    s2_slot <= s1_slot;
  end

`ifndef SYNTHESIS
  // Check the operation and the hit against copies that load in every cycle, wherever s2_valid is set
  operation_t s2_operation_copy;
  logic       s2_hit_copy;

  always_ff @(posedge clk) begin
    s2_operation_copy <= s1_operation;
    s2_hit_copy <= s1_valid && table_write_enable && s1_onu == s2_onu;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((s2_valid && (s2_operation !== s2_operation_copy || s2_hit !== s2_hit_copy)) !== 1'b1)
        else $error("dba_merge: the S2 operation or hit differs from its copy");
    end
  end
`endif

  // S2: update the ONU

  assign s2_onu = s2_request[6:0];
  assign s2_record = s2_valid && s2_operation == OP_RECORD;
  assign s2_config = s2_operation == OP_CONFIG_READ || s2_operation == OP_CONFIG_WRITE || s2_operation == OP_STATE_READ;

  // Forward the entry written one cycle earlier, since the table reads X on a collision
  assign entry = s2_hit ? forward_entry : table_read_data;
  assign config_word = entry[31:0];
  assign state_word = entry[63:32];
  assign words = state_word[16:0];
  assign records = state_word[23:17];
  assign tail = state_word[30:24];
  assign carried = state_word[31];
  assign open_bit = open_vector[s2_onu];
  assign grant = s2_request[36:21];

  // Count the record if it opens the burst, follows an empty burst or stays within the maximum
  assign words_sum = {1'b0, words} + {2'b0, grant};
  assign counted = !open_bit || words == 17'd0 || words_sum <= {1'b0, active_burst_words_max};

  assign records_open = open_bit ? records : 7'd0;
  assign tail_open = open_bit ? tail : 7'd0;
  assign state_open = open_bit ? state_word : 32'd0;

  always_comb begin
    if (counted) begin
      state_merged[16:0] = open_bit ? words_sum[16:0] : {1'b0, grant};
      state_merged[23:17] = records_open + 7'd1;
      state_merged[30:24] = s2_slot;
      state_merged[31] = open_bit && carried;
    end else begin
      state_merged[30:0] = state_word[30:0];
      state_merged[31] = 1'b1;
    end
  end

  always_comb begin
    case (s2_operation)
      OP_RECORD: entry_written = {state_merged, config_word};
      OP_REOPEN: entry_written = {32'd0, config_word};
      OP_CONFIG_WRITE: entry_written = {state_word, config_wdata};
      default: entry_written = entry;
    endcase
  end

  // Write the state word or the configuration word
  assign table_write_enable = s2_valid
      && (s2_operation == OP_RECORD || s2_operation == OP_REOPEN || s2_operation == OP_CONFIG_WRITE);
  assign table_write_address = s2_onu;
  assign table_write_data = entry_written;
  assign table_write_mask = s2_operation == OP_CONFIG_WRITE ? {32'd0, 32'hFFFFFFFF} : {32'hFFFFFFFF, 32'd0};

  dba_clock_gate u_forward_gate (
      .clk        (clk),
      .enable     ((record_enable) && (table_write_enable)),
      .test_enable(scan_en),
      .gated_clk  (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_entry <= entry_written;
  end

  // Write the record to the building half
  assign record_write = s2_record;
  assign record_address = {building_half, s2_slot};
  assign record_data = {15'd0, tail_open, !counted, counted && records_open == 7'd0, s2_request};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_carried <= 1'b0;
    end else begin
      event_carried <= s2_record && !counted;
    end
  end

  always_ff @(posedge record_clock) begin
    if (!rst_n) begin
      carried_count <= 8'd0;
    end else if (drain_done) begin
      carried_count <= 8'd0;
    end else if (s2_record && !counted) begin
      carried_count <= carried_count + 8'd1;
    end
  end

  // Update the open vector
  always_ff @(posedge record_clock) begin
    if (!rst_n) begin
      open_vector <= 128'd0;
    end else if (s2_valid && (s2_operation == OP_RECORD || s2_operation == OP_REOPEN)) begin
      open_vector[s2_onu] <= 1'b1;
    end else if (s2_valid && s2_operation == OP_DRAIN) begin
      open_vector[s2_onu] <= 1'b0;
    end
  end

  // Append to the open list
  assign s2_append = s2_valid && ((s2_operation == OP_RECORD && !open_bit) || s2_operation == OP_REOPEN);

  for (genvar position = 0; position < 128; position++) begin : g_open_list
    logic       entry_clock;
    logic [6:0] onu;

    dba_clock_gate u_gate (
        .clk        (clk),
        .enable     (s2_append && open_count[6:0] == 7'(position)),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      onu <= s2_onu;
    end

    assign open_list[position] = onu;
  end

  always_ff @(posedge record_clock) begin
    if (!rst_n) begin
      open_count <= 8'd0;
    end else if (drain_done) begin
      open_count <= 8'd0;
    end else if (s2_append) begin
      open_count <= open_count + 8'd1;
    end
  end

  // Check that the list takes no 129th entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((s2_append && open_count[7]) !== 1'b1);
    end
  end

`ifndef SYNTHESIS
  // Check that the gates pass every load behind them
  always_ff @(posedge clk) begin
    assert ((!close_enable && (!rst_n || close_state_next != close_state || close_start || close_request
        || load_active || take_drain || credit || drain_done || take_reopen || frame_start || take_return
        || reopen_take || (!reopening && reopen_index != 7'd0))) !== 1'b1)
      else $error("dba_merge: a register loads while u_close_gate is closed");
    assert ((!record_enable && (!rst_n || frame_start || take_request || take_return || drain_done
        || s2_append || s2_record || (s2_valid && s2_operation == OP_DRAIN))) !== 1'b1)
      else $error("dba_merge: a register loads while u_record_gate is closed");
  end

  // Check that the forward and read gates open only with u_record_gate
  always_ff @(posedge clk) begin
    assert ((!record_enable && (u_forward_gate.enable || u_read_gate.enable)) !== 1'b1)
      else $error("dba_merge: a gate behind u_record_gate opens while it is closed");
  end
`endif

  // Send the drained burst to recost
  assign burst_valid = s2_valid && s2_operation == OP_DRAIN;
  assign burst_onu = s2_onu;
  assign burst_words = words;
  assign burst_records = records;
  assign burst_tail = tail;
  assign burst_carried = carried;
  assign burst_eligible = config_word[3:0];
  assign burst_preamble = config_word[11:4];
  assign burst_delimiter = config_word[15:12];
  assign burst_last = {1'b0, s2_slot} + 8'd1 == open_count;

  // Answer the configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_done <= 1'b0;
    end else begin
      config_done <= s2_valid && s2_config;
    end
  end

  dba_clock_gate u_read_gate (
      .clk        (clk),
      .enable     ((record_enable) && (s2_valid && (s2_operation == OP_CONFIG_READ || s2_operation == OP_STATE_READ))),
      .test_enable(scan_en),
      .gated_clk  (read_clock)
  );

  // Read the state word as zero while the burst is closed
  always_ff @(posedge read_clock) begin
    config_rdata <= s2_operation == OP_STATE_READ ? state_open : config_word;
  end

endmodule
