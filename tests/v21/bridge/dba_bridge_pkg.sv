// Bridge testbench types

`timescale 1ns / 100fs

package dba_bridge_pkg;

  // Times are kept in ticks of 0.1 ps. Core edges fall on whole picoseconds, fabric edges 0.3 ps
  // after one and reset pin changes 0.6 ps after one, so no pin change ever meets a clock edge and
  // no result depends on the order of events within one time step.
  localparam longint TICKS_PER_PS = 10;
  localparam longint TICKS_PER_NS = 10000;
  localparam longint FABRIC_SHIFT = 3;
  localparam longint PIN_SHIFT = 6;

  // Register word addresses
  localparam logic [13:0] WORD_ID = 14'h00;
  localparam logic [13:0] WORD_CTRL = 14'h01;
  localparam logic [13:0] WORD_CMD = 14'h02;
  localparam logic [13:0] WORD_FRAME_CYCLES = 14'h03;
  localparam logic [13:0] WORD_FRAME_END = 14'h04;
  localparam logic [13:0] WORD_BURST_WORDS_MAX = 14'h05;
  localparam logic [13:0] WORD_STATUS = 14'h06;
  localparam logic [13:0] WORD_UNMAPPED = 14'h07;
  localparam logic [13:0] WORD_ONU_SELECT = 14'h08;
  localparam logic [13:0] WORD_ONU_CONFIG = 14'h09;
  localparam logic [13:0] WORD_ONU_STATE = 14'h0A;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'hDBA0_0102;
  localparam logic [31:0] CTRL_RESET = 32'h0000_010F;
  localparam logic [31:0] FRAME_CYCLES_RESET = 32'd100000;
  localparam logic [31:0] FRAME_END_RESET = 32'd97656;
  localparam logic [31:0] BURST_WORDS_MAX_RESET = 32'd65535;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0100;

  // What the register unit model reports
  typedef enum int {
    EVENT_RESET,
    EVENT_TAKE,
    EVENT_IGNORE,
    EVENT_OVERLAP,
    EVENT_APPLY,
    EVENT_CLOSE,
    EVENT_TABLE,
    EVENT_ANSWER,
    EVENT_CUT
  } event_kind_t;

  typedef struct {
    longint      tick;
    event_kind_t kind;
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    bit          error;
    bit          after_table;
    logic [1:0]  channel;
    logic [6:0]  onu;
  } model_event_t;

  typedef enum int {
    KIND_READ_REGISTER,
    KIND_READ_WINDOW,
    KIND_READ_UNMAPPED,
    KIND_WRITE_REGISTER,
    KIND_WRITE_CLOSE,
    KIND_WRITE_WINDOW,
    KIND_WRITE_SELECT
  } access_kind_t;

  function automatic string kind_name(access_kind_t kind);
    case (kind)
      KIND_READ_REGISTER: return "register read";
      KIND_READ_WINDOW: return "ONU_CONFIG read";
      KIND_READ_UNMAPPED: return "unmapped read";
      KIND_WRITE_REGISTER: return "register write";
      KIND_WRITE_CLOSE: return "CMD.CLOSE write";
      KIND_WRITE_WINDOW: return "ONU_CONFIG write";
      default: return "ONU_SELECT write";
    endcase
  endfunction

  function automatic longint now_ticks();
    real value;
    value = $realtime;
    return longint'(value * TICKS_PER_NS);
  endfunction

  function automatic real to_ns(longint ticks);
    return real'(ticks) / TICKS_PER_NS;
  endfunction

  function automatic longint from_ns(real value);
    return longint'(value * 1000.0) * TICKS_PER_PS;
  endfunction

endpackage
