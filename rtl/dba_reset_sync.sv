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

  // Bypass the stages in test mode
  assign rst_n = test_mode ? rst_pin_n : second_qn;

endmodule
