// Register unit model for the bridge testbench

`timescale 1ns / 100fs

module dba_regs_model
  import dba_bridge_pkg::*;
#(
    parameter int WINDOW_CYCLES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [13:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic        reg_error,
    output logic [31:0] reg_read_data
);

  model_event_t events [$];

  bit          busy;
  int          remaining;
  bit          table_written;
  bit          in_reset = 1'b0;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_data;
  logic [1:0]  held_channel;
  logic [6:0]  held_onu;

  logic [31:0] ctrl;
  logic [31:0] frame_cycles;
  logic [31:0] frame_end;
  logic [31:0] burst_words_max;
  logic [9:0]  onu_select;
  int          close_count;
  logic [31:0] onu_config [4][128];

  // Fill the tables once, since a core reset keeps them
  initial begin
    for (int channel = 0; channel < 4; channel++)
      for (int onu = 0; onu < 128; onu++)
        onu_config[channel][onu] = 32'h0C0F_0000 | (32'(channel) << 8) | 32'(onu);
  end

  function automatic void report(event_kind_t kind, bit error = 1'b0);
    model_event_t entry;
    entry.tick = now_ticks();
    entry.kind = kind;
    entry.write = held_write;
    entry.address = held_address;
    entry.data = held_data;
    entry.error = error;
    entry.after_table = table_written;
    entry.channel = held_channel;
    entry.onu = held_onu;
    events.push_back(entry);
  endfunction

  function automatic bit is_window(logic write, logic [13:0] address);
    return address == WORD_ONU_CONFIG || (address == WORD_ONU_STATE && !write);
  endfunction

  function automatic bit is_mapped(logic [13:0] address);
    return address <= WORD_STATUS || (address >= WORD_ONU_SELECT && address <= WORD_ONU_STATE);
  endfunction

  function automatic logic [31:0] read_value(logic [13:0] address);
    case (address)
      WORD_ID: return ID_VALUE;
      WORD_CTRL: return ctrl;
      WORD_FRAME_CYCLES: return frame_cycles;
      WORD_FRAME_END: return frame_end;
      WORD_BURST_WORDS_MAX: return burst_words_max;
      WORD_STATUS: return STATUS_RESET;
      WORD_ONU_SELECT: return 32'(onu_select);
      WORD_ONU_CONFIG: return onu_config[held_channel][held_onu];
      default: return 32'h0;
    endcase
  endfunction

  function automatic void write_table();
    onu_config[held_channel][held_onu] = held_data;
    table_written = 1'b1;
    report(EVENT_TABLE);
  endfunction

  function automatic void apply_write();
    case (held_address)
      WORD_CTRL: ctrl = held_data & 32'h0000_010F;
      WORD_CMD: begin
        if (held_data[0]) begin
          close_count++;
          report(EVENT_CLOSE);
        end
      end
      WORD_FRAME_CYCLES: frame_cycles = held_data & 32'h000F_FFFF;
      WORD_FRAME_END: frame_end = held_data & 32'h0001_FFFF;
      WORD_BURST_WORDS_MAX: burst_words_max = held_data & 32'h0001_FFFF;
      WORD_ONU_SELECT: onu_select = held_data[9:0] & 10'h37F;
      default: ;
    endcase
    report(EVENT_APPLY);
  endfunction

  // Answer one request at a time
  // An ordinary register answers on the edge after it takes the request, a window access
  // WINDOW_CYCLES edges after it. A window write reaches the table one edge before the answer, and
  // that write goes ahead on a reset edge, which only stops the answer.
  always @(posedge clk) begin
    logic mapped;
    logic [31:0] value;
    reg_done <= 1'b0;
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        report(EVENT_RESET);
      in_reset = 1'b1;
      if (busy) begin
        if (held_write && is_window(held_write, held_address) && remaining == 2)
          write_table();
        report(EVENT_CUT);
      end
      if (reg_request === 1'b1) begin
        held_write = reg_write;
        held_address = reg_address;
        held_data = reg_write_data;
        report(EVENT_IGNORE);
      end
      busy = 1'b0;
      ctrl = CTRL_RESET;
      frame_cycles = FRAME_CYCLES_RESET;
      frame_end = FRAME_END_RESET;
      burst_words_max = BURST_WORDS_MAX_RESET;
      onu_select = '0;
      close_count = 0;
    end else begin
      in_reset = 1'b0;
      if (busy) begin
        if (reg_request === 1'b1)
          report(EVENT_OVERLAP);
        remaining--;
        if (held_write && is_window(held_write, held_address) && remaining == 1)
          write_table();
        if (remaining == 0) begin
          busy = 1'b0;
          mapped = is_mapped(held_address);
          value = held_write ? 32'h0 : read_value(held_address);
          if (mapped && held_write && !is_window(held_write, held_address))
            apply_write();
          reg_done <= 1'b1;
          reg_error <= !mapped;
          reg_read_data <= value;
          held_data = held_write ? held_data : value;
          report(EVENT_ANSWER, !mapped);
        end
      end else if (reg_request === 1'b1) begin
        held_write = reg_write;
        held_address = reg_address;
        held_data = reg_write_data;
        held_channel = onu_select[9:8];
        held_onu = onu_select[6:0];
        busy = 1'b1;
        table_written = 1'b0;
        remaining = is_window(reg_write, reg_address) ? WINDOW_CYCLES : 1;
        report(EVENT_TAKE);
      end
    end
  end

endmodule
