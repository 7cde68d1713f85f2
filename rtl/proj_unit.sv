// Projection of each element onto the four layers with its subband's matrix.
module proj_unit
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // ELEMENTS
  input  logic         elem_valid,
  input  logic [135:0] elem_x,
  input  element_tag_t elem_tag,

  // PROJECTION MEMORY WRITES
  input  logic         prj_write_valid,
  input  logic [7:0]   prj_write_address,
  input  logic [127:0] prj_write_data,

  // LAYER VALUES
  output logic         y_valid,
  output logic [191:0] y_data,
  output element_tag_t y_tag
);

  // SIZES
  localparam int PRODUCTS = 64;
  localparam int MULTIPLIERS = (PRODUCTS + FOLD - 1) / FOLD;
  localparam int QUADS = (MULTIPLIERS + 3) / 4;
  localparam int COMPONENTS = 8;                        // real and imaginary part of each layer
  localparam int ROW_WIDTH = 8 * COEF_W;                // four complex coefficients of a layer
  localparam int QUAD_WIDTH = RESIDUAL_W + COEF_W + 2;   // four products
  localparam int SUM_WIDTH = QUAD_WIDTH + 1;
  localparam int TICKS = FOLD + 3;
  localparam int CYCLES_USED = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam logic [SUM_WIDTH-1:0] ROUND_HALF = SUM_WIDTH'(1) << (PROJ_SHIFT - 1);

  // SCHEDULE
  // In array cycle c, multiplier m forms product c * MULTIPLIERS + m. Products are ordered
  // by component (layer 0 real, layer 0 imaginary, layer 1 real, ...), eight to a component,
  // so cycle c needs coefficient rows 0 to c only and starts before the matrix is complete.
  // A cycle holds at most two components: the low one, which may continue from the cycle
  // before through the carry register, and the high one, which may continue into the next.
  function automatic int product_of(int cycle, int multiplier);
    return cycle * MULTIPLIERS + multiplier;
  endfunction

  function automatic int slots_of(int multiplier);
    return (PRODUCTS - multiplier + MULTIPLIERS - 1) / MULTIPLIERS;
  endfunction

  function automatic int last_of_cycle(int cycle);
    return product_of(cycle, MULTIPLIERS - 1) < PRODUCTS ? product_of(cycle, MULTIPLIERS - 1) : PRODUCTS - 1;
  endfunction

  function automatic int layer_of(int product);
    return product / 16;
  endfunction

  // Term t of a component takes the real residual for even t and the imaginary one for odd t, in
  // real and imaginary components alike, so a lane keeps its residual for the whole element when
  // the array has eight multipliers. Real parts: re*re - im*im; imaginary parts: im*re + re*im.
  function automatic int coefficient_offset(int product);
    return 2 * COEF_W * ((product % 8) / 2) + COEF_W * (((product / 8) % 2) ^ (product % 2));
  endfunction

  function automatic int x_offset(int product);
    return 2 * RESIDUAL_W * ((product % 8) / 2) + RESIDUAL_W * (product % 2);
  endfunction

  function automatic logic subtract_of(int product);
    return ((product / 8) % 2) == 0 && (product % 2) == 1;
  endfunction

  function automatic logic [FOLD-1:0] low_cycles(int multiplier);
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      cycles[c] = product_of(c, multiplier) / 8 == product_of(c, 0) / 8;
    end
    return cycles;
  endfunction

  function automatic logic [FOLD-1:0] high_cycles(int multiplier);
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      cycles[c] = product_of(c, multiplier) / 8 != product_of(c, 0) / 8;
    end
    return cycles;
  endfunction

  function automatic logic [FOLD-1:0] subtract_cycles(int multiplier);
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      cycles[c] = subtract_of(product_of(c, multiplier));
    end
    return cycles;
  endfunction

  function automatic logic [FOLD-1:0] used_cycles();
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < CYCLES_USED; c++) begin
      cycles[c] = 1'b1;
    end
    return cycles;
  endfunction

  function automatic logic [FOLD-1:0] carry_in_cycles();
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < CYCLES_USED; c++) begin
      cycles[c] = product_of(c, 0) % 8 != 0;
    end
    return cycles;
  endfunction

  function automatic logic [FOLD-1:0] carry_out_cycles();
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < CYCLES_USED; c++) begin
      cycles[c] = last_of_cycle(c) % 8 != 7;
    end
    return cycles;
  endfunction

  function automatic logic [FOLD-1:0] two_component_cycles();
    logic [FOLD-1:0] cycles;
    cycles = '0;
    for (int c = 0; c < CYCLES_USED; c++) begin
      cycles[c] = last_of_cycle(c) / 8 != product_of(c, 0) / 8;
    end
    return cycles;
  endfunction

  function automatic logic quad_has_high(int quad);
    logic found;
    found = 1'b0;
    for (int m = 4 * quad; m < 4 * quad + 4 && m < MULTIPLIERS; m++) begin
      found = found | (|high_cycles(m));
    end
    return found;
  endfunction

  localparam logic [FOLD-1:0] USED_CYCLES = used_cycles();
  localparam logic [FOLD-1:0] CARRY_IN_CYCLES = carry_in_cycles();
  localparam logic [FOLD-1:0] CARRY_OUT_CYCLES = carry_out_cycles();
  localparam logic [FOLD-1:0] CARRY_HIGH_CYCLES = two_component_cycles() & carry_out_cycles();

  // UNIT CLOCK
  logic unit_clock;
  logic stage1_valid;
  logic stage2_valid;
  logic [TICKS-1:0] tick;                // tick[t] high in cycle t + 3 after the element arrived
  logic busy;

  assign busy = stage1_valid | stage2_valid | (|tick) | y_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (elem_valid | prj_write_valid | busy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // ELEMENT PIPELINE
  logic [FOLD-1:0] phase_partial;        // products of array cycle c are registered
  logic [FOLD-1:0] phase_total;          // quad sums of array cycle c are registered

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      tick <= '0;
      y_valid <= 1'b0;
    end else begin
      stage1_valid <= elem_valid;
      stage2_valid <= stage1_valid;
      tick <= {tick[TICKS-2:0], stage2_valid};
      y_valid <= tick[TICKS-1];
    end
  end

  assign phase_partial = tick[FOLD+1:2];
  assign phase_total = tick[FOLD+2:3];

  // INPUT REGISTERS
  logic input_clock;
  logic [135:0] x_stage;
  element_tag_t tag_stage;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (elem_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    x_stage <= elem_x;
    tag_stage <= elem_tag;
  end

  // The array reads the element for FOLD cycles from cycle 3 on, past the arrival of the
  // next element, so the samples and the layer mask move to a second register.
  logic array_clock;
  logic [135:0] array_x;
  logic [3:0] array_layers;

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (stage2_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (array_clock)
  );

  always_ff @(posedge array_clock) begin
    array_x <= x_stage;
    array_layers <= tag_stage.layers;
  end

  // COEFFICIENT HALVES
  logic [1:0] half_valid;
  logic [5:0] half_subband [2];
  logic element_half;                    // half of the latest element
  logic [1:0] hit;
  logic chosen_half;
  logic miss;

  assign hit[0] = half_valid[0] && half_subband[0] == elem_tag.subband;
  assign hit[1] = half_valid[1] && half_subband[1] == elem_tag.subband;
  assign miss = !hit[0] && !hit[1];

  // A missing matrix always goes to the half that the previous element is not using.
  always_comb begin
    if (hit[0]) begin
      chosen_half = 1'b0;
    end else if (hit[1]) begin
      chosen_half = 1'b1;
    end else begin
      chosen_half = !element_half;
    end
  end

  // Projection memory writes come only while the node is disabled and make both halves stale.
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      half_valid <= '0;
      element_half <= 1'b0;
    end else begin
      if (elem_valid) begin
        element_half <= chosen_half;
      end
      if (prj_write_valid) begin
        half_valid <= '0;
      end else if (elem_valid && miss) begin
        half_valid[chosen_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (elem_valid && miss) begin
      half_subband[chosen_half] <= elem_tag.subband;
    end
  end

  // COEFFICIENT LOADER
  logic [3:0] read_row;                  // row r read from PRJ this cycle
  logic [3:0] write_row;                 // row r on the PRJ read data
  logic [1:0] row_number;
  logic prj_clock;
  logic prj_enable;
  logic prj_write;
  logic [7:0] prj_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] prj_read_data;          // a PRJ word uses 96 of its 128 bits
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      read_row <= '0;
      write_row <= '0;
    end else begin
      read_row <= {read_row[2:0], elem_valid && miss};
      write_row <= read_row;
    end
  end

  always_comb begin
    row_number = 2'd0;
    for (int r = 1; r < 4; r++) begin
      if (read_row[r]) begin
        row_number = 2'(r);
      end
    end
  end

  assign prj_write = prj_write_valid && reset_n;
  assign prj_enable = prj_write || (|read_row);
  assign prj_address = prj_write ? prj_write_address : {tag_stage.subband, row_number};

  clock_gate u_prj_gate (
    .clk         (clk),
    .enable      (prj_enable),
    .test_enable (scan_en),
    .gated_clk   (prj_clock)
  );

  sram_256x128 u_prj (
    .clk        (prj_clock),
    .enable     (prj_enable),
    .write      (prj_write),
    .address    (prj_address),
    .write_data (prj_write_data),
    .read_data  (prj_read_data)
  );

  logic [ROW_WIDTH-1:0] coefficient [2][4];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic row_clock;
      logic [ROW_WIDTH-1:0] row;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((write_row[r] && element_half == 1'(h)) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row <= prj_read_data[ROW_WIDTH-1:0];
      end

      assign coefficient[h][r] = row;
    end
  end

  // MULTIPLIER LANES
  // Each lane has its own one-hot select register so that the 768-bit coefficient
  // selection is one AND-OR level behind a local register; the operand registers load
  // only for products of active layers, so an idle multiplier's inputs hold still.
  logic [QUAD_WIDTH-1:0] product_sum [MULTIPLIERS];
  logic [QUAD_WIDTH-1:0] product_carry [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] product_low;   // the registered product belongs to the low component
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MULTIPLIERS-1:0] product_high;  // unused when no cycle holds two components
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_lane
    localparam int SLOTS = slots_of(m);
    localparam logic [FOLD-1:0] LOW_CYCLES = low_cycles(m);
    localparam logic [FOLD-1:0] HIGH_CYCLES = high_cycles(m);
    localparam logic [FOLD-1:0] SUBTRACT_CYCLES = subtract_cycles(m);

    logic [SLOTS-1:0] select [2];        // half, array cycle
    logic [SLOTS-1:0] slot_active;
    logic [COEF_W-1:0] coefficient_next;
    logic [RESIDUAL_W-1:0] x_next;
    logic operand_enable;
    logic operand_clock;
    logic [COEF_W-1:0] operand_coefficient;
    logic [RESIDUAL_W-1:0] operand_x;
    logic operand_subtract;
    logic operand_loaded;
    logic product_clock;

    always_ff @(posedge unit_clock) begin
      if (!reset_n) begin
        select[0] <= '0;
        select[1] <= '0;
        operand_loaded <= 1'b0;
      end else begin
        select[0] <= {select[0][SLOTS-2:0], stage2_valid && !element_half};
        select[1] <= {select[1][SLOTS-2:0], stage2_valid && element_half};
        operand_loaded <= operand_enable;
      end
    end

    // operand selection
    logic [SLOTS-1:0][COEF_W-1:0] coefficient_choice;
    logic [SLOTS-1:0][RESIDUAL_W-1:0] x_choice;

    for (genvar c = 0; c < SLOTS; c++) begin : g_slot
      localparam int PRODUCT = product_of(c, m);

      assign coefficient_choice[c] = ({COEF_W{select[0][c]}} & coefficient[0][layer_of(PRODUCT)][coefficient_offset(PRODUCT) +: COEF_W])
                                   | ({COEF_W{select[1][c]}} & coefficient[1][layer_of(PRODUCT)][coefficient_offset(PRODUCT) +: COEF_W]);
      assign x_choice[c] = {RESIDUAL_W{select[0][c] | select[1][c]}} & array_x[x_offset(PRODUCT) +: RESIDUAL_W];
      assign slot_active[c] = array_layers[layer_of(PRODUCT)];
    end

    always_comb begin
      coefficient_next = '0;
      x_next = '0;
      for (int c = 0; c < SLOTS; c++) begin
        coefficient_next |= coefficient_choice[c];
        x_next |= x_choice[c];
      end
    end

    assign operand_enable = |((select[0] | select[1]) & slot_active);

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_enable || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      operand_coefficient <= coefficient_next;
      operand_x <= x_next;
      operand_subtract <= |((select[0] | select[1]) & SUBTRACT_CYCLES[SLOTS-1:0]);
    end

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (operand_loaded || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    booth_multiplier #(
      .MULTIPLICAND_WIDTH (RESIDUAL_W),
      .MULTIPLIER_WIDTH   (COEF_W),
      .OUTPUT_WIDTH       (QUAD_WIDTH)
    ) u_multiplier (
      .clk          (product_clock),
      .multiplicand (operand_x),
      .multiplier   (operand_coefficient),
      .negate       (operand_subtract),
      .sum          (product_sum[m]),
      .carry        (product_carry[m])
    );

    // Group membership follows the array cycle even when the operands hold still, so the
    // held product of an inactive layer stays in its own component.
    if (((LOW_CYCLES | ~USED_CYCLES) & {FOLD{1'b1}}) == {FOLD{1'b1}}) begin : g_low_always
      assign product_low[m] = 1'b1;
    end else begin : g_low_masked
      logic operand_low;

      always_ff @(posedge unit_clock) begin
        if (!reset_n) begin
          operand_low <= 1'b0;
          product_low[m] <= 1'b0;
        end else begin
          operand_low <= |((select[0] | select[1]) & LOW_CYCLES[SLOTS-1:0]);
          product_low[m] <= operand_low;
        end
      end
    end

    if (HIGH_CYCLES != '0) begin : g_high
      logic operand_high;

      always_ff @(posedge unit_clock) begin
        if (!reset_n) begin
          operand_high <= 1'b0;
          product_high[m] <= 1'b0;
        end else begin
          operand_high <= |((select[0] | select[1]) & HIGH_CYCLES[SLOTS-1:0]);
          product_high[m] <= operand_high;
        end
      end
    end else begin : g_no_high
      assign product_high[m] = 1'b0;
    end
  end

  // QUAD SUMS
  logic quad_clock;
  logic [QUAD_WIDTH-1:0] quad_low [QUADS];
  logic [QUAD_WIDTH-1:0] quad_high [QUADS];

  clock_gate u_quad_gate (
    .clk         (clk),
    .enable      ((|phase_partial) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (quad_clock)
  );

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    localparam int FIRST = 4 * q;
    localparam int LAST = 4 * q + 3 < MULTIPLIERS ? 4 * q + 3 : MULTIPLIERS - 1;

    logic [QUAD_WIDTH-1:0] low_next;

    always_comb begin
      low_next = '0;
      for (int m = FIRST; m <= LAST; m++) begin
        low_next += {QUAD_WIDTH{product_low[m]}} & product_sum[m];
        low_next += {QUAD_WIDTH{product_low[m]}} & product_carry[m];
      end
    end

    always_ff @(posedge quad_clock) begin
      quad_low[q] <= low_next;
    end

    if (quad_has_high(q)) begin : g_high
      logic [QUAD_WIDTH-1:0] high_next;

      always_comb begin
        high_next = '0;
        for (int m = FIRST; m <= LAST; m++) begin
          high_next += {QUAD_WIDTH{product_high[m]}} & product_sum[m];
          high_next += {QUAD_WIDTH{product_high[m]}} & product_carry[m];
        end
      end

      always_ff @(posedge quad_clock) begin
        quad_high[q] <= high_next;
      end
    end else begin : g_no_high
      assign quad_high[q] = '0;
    end
  end

  // COMPONENT TOTALS
  // The rounding half enters each component once: with its first products, or in place
  // of the carry when the component starts in this cycle.
  logic [SUM_WIDTH-1:0] low_start;
  logic [SUM_WIDTH-1:0] low_total;
  logic [SUM_WIDTH-1:0] high_total;

  if (CARRY_OUT_CYCLES != '0) begin : g_carry
    logic carry_clock;
    logic carry_use;
    logic carry_from_high;
    logic [SUM_WIDTH-1:0] carry;

    assign carry_use = |(phase_total & CARRY_IN_CYCLES);
    assign carry_from_high = |(phase_total & CARRY_HIGH_CYCLES);

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      ((|(phase_total & CARRY_OUT_CYCLES)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      carry <= carry_from_high ? high_total : low_total;
    end

    assign low_start = carry_use ? carry : ROUND_HALF;
  end else begin : g_no_carry
    assign low_start = ROUND_HALF;
  end

  always_comb begin
    low_total = low_start;
    high_total = ROUND_HALF;
    for (int q = 0; q < QUADS; q++) begin
      low_total += SUM_WIDTH'(signed'(quad_low[q]));
      high_total += SUM_WIDTH'(signed'(quad_high[q]));
    end
  end

  // OUTPUT COMPONENTS
  // Components of inactive layers are not clocked; the output is masked with the tag instead.
  logic [3:0] output_layers;

  always_ff @(posedge unit_clock) begin
    if (tick[2]) begin
      output_layers <= array_layers;
    end
  end

  for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
    localparam int DONE_CYCLE = (8 * k + 7) / MULTIPLIERS;
    localparam bit DONE_HIGH = k != product_of(DONE_CYCLE, 0) / 8;

    logic component_clock;
    logic [CHAIN_W-1:0] value;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SUM_WIDTH-1:0] total;        // the low bits fall to the rounding
    /* verilator lint_on UNUSEDSIGNAL */

    if (DONE_HIGH) begin : g_high
      assign total = high_total;
    end else begin : g_low
      assign total = low_total;
    end

    clock_gate u_component_gate (
      .clk         (clk),
      .enable      ((phase_total[DONE_CYCLE] && output_layers[k/2]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (component_clock)
    );

    // The sum stays below 2**30 in magnitude, so round(., 8) always fits 24 bits and
    // saturation never acts.
    always_ff @(posedge component_clock) begin
      value <= total[SUM_WIDTH-1:PROJ_SHIFT];
    end

    assign y_data[CHAIN_W*k +: CHAIN_W] = {CHAIN_W{y_tag.layers[k/2]}} & value;
  end

  // OUTPUT TAG
  logic tag_clock;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tick[3] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    y_tag <= tag_stage;
  end

endmodule
