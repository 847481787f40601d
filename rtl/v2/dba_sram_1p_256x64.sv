// Map store memory with a gated clock

module dba_sram_1p_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

  logic gated_clock;

  // Clock the macro only on enabled edges
  dba_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
  );

  fakeram_256x64 u_macro (
      .clk    (gated_clock),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
  );

endmodule
