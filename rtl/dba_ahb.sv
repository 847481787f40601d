// AHB-Lite register port

module dba_ahb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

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

    // Access through the bridge
    output logic        bus_valid,
    output logic        bus_write,
    output logic [13:0] bus_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_done,
    input  logic        bus_error,
    input  logic [31:0] bus_read_data
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RESPOND,
    STATE_DATA,
    STATE_ACCESS,
    STATE_ERROR
  } state_t;

  state_t state;
  logic   hreadyout_q;
  logic   owed_error;
  logic   address_phase;
  logic   address_legal;
  logic   take_address;
  logic   load_read_data;

  // Decode the address phase
  assign address_phase = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hready;
  assign address_legal = ahb_hsize == HSIZE_WORD && ahb_haddr[1:0] == 2'b00;
  assign take_address = (state == STATE_IDLE || state == STATE_RESPOND) && !owed_error && address_phase;

  // Run the data phase, taking an address phase in the idle and respond states
  // The reset value of hreadyout_q is low, so that a data phase owed from the reset gets its
  // ERROR before any OKAY.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hreadyout_q <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_DATA: begin
          state <= STATE_ACCESS;
        end
        STATE_ACCESS: begin
          if (bus_done && bus_error) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (bus_done) begin
            state <= STATE_RESPOND;
            hreadyout_q <= 1'b1;
          end
        end
        STATE_ERROR: begin
          state <= STATE_RESPOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          if (owed_error || (address_phase && !address_legal)) begin
            state <= STATE_ERROR;
            hreadyout_q <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (address_phase) begin
            state <= STATE_DATA;
            hreadyout_q <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            hreadyout_q <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q && rst_n;
  assign bus_valid = state == STATE_ACCESS;

`ifndef SYNTHESIS
  // Check that bus_error counts only with bus_done
  assert property (@(posedge clk) disable iff (!rst_n)
      state == STATE_ACCESS && !bus_done |-> !load_read_data)
    else $error("dba_ahb: bus_error used without bus_done to load the read data");

  assert property (@(posedge clk) disable iff (!rst_n)
      state == STATE_ACCESS && !bus_done |=> state == STATE_ACCESS)
    else $error("dba_ahb: bus_error used without bus_done to end the access");
`endif

  // Track whether the data phase on the bus is a transfer to this port
  // Loaded at every edge that ends a data phase and kept through the fabric reset, so that a low
  // ahb_hready in reset is owed an ERROR only when this port's own NONSEQ or SEQ transfer waits on
  // it, not for an IDLE to this port or another subordinate's wait states.
  logic data_phase_ours;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_phase_ours <= ahb_hsel && ahb_htrans[1];
    end
  end

  // Owe an ERROR to a manager left waiting by the fabric reset
  // An address phase taken in the last reset cycle shows as address_phase. The last reset cycle
  // decides, so an idle bus owes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_error <= address_phase || (!ahb_hready && data_phase_ours);
    end else if (state == STATE_ERROR) begin
      owed_error <= 1'b0;
    end
  end

  // Capture the address phase
  logic address_clk;

  dba_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (take_address && address_legal),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bus_address <= ahb_haddr[15:2];
    bus_write <= ahb_hwrite;
  end

  // Capture the write data in the first data cycle
  logic write_data_clk;

  dba_clock_gate u_write_data_gate (
      .clk        (clk),
      .enable     (state == STATE_DATA),
      .test_enable(scan_en),
      .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bus_write_data <= ahb_hwdata;
  end

  // Capture the read data from the bridge
  logic read_data_clk;

  assign load_read_data = state == STATE_ACCESS && bus_done && !bus_error && !bus_write;

  dba_clock_gate u_read_data_gate (
      .clk        (clk),
      .enable     (load_read_data),
      .test_enable(scan_en),
      .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ahb_hrdata <= bus_read_data;
  end

endmodule
