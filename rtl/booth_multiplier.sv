// Radix-4 Booth multiplier reduced to a registered carry-save pair.
module booth_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int MULTIPLIER_WIDTH = 16,       // even, not above MULTIPLICAND_WIDTH
  parameter int OUTPUT_WIDTH = 40            // at least both widths together
) (
  input  logic                          clk,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic                          negate,      // form -multiplicand * multiplier
  output logic [OUTPUT_WIDTH-1:0]       sum,
  output logic [OUTPUT_WIDTH-1:0]       carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;     // twice the multiplicand fits

  function automatic int rows_after(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int l = 0; l < ROWS; l++) begin
      if (rows_after(l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  // Each row enters with its sign bit inverted and without sign extension; this constant
  // takes back the 2**(ROW_WIDTH - 1) that the inversion adds to every row.
  function automatic logic [OUTPUT_WIDTH-1:0] sign_offset();
    logic [OUTPUT_WIDTH-1:0] offset;
    offset = '0;
    for (int k = 0; k < DIGITS; k++) begin
      offset = offset - (OUTPUT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [OUTPUT_WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // PARTIAL PRODUCTS
  // Digit k is -2 b[2k+1] + b[2k] + b[2k-1]. A negative digit enters as the inverted
  // magnitude plus one at bit 2k, and negate flips the sign of every digit.
  logic [MULTIPLIER_WIDTH:0] window;
  logic [ROW_WIDTH-1:0] single;
  logic [ROW_WIDTH-1:0] double;
  logic [OUTPUT_WIDTH-1:0] increments;
  logic [OUTPUT_WIDTH-1:0] rows [ROWS];

  assign window = {multiplier, 1'b0};
  assign single = ROW_WIDTH'(signed'(multiplicand));
  assign double = {multiplicand, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] bits;
    logic one;
    logic two;
    logic negative;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] term;

    assign bits = window[2*k +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    assign negative = bits[2] ^ negate;
    assign magnitude = ({ROW_WIDTH{one}} & single) | ({ROW_WIDTH{two}} & double);
    assign term = magnitude ^ {ROW_WIDTH{negative}};
    assign rows[k] = OUTPUT_WIDTH'({!term[ROW_WIDTH-1], term[ROW_WIDTH-2:0]}) << (2 * k);
    assign increments[2*k +: 2] = {1'b0, negative};
  end

  if (OUTPUT_WIDTH > 2 * DIGITS) begin : g_increment_top
    assign increments[OUTPUT_WIDTH-1:2*DIGITS] = '0;
  end

  // The increments sit below bit 2 * DIGITS and the offset above the multiplicand width.
  assign rows[DIGITS] = increments | SIGN_OFFSET;

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;

    logic [OUTPUT_WIDTH-1:0] inputs [INPUTS];
    logic [OUTPUT_WIDTH-1:0] outputs [INPUTS-GROUPS];

    if (l == 0) begin : g_first
      assign inputs = rows;
    end else begin : g_next
      assign inputs = g_level[l-1].outputs;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compressor
      logic [OUTPUT_WIDTH-1:0] a;
      logic [OUTPUT_WIDTH-1:0] b;
      logic [OUTPUT_WIDTH-1:0] c;

      assign a = inputs[3*g];
      assign b = inputs[3*g+1];
      assign c = inputs[3*g+2];
      assign outputs[2*g] = a ^ b ^ c;
      assign outputs[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign outputs[r-GROUPS] = inputs[r];
    end
  end

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS-1].outputs[0];
    carry <= g_level[LEVELS-1].outputs[1];
  end

endmodule
