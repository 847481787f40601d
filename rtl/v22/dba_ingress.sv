// Request skid buffer

module dba_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    // Request port
    input  logic        req_valid,
    input  logic [47:0] req_data,
    output logic        req_ready,

    // Skid head towards merge
    output logic        head_valid,
    output logic [39:0] head_request,
    input  logic        head_take,

    // Frame control from the close sequencer
    input  logic        hold_next,
    input  logic        frame_start,
    input  logic        enable,
    input  logic [7:0]  returned_total,

    output logic        event_accepted
);

  logic        ready;
  logic [1:0]  count;
  logic [39:0] entry_head;
  logic [39:0] entry_tail;
  logic [7:0]  accepted;
  logic [7:0]  slot_limit;
  logic        push;
  logic        room_next;
  logic        below_limit_next;
  logic        entry_enable;
  logic        entry_clock;

  // Gate the handshake with the reset, which asserts at once
  assign req_ready = ready && port_rst_n;
  assign push = req_valid && req_ready;

  assign head_valid = count != 2'd0;
  assign head_request = entry_head;

  // Gate the entries and counts
  // The gate drops an empty entry's loads in cycles without a push, since that value is never read.
  // The enable takes req_valid from the port, which arrives 562 ps into the cycle.
  assign entry_enable = !rst_n || frame_start || push || head_take;

  dba_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
  );

  // Load a free entry from the port whether or not a request arrives, so that req_valid stays out of
  // the data enables. An entry loaded without a push is not counted.
  always_ff @(posedge entry_clock) begin
    if (count == 2'd0 || (count == 2'd1 && head_take)) begin
      entry_head <= req_data[39:0];
    end else if (head_take && count == 2'd2) begin
      entry_head <= entry_tail;
    end
    if (count != 2'd2) begin
      entry_tail <= req_data[39:0];
    end
  end

  // Count the entries
  always_ff @(posedge entry_clock) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push && !head_take) begin
      count <= count + 2'd1;
    end else if (head_take && !push) begin
      count <= count - 2'd1;
    end
  end

  // Count the requests accepted in the frame
  always_ff @(posedge entry_clock) begin
    if (!rst_n) begin
      accepted <= 8'd0;
    end else if (frame_start) begin
      accepted <= 8'd0;
    end else if (push) begin
      accepted <= accepted + 8'd1;
    end
  end

  assign slot_limit = 8'd128 - returned_total;

  // Look one cycle ahead for room and slots, so that ready is a register
  always_comb begin
    case (count)
      2'd0: room_next = 1'b1;
      2'd1: room_next = !(push && !head_take);
      default: room_next = head_take;
    endcase
  end

  always_comb begin
    if (frame_start) begin
      below_limit_next = slot_limit != 8'd0;
    end else if (push) begin
      below_limit_next = accepted + 8'd1 < slot_limit;
    end else begin
      below_limit_next = accepted < slot_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !hold_next && enable && room_next && below_limit_next;
    end
  end

`ifndef SYNTHESIS
  // Check the gated counts against copies on the free clock
  logic [1:0] count_copy;
  logic [7:0] accepted_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_copy <= 2'd0;
    end else if (push && !head_take) begin
      count_copy <= count_copy + 2'd1;
    end else if (head_take && !push) begin
      count_copy <= count_copy - 2'd1;
    end
    if (!rst_n || frame_start) begin
      accepted_copy <= 8'd0;
    end else if (push) begin
      accepted_copy <= accepted_copy + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({count, accepted} === {count_copy, accepted_copy})
        else $error("dba_ingress: a count behind u_entry_gate differs from its copy on the free clock");
    end
  end

  // Check the entries wherever they are read against copies that load in every cycle
  logic [39:0] head_copy;
  logic [39:0] tail_copy;

  always_ff @(posedge clk) begin
    if (count == 2'd0 || (count == 2'd1 && head_take)) begin
      head_copy <= req_data[39:0];
    end else if (head_take && count == 2'd2) begin
      head_copy <= tail_copy;
    end
    if (count != 2'd2) begin
      tail_copy <= req_data[39:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((count != 2'd0 && entry_head !== head_copy) !== 1'b1)
        else $error("dba_ingress: the head entry differs from its copy");
      assert ((count == 2'd2 && entry_tail !== tail_copy) !== 1'b1)
        else $error("dba_ingress: the tail entry differs from its copy");
    end
  end
`endif

  // Report each accepted request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted <= 1'b0;
    end else begin
      event_accepted <= push;
    end
  end

endmodule
