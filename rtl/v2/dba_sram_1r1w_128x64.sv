// Register file with gated clocks

module dba_sram_1r1w_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // Clock each port only on the edges that it uses
  dba_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_enable),
      .test_enable(scan_en),
      .gated_clk  (read_clock)
  );

  dba_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (write_clock)
  );

  fakeregfile_128x64 u_macro (
      .rclk     (read_clock),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(read_data),
      .wclk     (write_clock),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (write_data),
      .wmask_in (write_mask)
  );

endmodule
