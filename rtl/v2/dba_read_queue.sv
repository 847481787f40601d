// Read-ahead queue

module dba_read_queue #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             pop,
    input  logic             first_push,
    input  logic [WIDTH-1:0] first_data,
    input  logic             second_push,
    input  logic [WIDTH-1:0] second_data,
    output logic [2:0]       level,
    output logic             head_valid,
    output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       kept;

  assign head_valid = level != 3'd0;
  assign head = entry[0];
  assign kept = level - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      level <= 3'd0;
    end else begin
      level <= kept + {2'd0, first_push} + {2'd0, second_push};
    end
  end

  // Shift out the popped entry and append the pushes behind the kept ones
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (kept > 3'(slot)) begin
        if (pop) begin
          entry[slot] <= entry[(slot + 1) % 4];
        end
      end else if (kept == 3'(slot)) begin
        if (first_push) begin
          entry[slot] <= first_data;
        end else if (second_push) begin
          entry[slot] <= second_data;
        end
      end else if (kept + 3'd1 == 3'(slot)) begin
        if (first_push && second_push) begin
          entry[slot] <= second_data;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Check the queue's bounds
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert ((pop && level == 3'd0) !== 1'b1)
        else $error("dba_read_queue: pop of an empty queue");
      assert ((kept + {2'd0, first_push} + {2'd0, second_push} > 3'd4) !== 1'b1)
        else $error("dba_read_queue: push beyond four entries");
    end
  end
`endif

endmodule
