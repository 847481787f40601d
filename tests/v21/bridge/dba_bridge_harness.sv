// Bus port, bridge and reset synchronizers as the top connects them

module dba_bridge_harness (
    input  logic        core_clk,
    input  logic        fabric_clk,
    input  logic        core_rst_n,
    input  logic        fabric_rst_n,

    // AHB-Lite subordinate
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // Register unit
    output logic        core_reset_n,
    output logic        reg_request,
    output logic        reg_write,
    output logic [13:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_read_data
);

  logic        fabric_reset_n;
  logic        bus_valid;
  logic        bus_write;
  logic [13:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_read_data;

  // Reset synchronizers
  dba_reset_sync u_core_reset_sync (
      .clk      (core_clk),
      .rst_pin_n(core_rst_n),
      .test_mode(1'b0),
      .rst_n    (core_reset_n)
  );

  dba_reset_sync u_fabric_reset_sync (
      .clk      (fabric_clk),
      .rst_pin_n(fabric_rst_n),
      .test_mode(1'b0),
      .rst_n    (fabric_reset_n)
  );

  // Bus port
  dba_ahb u_ahb (
      .clk           (fabric_clk),
      .rst_n         (fabric_reset_n),
      .scan_en       (1'b0),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .bus_valid     (bus_valid),
      .bus_write     (bus_write),
      .bus_address   (bus_address),
      .bus_write_data(bus_write_data),
      .bus_done      (bus_done),
      .bus_error     (bus_error),
      .bus_read_data (bus_read_data)
  );

  // Bridge of release 2.0, which has no reset pin input, or of release 2.1
`ifdef BRIDGE_V20
  dba_bridge u_bridge (
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_reset_n),
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n),
      .scan_en       (1'b0),
      .bus_valid     (bus_valid),
      .bus_write     (bus_write),
      .bus_address   (bus_address),
      .bus_write_data(bus_write_data),
      .bus_done      (bus_done),
      .bus_error     (bus_error),
      .bus_read_data (bus_read_data),
      .reg_request   (reg_request),
      .reg_write     (reg_write),
      .reg_address   (reg_address),
      .reg_write_data(reg_write_data),
      .reg_done      (reg_done),
      .reg_error     (reg_error),
      .reg_read_data (reg_read_data)
  );
`else
  dba_bridge u_bridge (
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_reset_n),
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n),
      .core_rst_pin_n(core_rst_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .bus_valid     (bus_valid),
      .bus_write     (bus_write),
      .bus_address   (bus_address),
      .bus_write_data(bus_write_data),
      .bus_done      (bus_done),
      .bus_error     (bus_error),
      .bus_read_data (bus_read_data),
      .reg_request   (reg_request),
      .reg_write     (reg_write),
      .reg_address   (reg_address),
      .reg_write_data(reg_write_data),
      .reg_done      (reg_done),
      .reg_error     (reg_error),
      .reg_read_data (reg_read_data)
  );
`endif

endmodule
