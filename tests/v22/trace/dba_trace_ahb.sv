// AHB port trace

module dba_trace_ahb (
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

  longint     cycle = 0;
  logic [1:0] response = 2'b00;
  bit         data_phase = 1'b0;
  bit         data_read = 1'b0;
  logic [15:0] data_address = '0;

  // Sample the values from before each fabric edge
  always @(posedge fabric_clk) begin
    cycle++;

    // Print the response on the first edge and on every change
    if (cycle == 1 || {ahb_hreadyout, ahb_hresp} !== response) begin
      response = {ahb_hreadyout, ahb_hresp};
      $display("TRACE ahb_response %0d %b %b", cycle, ahb_hreadyout, ahb_hresp);
    end

    // End the data phase
    if (ahb_hready === 1'b1 && data_phase) begin
      if (data_read && ahb_hresp === 1'b0)
        $display("TRACE ahb_read %0d %h %h", cycle, data_address, ahb_hrdata);
      else if (data_read)
        $display("TRACE ahb_read %0d %h error", cycle, data_address);
      else if (ahb_hresp === 1'b0)
        $display("TRACE ahb_write %0d %h okay", cycle, data_address);
      else
        $display("TRACE ahb_write %0d %h error", cycle, data_address);
      data_phase = 1'b0;
    end

    // Take the address phase
    if (ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      data_phase = 1'b1;
      data_read = !ahb_hwrite;
      data_address = ahb_haddr;
    end
  end

  final $display("TRACE ahb_end %0d", cycle);

endmodule
