// First stage of a signed multiplier: one registered partial product for each chunk of the multiplier.
module split_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int CHUNK_WIDTH = 8,
  localparam int CHUNKS = MULTIPLIER_WIDTH / CHUNK_WIDTH,
  localparam int PARTIAL_WIDTH = MULTIPLICAND_WIDTH + CHUNK_WIDTH
) (
  input  logic                              clk,
  input  logic [MULTIPLICAND_WIDTH-1:0]     multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]       multiplier,
  output logic [CHUNKS*PARTIAL_WIDTH-1:0]   partial       // chunk i weighs 2**(i * CHUNK_WIDTH)
);

  // The top chunk carries the sign, the others are unsigned. Every product fits its
  // PARTIAL_WIDTH bits, so the multiply is done at that width.
  for (genvar i = 0; i < CHUNKS; i++) begin : g_chunk
    logic signed [CHUNK_WIDTH:0] chunk;
    logic signed [PARTIAL_WIDTH-1:0] product;
    logic [PARTIAL_WIDTH-1:0] product_register;

    if (i == CHUNKS - 1) begin : g_signed
      assign chunk = {multiplier[MULTIPLIER_WIDTH-1], multiplier[i*CHUNK_WIDTH +: CHUNK_WIDTH]};
    end else begin : g_unsigned
      assign chunk = {1'b0, multiplier[i*CHUNK_WIDTH +: CHUNK_WIDTH]};
    end

    assign product = PARTIAL_WIDTH'(signed'(multiplicand)) * PARTIAL_WIDTH'(chunk);

    always_ff @(posedge clk) begin
      product_register <= product;
    end

    assign partial[i*PARTIAL_WIDTH +: PARTIAL_WIDTH] = product_register;
  end

endmodule
