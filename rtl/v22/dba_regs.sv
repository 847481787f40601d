// Registers and profile table

module dba_regs #(
    parameter int CANDIDATES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Register access from the bridge
    input  logic         reg_request,
    input  logic         reg_write,
    input  logic [13:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic         reg_done,
    output logic         reg_error,
    output logic [31:0]  reg_read_data,

    // Frame timer
    output logic         timer_enable,
    output logic         timer_restart,
    output logic [19:0]  frame_cycles,
    input  logic         timer_tick,

    // Values for the channels
    output logic         close_request,
    output logic [3:0]   pending_enable,
    output logic [16:0]  pending_frame_end,
    output logic [16:0]  pending_burst_words_max,
    output logic [195:0] pending_profiles,
    output logic         profiles_loadable,

    // ONU window
    output logic [3:0]   config_valid,
    output logic         config_write,
    output logic         config_state,
    output logic [6:0]   config_onu,
    output logic [31:0]  config_wdata,
    input  logic [3:0]   config_done,
    input  logic [127:0] config_rdata,

    // Channel events and status
    input  logic [3:0]   event_close,
    input  logic [3:0]   event_held,
    input  logic [3:0]   event_dropped,
    input  logic [3:0]   event_deferred,
    input  logic [3:0]   event_carried,
    input  logic [3:0]   event_accepted,
    input  logic [3:0]   close_held,
    input  logic [3:0]   map_streaming
);

  // Register map in word addresses
  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CTRL = 6'h01;
  localparam logic [5:0] INDEX_CMD = 6'h02;
  localparam logic [5:0] INDEX_FRAME_CYCLES = 6'h03;
  localparam logic [5:0] INDEX_FRAME_END = 6'h04;
  localparam logic [5:0] INDEX_BURST_WORDS_MAX = 6'h05;
  localparam logic [5:0] INDEX_STATUS = 6'h06;
  localparam logic [5:0] INDEX_ONU_SELECT = 6'h08;
  localparam logic [5:0] INDEX_ONU_CONFIG = 6'h09;
  localparam logic [5:0] INDEX_ONU_STATE = 6'h0A;
  localparam logic [1:0] FIELD_GUARD = 2'd0;
  localparam logic [1:0] FIELD_CODE = 2'd1;
  localparam logic [1:0] FIELD_RECIP = 2'd2;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'hDBA0_0100 | 32'(CANDIDATES);
  localparam logic [19:0] FRAME_CYCLES_RESET = 20'd100000;
  localparam logic [16:0] FRAME_END_RESET = 17'd97656;
  localparam logic [16:0] BURST_WORDS_MAX_RESET = 17'd65535;
  localparam logic [9:0] CODEWORD_RESET = 10'd456;
  localparam logic [7:0] PARITY_RESET = 8'd84;
  localparam logic [9:0] CODEWORD_MINIMUM = 10'd64;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_WINDOW
  } access_state_t;

  access_state_t state;

  logic [5:0]   index;
  logic         in_range;
  logic         is_profile;
  logic         is_counter;
  logic [1:0]   profile;
  logic [1:0]   profile_field;
  logic [1:0]   counter_channel;
  logic [2:0]   counter_field;
  logic         general_mapped;
  logic         mapped;
  logic         window_access;
  logic         execute;
  logic         respond_now;
  logic         window_finish;
  logic         response_load;
  logic         register_write;

  logic         write_ctrl;
  logic         write_cmd;
  logic         write_frame_cycles;
  logic         write_frame_end;
  logic         write_burst_words_max;
  logic         write_onu_select;
  logic [3:0]   write_profile;

  logic [1:0]   window_channel;
  logic         committed;
  logic [3:0]   reciprocal_busy;
  logic [48:0]  selected_profile;
  logic [383:0] counter_values;
  logic [127:0] channel_counters;
  logic [15:0]  counter_value;
  logic [31:0]  read_value;
  logic [31:0]  window_read_data;
  logic         access_enable;
  logic         access_clk;
  logic         divider_enable;
  logic         divider_clk;

  // Decode the held address
  assign index = reg_address[5:0];
  assign in_range = reg_address[13:6] == '0;
  assign is_profile = index[5:4] == 2'b01;
  assign is_counter = index[5];
  assign profile = index[3:2];
  assign profile_field = index[1:0];
  assign counter_channel = index[4:3];
  assign counter_field = index[2:0];
  assign general_mapped = index <= INDEX_STATUS || (index >= INDEX_ONU_SELECT && index <= INDEX_ONU_STATE);
  assign mapped = in_range && (is_counter ? counter_field <= 3'd5 : is_profile ? profile_field != 2'd3 : general_mapped);
  assign window_access = in_range && (index == INDEX_ONU_CONFIG || (index == INDEX_ONU_STATE && !reg_write));

  // Sequence one access at a time
  assign execute = state == ACCESS_EXECUTE;
  assign respond_now = execute && !window_access;
  assign window_finish = state == ACCESS_WINDOW && |(config_valid & config_done);
  assign response_load = respond_now || window_finish;
  assign register_write = respond_now && mapped && reg_write;

  // Gate the access sequencer
  // The register and response gates sit behind this gate, since every write and answer falls in an access.
  assign access_enable = !rst_n || reg_request || state != ACCESS_IDLE || reg_done;

  dba_clock_gate u_access_gate (
      .clk        (clk),
      .enable     (access_enable),
      .test_enable(scan_en),
      .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_EXECUTE: begin
          if (window_access) begin
            state <= ACCESS_WINDOW;
          end else begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_WINDOW: begin
          if (window_finish) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (reg_request) begin
            state <= ACCESS_EXECUTE;
          end
        end
      endcase
    end
  end

  // Decode the write strobes
  assign write_ctrl = register_write && index == INDEX_CTRL;
  assign write_cmd = register_write && index == INDEX_CMD;
  assign write_frame_cycles = register_write && index == INDEX_FRAME_CYCLES;
  assign write_frame_end = register_write && index == INDEX_FRAME_END;
  assign write_burst_words_max = register_write && index == INDEX_BURST_WORDS_MAX;
  assign write_onu_select = register_write && index == INDEX_ONU_SELECT;

  // CTRL register
  logic ctrl_clk;

  dba_clock_gate u_ctrl_gate (
      .clk        (clk),
      .enable     ((access_enable) && (write_ctrl || !rst_n)),
      .test_enable(scan_en),
      .gated_clk  (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      pending_enable <= 4'hF;
      timer_enable <= 1'b1;
    end else begin
      pending_enable <= reg_write_data[3:0];
      timer_enable <= reg_write_data[8];
    end
  end

  // FRAME_CYCLES register
  logic frame_cycles_clk;

  dba_clock_gate u_frame_cycles_gate (
      .clk        (clk),
      .enable     ((access_enable) && (write_frame_cycles || !rst_n)),
      .test_enable(scan_en),
      .gated_clk  (frame_cycles_clk)
  );

  always_ff @(posedge frame_cycles_clk) begin
    if (!rst_n) begin
      frame_cycles <= FRAME_CYCLES_RESET;
    end else begin
      frame_cycles <= reg_write_data[19:0];
    end
  end

  assign timer_restart = write_ctrl || write_frame_cycles;

  // FRAME_END register
  logic frame_end_clk;

  dba_clock_gate u_frame_end_gate (
      .clk        (clk),
      .enable     ((access_enable) && (write_frame_end || !rst_n)),
      .test_enable(scan_en),
      .gated_clk  (frame_end_clk)
  );

  always_ff @(posedge frame_end_clk) begin
    if (!rst_n) begin
      pending_frame_end <= FRAME_END_RESET;
    end else begin
      pending_frame_end <= reg_write_data[16:0];
    end
  end

  // BURST_WORDS_MAX register
  logic burst_words_max_clk;

  dba_clock_gate u_burst_words_max_gate (
      .clk        (clk),
      .enable     ((access_enable) && (write_burst_words_max || !rst_n)),
      .test_enable(scan_en),
      .gated_clk  (burst_words_max_clk)
  );

  always_ff @(posedge burst_words_max_clk) begin
    if (!rst_n) begin
      pending_burst_words_max <= BURST_WORDS_MAX_RESET;
    end else begin
      pending_burst_words_max <= reg_write_data[16:0];
    end
  end

  // ONU_SELECT register
  logic onu_select_clk;

  dba_clock_gate u_onu_select_gate (
      .clk        (clk),
      .enable     ((access_enable) && (write_onu_select || !rst_n)),
      .test_enable(scan_en),
      .gated_clk  (onu_select_clk)
  );

  always_ff @(posedge onu_select_clk) begin
    if (!rst_n) begin
      config_onu <= '0;
      window_channel <= '0;
    end else begin
      config_onu <= reg_write_data[6:0];
      window_channel <= reg_write_data[9:8];
    end
  end

  // Profiles and their dividers
  for (genvar number = 0; number < 4; number++) begin : g_profile
    logic        write_guard;
    logic        write_code;
    logic        guard_clk;
    logic        code_clk;
    logic [7:0]  guard;
    logic        fec;
    logic [9:0]  codeword_words;
    logic [7:0]  parity_words;
    logic        divider_start;
    logic        divider_busy;
    logic [21:0] reciprocal;

    assign write_guard = register_write && index == {2'b01, 2'(number), FIELD_GUARD};
    assign write_code = register_write && index == {2'b01, 2'(number), FIELD_CODE};
    assign write_profile[number] = write_guard || write_code;

    // PROFILE_GUARD register
    dba_clock_gate u_guard_gate (
        .clk        (clk),
        .enable     ((access_enable) && (write_guard || !rst_n)),
        .test_enable(scan_en),
        .gated_clk  (guard_clk)
    );

    always_ff @(posedge guard_clk) begin
      if (!rst_n) begin
        guard <= '0;
        fec <= 1'b0;
      end else begin
        guard <= reg_write_data[7:0];
        fec <= reg_write_data[8];
      end
    end

    // PROFILE_CODE, with K raised to its minimum
    dba_clock_gate u_code_gate (
        .clk        (clk),
        .enable     ((access_enable) && (write_code || !rst_n)),
        .test_enable(scan_en),
        .gated_clk  (code_clk)
    );

    always_ff @(posedge code_clk) begin
      if (!rst_n) begin
        codeword_words <= CODEWORD_RESET;
        parity_words <= PARITY_RESET;
      end else begin
        codeword_words <= reg_write_data[9:6] == '0 ? CODEWORD_MINIMUM : reg_write_data[9:0];
        parity_words <= reg_write_data[23:16];
      end
    end

    // Start the divider the cycle after K is stored
    // A write during a division restarts it, because the divider takes start over busy.
    always_ff @(posedge access_clk) begin
      if (!rst_n) begin
        divider_start <= 1'b0;
      end else begin
        divider_start <= write_code;
      end
    end

    dba_recip u_recip (
        .clk       (divider_clk),
        .rst_n     (rst_n),
        .start     (divider_start),
        .divisor   (codeword_words),
        .busy      (divider_busy),
        .reciprocal(reciprocal)
    );

    assign reciprocal_busy[number] = divider_start || divider_busy;
    assign pending_profiles[49*number+:49] = {reciprocal, parity_words, codeword_words, fec, guard};
  end

  // Gate the dividers
  assign divider_enable = !rst_n || |reciprocal_busy;

  dba_clock_gate u_divider_gate (
      .clk        (clk),
      .enable     (divider_enable),
      .test_enable(scan_en),
      .gated_clk  (divider_clk)
  );

  // Track the commit of the pending set
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      committed <= 1'b1;
    end else if (|write_profile) begin
      committed <= 1'b0;
    end else if (write_cmd && reg_write_data[1]) begin
      committed <= 1'b1;
    end
  end

  assign profiles_loadable = committed && !(|reciprocal_busy);

  // Request a close from CMD or the frame timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_request <= 1'b0;
    end else begin
      close_request <= (write_cmd && reg_write_data[0]) || timer_tick;
    end
  end

  // Event counters, one gate each, behind a gate for each channel
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [5:0] events;

    assign events = {
      event_accepted[channel],
      event_carried[channel],
      event_deferred[channel],
      event_dropped[channel],
      event_held[channel],
      event_close[channel]
    };

    for (genvar kind = 0; kind < 6; kind++) begin : g_counter
      logic        counter_clk;
      logic [15:0] count;

      dba_clock_gate u_gate (
          .clk        (clk),
          .enable     (events[kind] || !rst_n),
          .test_enable(scan_en),
          .gated_clk  (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + 16'd1;
        end
      end

      assign counter_values[16*(6*channel+kind)+:16] = count;

    end
  end

  // Start a window access on the selected channel and hold it until done
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      config_valid <= '0;
    end else if (execute && window_access) begin
      config_valid <= 4'b0001 << window_channel;
    end else if (window_finish) begin
      config_valid <= '0;
    end
  end

  assign config_write = reg_write;
  assign config_state = index == INDEX_ONU_STATE;
  assign config_wdata = reg_write_data;
  assign window_read_data = config_rdata[32*window_channel+:32];

  // Select the read value
  assign selected_profile = pending_profiles[49*profile+:49];
  assign channel_counters = {32'd0, counter_values[96*counter_channel+:96]};
  assign counter_value = channel_counters[16*counter_field+:16];

  always_comb begin
    read_value = '0;
    if (is_counter) begin
      read_value[15:0] = counter_value;
    end else if (is_profile) begin
      case (profile_field)
        FIELD_GUARD: begin
          read_value[8:0] = selected_profile[8:0];
        end
        FIELD_CODE: begin
          read_value[9:0] = selected_profile[18:9];
          read_value[23:16] = selected_profile[26:19];
        end
        FIELD_RECIP: begin
          read_value[21:0] = selected_profile[48:27];
        end
        default: begin
          read_value = '0;
        end
      endcase
    end else begin
      case (index)
        INDEX_ID: begin
          read_value = ID_VALUE;
        end
        INDEX_CTRL: begin
          read_value[3:0] = pending_enable;
          read_value[8] = timer_enable;
        end
        INDEX_FRAME_CYCLES: begin
          read_value[19:0] = frame_cycles;
        end
        INDEX_FRAME_END: begin
          read_value[16:0] = pending_frame_end;
        end
        INDEX_BURST_WORDS_MAX: begin
          read_value[16:0] = pending_burst_words_max;
        end
        INDEX_STATUS: begin
          read_value[9:0] = {|reciprocal_busy, committed, map_streaming, close_held};
        end
        INDEX_ONU_SELECT: begin
          read_value[6:0] = config_onu;
          read_value[9:8] = window_channel;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // Hold the response until the next access, with no reset
  logic response_clk;

  dba_clock_gate u_response_gate (
      .clk        (clk),
      .enable     ((access_enable) && (response_load)),
      .test_enable(scan_en),
      .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_read_data <= window_finish ? window_read_data : read_value;
    reg_error <= !window_finish && !mapped;
  end

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= response_load;
    end
  end

`ifndef SYNTHESIS
  // Check that the gates pass every load of the access sequencer and the dividers
  logic [3:0] start_changes;
  logic [3:0] divider_loads;
  logic [3:0] profile_gates;

  for (genvar number = 0; number < 4; number++) begin : g_divider_check
    assign start_changes[number] = g_profile[number].divider_start != g_profile[number].write_code;
    assign divider_loads[number] = g_profile[number].u_recip.start || g_profile[number].u_recip.busy;
    assign profile_gates[number] = g_profile[number].u_guard_gate.enable || g_profile[number].u_code_gate.enable;
  end

  always_ff @(posedge clk) begin
    assert ((!access_enable && (!rst_n || reg_request || execute || window_finish || register_write
        || reg_done != response_load || |start_changes)) !== 1'b1)
      else $error("dba_regs: a register loads while u_access_gate is closed");
    assert ((!divider_enable && (!rst_n || |divider_loads)) !== 1'b1)
      else $error("dba_regs: a divider loads while u_divider_gate is closed");
    assert ((!access_enable && (u_ctrl_gate.enable || u_frame_cycles_gate.enable || u_frame_end_gate.enable
        || u_burst_words_max_gate.enable || u_onu_select_gate.enable || |profile_gates
        || u_response_gate.enable)) !== 1'b1)
      else $error("dba_regs: a gate behind u_access_gate opens while it is closed");
  end
`endif

endmodule
