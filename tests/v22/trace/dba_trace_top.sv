// Port trace of dba_top

module dba_trace_top (
    input logic        core_clk,
    input logic        req0_valid,
    input logic [47:0] req0_data,
    input logic        req0_ready,
    input logic        req1_valid,
    input logic [47:0] req1_data,
    input logic        req1_ready,
    input logic        req2_valid,
    input logic [47:0] req2_data,
    input logic        req2_ready,
    input logic        req3_valid,
    input logic [47:0] req3_data,
    input logic        req3_ready,
    input logic        map0_valid,
    input logic        map0_first,
    input logic        map0_last,
    input logic [63:0] map0_data,
    input logic        map0_ready,
    input logic        map1_valid,
    input logic        map1_first,
    input logic        map1_last,
    input logic [63:0] map1_data,
    input logic        map1_ready,
    input logic        map2_valid,
    input logic        map2_first,
    input logic        map2_last,
    input logic [63:0] map2_data,
    input logic        map2_ready,
    input logic        map3_valid,
    input logic        map3_first,
    input logic        map3_last,
    input logic [63:0] map3_data,
    input logic        map3_ready,
    input logic        fabric_clk,
    input logic        ahb_hsel,
    input logic [15:0] ahb_haddr,
    input logic [1:0]  ahb_htrans,
    input logic        ahb_hwrite,
    input logic        ahb_hready,
    input logic [31:0] ahb_hrdata,
    input logic        ahb_hreadyout,
    input logic        ahb_hresp
);

  longint      cycle = 0;
  logic [3:0]  req_valid;
  logic [47:0] req_data [4];
  logic [3:0]  req_ready;
  logic [3:0]  ready_printed = '0;
  logic [3:0]  map_valid;
  logic [3:0]  map_first;
  logic [3:0]  map_last;
  logic [63:0] map_data [4];
  logic [3:0]  map_ready;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data = '{req0_data, req1_data, req2_data, req3_data};
  assign req_ready = {req3_ready, req2_ready, req1_ready, req0_ready};
  assign map_valid = {map3_valid, map2_valid, map1_valid, map0_valid};
  assign map_first = {map3_first, map2_first, map1_first, map0_first};
  assign map_last = {map3_last, map2_last, map1_last, map0_last};
  assign map_data = '{map0_data, map1_data, map2_data, map3_data};
  assign map_ready = {map3_ready, map2_ready, map1_ready, map0_ready};

  // Sample the values from before each core edge
  always @(posedge core_clk) begin
    cycle++;
    for (int channel = 0; channel < 4; channel++) begin
      // Print ready on the first edge and on every change, which gives its value in each cycle
      if (cycle == 1 || req_ready[channel] !== ready_printed[channel]) begin
        ready_printed[channel] = req_ready[channel];
        $display("TRACE ready%0d %0d %b", channel, cycle, req_ready[channel]);
      end

      if (req_valid[channel] === 1'b1 && req_ready[channel] === 1'b1)
        $display("TRACE req%0d %0d %h", channel, cycle, req_data[channel]);

      if (map_valid[channel] === 1'b1 && map_ready[channel] === 1'b1)
        $display("TRACE map%0d %0d %h %b %b", channel, cycle, map_data[channel], map_first[channel],
                 map_last[channel]);
    end
  end

  final $display("TRACE core_end %0d", cycle);

  dba_trace_ahb u_ahb (.*);

endmodule

bind dba_top dba_trace_top u_trace (.*);
