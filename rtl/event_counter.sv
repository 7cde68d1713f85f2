// Saturating 16-bit event counter with a clear, one cycle behind its events.
module event_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [1:0]  increment_q;
  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, increment_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment_q <= 2'd0;
    end else begin
      increment_q <= increment;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
