// Frame timer

module dba_frame_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        restart,
    input  logic [19:0] frame_cycles,
    output logic        tick
);

  logic [19:0] count;
  logic [19:0] count_next;
  logic        period_end;

  // Detect the last cycle of the period
  assign count_next = count + 20'd1;
  assign period_end = count_next == frame_cycles;

  // Count core cycles from 0 after reset, restart or the period end
  always_ff @(posedge clk) begin
    if (!rst_n || restart || !enable || period_end) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Raise the close request for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tick <= 1'b0;
    end else begin
      tick <= enable && period_end;
    end
  end

endmodule
