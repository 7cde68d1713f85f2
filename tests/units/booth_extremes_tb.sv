// Projection multiplier at the coefficient extremes, every residual, both signs.
module booth_extremes_tb;

  localparam int MULTIPLICAND_WIDTH = 17;
  localparam int MULTIPLIER_WIDTH = 12;
  localparam int OUTPUT_WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH + 2;

  logic                          clk = 1'b0;
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand;
  logic [MULTIPLIER_WIDTH-1:0]   multiplier;
  logic                          negate;
  logic [OUTPUT_WIDTH-1:0]       sum;
  logic [OUTPUT_WIDTH-1:0]       carry;

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
    .MULTIPLIER_WIDTH   (MULTIPLIER_WIDTH),
    .OUTPUT_WIDTH       (OUTPUT_WIDTH)
  ) u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .negate       (negate),
    .sum          (sum),
    .carry        (carry)
  );

  // COEFFICIENTS UNDER TEST
  int coefficients [2] = '{-2048, 2047};
  int checked = 0;
  int errors = 0;

  initial begin
    for (int c = 0; c < 2; c++) begin
      for (int x = -65536; x < 65536; x++) begin
        for (int n = 0; n < 2; n++) begin
          logic signed [OUTPUT_WIDTH-1:0] expected;
          logic [OUTPUT_WIDTH-1:0] seen;

          multiplicand = MULTIPLICAND_WIDTH'(x);
          multiplier = MULTIPLIER_WIDTH'(coefficients[c]);
          negate = n[0];
          #1 clk = 1'b1;
          #1 clk = 1'b0;
          expected = OUTPUT_WIDTH'(longint'(x) * longint'(coefficients[c]) * (n == 1 ? -1 : 1));
          seen = sum + carry;
          checked++;
          if (seen !== expected) begin
            errors++;
            if (errors <= 5)
              $display("MISMATCH residual %0d coefficient %0d negate %0d: expected %0d, seen %0d", x, coefficients[c], n,
                       expected, $signed(seen));
          end
        end
      end
    end
    $display("BOOTH_EXTREMES %0d products checked, %0d wrong", checked, errors);
    if (errors == 0)
      $display("BOOTH_EXTREMES PASS");
    else
      $display("BOOTH_EXTREMES FAIL");
    $finish;
  end

endmodule
