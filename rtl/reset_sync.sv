// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_async_n,
  input  logic scan_mode,
  output logic reset_sync_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan controls the reset directly from the pin
  assign reset_sync_n = scan_mode ? reset_async_n : reset_stage2;

endmodule
