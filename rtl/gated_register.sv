// Register bank that loads through its own clock gate.
module gated_register #(
  parameter int WIDTH = 8,
  parameter bit RESETTABLE = 1'b1,
  parameter bit HOLD_IN_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;
  logic gate_enable;

  // The gate opens during reset, so a resettable bank clears with the rest of the domain. A bank
  // without reset that another domain may copy holds instead, with its gate shut until reset ends.
  assign gate_enable = HOLD_IN_RESET ? load & reset_n : load | !reset_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  if (RESETTABLE) begin : g_reset
    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
