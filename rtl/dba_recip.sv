// Reciprocal divider

module dba_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  divisor,
  output logic        busy,
  output logic [21:0] reciprocal
);

  localparam int STEPS = 28;

  // Reset to the reciprocal of the reset K (456), the reset value of PROFILE_RECIP
  localparam logic [27:0] RESET_QUOTIENT = 28'((2 ** 27) / 456 + 1);

  logic [9:0]  divisor_held;
  logic [9:0]  remainder;
  logic [27:0] quotient;
  logic [4:0]  step;

  logic [9:0]  divisor_in;
  logic [9:0]  remainder_in;
  logic [27:0] quotient_in;
  logic [10:0] trial;
  logic [11:0] difference;
  logic        quotient_bit;

  // Divide 2^27 + K, whose quotient is floor(2^27 / K) + 1
  always_comb begin
    if (start) begin
      divisor_in   = divisor;
      remainder_in = '0;
      quotient_in  = {1'b1, 17'd0, divisor};
    end else begin
      divisor_in   = divisor_held;
      remainder_in = remainder;
      quotient_in  = quotient;
    end
  end

  // Shift in the next dividend bit and subtract where the divisor fits
  assign trial = {remainder_in, quotient_in[27]};
  assign difference = {1'b0, trial} - {2'b00, divisor_in};
  assign quotient_bit = !difference[11];

  // Take the first step in the start cycle itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      quotient <= RESET_QUOTIENT;
    end else if (start || busy) begin
      busy     <= start || step != 5'(STEPS - 1);
      quotient <= {quotient_in[26:0], quotient_bit};
    end
  end

  // Hold the divisor, remainder and step count
  always_ff @(posedge clk) begin
    if (start || busy) begin
      divisor_held <= divisor_in;
      remainder    <= quotient_bit ? difference[9:0] : trial[9:0];
      step         <= start ? 5'd1 : step + 5'd1;
    end
  end

  assign reciprocal = quotient[21:0];

endmodule
