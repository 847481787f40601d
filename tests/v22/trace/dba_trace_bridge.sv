// Port trace of the bridge harness

module dba_trace_bridge (
    input logic        core_clk,
    input logic        core_reset_n,
    input logic        reg_request,
    input logic        reg_write,
    input logic [13:0] reg_address,
    input logic [31:0] reg_write_data,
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

  longint cycle = 0;
  logic   reset_printed = 1'b0;

  // Sample the values from before each core edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle == 1 || core_reset_n !== reset_printed) begin
      reset_printed = core_reset_n;
      $display("TRACE core_reset_n %0d %b", cycle, core_reset_n);
    end

    // Print every cycle of a request, since the register unit may take it on any of them
    if (reg_request === 1'b1) begin
      if (reg_write === 1'b1)
        $display("TRACE reg_write %0d %h %h", cycle, reg_address, reg_write_data);
      else
        $display("TRACE reg_read %0d %h", cycle, reg_address);
    end
  end

  final $display("TRACE core_end %0d", cycle);

  dba_trace_ahb u_ahb (.*);

endmodule

bind dba_bridge_harness dba_trace_bridge u_trace (.*);
