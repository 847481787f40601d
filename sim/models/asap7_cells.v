// Kit cell models for simulation

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

  reg enable_latch;

  // Open the latch only while the clock is low
  // A flip-flop on the gated clock then sees the enable of the cycle before its edge, as the cell does.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The LVT twin, to which release 2.2's layout takes every clock gate
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
      .CLK (CLK),
      .ENA (ENA),
      .SE  (SE),
      .GCLK(GCLK)
  );

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    output wire QN
);

  reg stored_qn;

  // Store the inverse of D, with SETN winning when both controls are low as in the Liberty
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      stored_qn <= 1'b0;
    end else if (!RESETN) begin
      stored_qn <= 1'b1;
    end else begin
      stored_qn <= ~D;
    end
  end

  // Drive the output from the control levels as well
  // A control that is low from time zero raises no edge, so the output would otherwise stay unknown until the first clock.
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : stored_qn;

endmodule

module INVx1_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
