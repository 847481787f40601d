// Reset synchronizer

module dba_reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    input  logic test_mode,
    output logic rst_n
);

  logic first_qn;
  logic second_qn;

  // Reset the first stage with the pin, so its QN is high in reset and falls on the first edge after release
  DFFASRHQNx1_ASAP7_75t_R u_first (
      .CLK   (clk),
      .D     (1'b1),
      .RESETN(rst_pin_n),
      .SETN  (1'b1),
      .QN    (first_qn)
  );

  // Set the second stage with the pin, so its QN is low in reset and rises on the second edge
  DFFASRHQNx1_ASAP7_75t_R u_second (
      .CLK   (clk),
      .D     (first_qn),
      .RESETN(1'b1),
      .SETN  (rst_pin_n),
      .QN    (second_qn)
  );

  logic functional_mode;

  // Bypass the stages in test mode, with kit cells
  // A mux left to synthesis can take a consensus term, through which the pin reaches the reset
  // net in functional mode too, around the synchronizer.
  INVx1_ASAP7_75t_R u_mode_inv (
      .A(test_mode),
      .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
      .A1(test_mode),
      .A2(rst_pin_n),
      .B1(functional_mode),
      .B2(second_qn),
      .Y (rst_n)
  );

endmodule
