// Whitening of data elements with the broadcast inverse Cholesky factor of their subband.
module whiten_unit
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // LAYER VALUES
  input  logic         y_valid,
  input  logic [191:0] y_data,
  input  element_tag_t y_tag,

  // FACTOR WRITES
  input  logic         fac_write_valid,
  input  logic [7:0]   fac_write_address,
  input  logic [127:0] fac_write_data,

  // WHITENED VALUES
  output logic         z_valid,
  output logic [191:0] z_data,
  output element_tag_t z_tag
);

  // SIZES
  localparam int PRODUCTS = 32;
  localparam int MULTIPLIERS = (PRODUCTS + FOLD - 1) / FOLD;
  localparam int COMPONENTS = 8;                        // real and imaginary part of each layer
  localparam int FIELDS = 16;
  localparam int SUM_WIDTH = CHAIN_W + FACTOR_W + 2;   // seven products
  localparam int TICKS = FOLD + 3;
  localparam int STAGES = FOLD + 5;
  localparam logic [SUM_WIDTH-1:0] ROUND_HALF = SUM_WIDTH'(1) << (WHITEN_SHIFT - 1);

  // SCHEDULE
  // Component 2i + p is the real (p = 0) or imaginary (p = 1) part of z_i; it has 2i + 1
  // products. Each multiplier works through whole components, a large one paired with a
  // small one, so no component is split between multipliers.
  function automatic int bin_component(int multiplier, int order);
    int component;
    component = -1;
    if (FOLD >= 8) begin
      case (2 * multiplier + order)
        0: component = 6;
        1: component = 0;
        2: component = 7;
        3: component = 1;
        4: component = 4;
        5: component = 2;
        6: component = 5;
        7: component = 3;
        default: component = -1;
      endcase
    end else begin
      case (2 * multiplier + order)
        0: component = 6;
        2: component = 7;
        4: component = 4;
        5: component = 0;
        6: component = 5;
        7: component = 1;
        8: component = 2;
        9: component = 3;
        default: component = -1;
      endcase
    end
    return component;
  endfunction

  function automatic int size_of(int component);
    return component < 0 ? 0 : 2 * (component / 2) + 1;
  endfunction

  function automatic int slots_of(int multiplier);
    return size_of(bin_component(multiplier, 0)) + size_of(bin_component(multiplier, 1));
  endfunction

  function automatic int component_at(int multiplier, int slot);
    return slot < size_of(bin_component(multiplier, 0)) ? bin_component(multiplier, 0) : bin_component(multiplier, 1);
  endfunction

  function automatic int term_at(int multiplier, int slot);
    return slot < size_of(bin_component(multiplier, 0)) ? slot : slot - size_of(bin_component(multiplier, 0));
  endfunction

  // Term 0 is L_ii * y_i; terms 2j + 1 and 2j + 2 are the two real products of L_ij * y_j.
  function automatic int column_of(int component, int term);
    return term == 0 ? component / 2 : (term - 1) / 2;
  endfunction

  function automatic int field_of(int component, int term);
    int row;
    row = component / 2;
    return term == 0 ? row : 4 + 2 * (row * (row - 1) / 2 + column_of(component, term)) + (term - 1) % 2;
  endfunction

  // real part: re*re - im*im; imaginary part: re*im + im*re
  function automatic int y_index(int component, int term);
    int part;
    part = component % 2;
    return term == 0 ? component : 2 * column_of(component, term) + (part ^ ((term - 1) % 2));
  endfunction

  function automatic logic subtract_of(int component, int term);
    return term != 0 && component % 2 == 0 && (term - 1) % 2 == 1;
  endfunction

  function automatic logic [FOLD-1:0] first_slots(int multiplier);
    logic [FOLD-1:0] slots;
    slots = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      slots[c] = term_at(multiplier, c) == 0;
    end
    return slots;
  endfunction

  function automatic logic [FOLD-1:0] subtract_slots(int multiplier);
    logic [FOLD-1:0] slots;
    slots = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      slots[c] = subtract_of(component_at(multiplier, c), term_at(multiplier, c));
    end
    return slots;
  endfunction

  function automatic int owner_of(int component);
    int owner;
    owner = 0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (bin_component(m, 0) == component || bin_component(m, 1) == component) begin
        owner = m;
      end
    end
    return owner;
  endfunction

  function automatic int last_slot_of(int component);
    int multiplier;
    multiplier = owner_of(component);
    return bin_component(multiplier, 0) == component ? size_of(component) - 1 : slots_of(multiplier) - 1;
  endfunction

  // UNIT CLOCK
  logic unit_clock;
  logic [STAGES-1:0] stage;              // stage[t] high in cycle t + 1 after y_valid
  logic [TICKS-1:0] tick;                // data elements only: tick[t] high in cycle t + 3 after y_valid
  logic read_word0;
  logic read_word1;
  logic load_factor;
  logic [1:0] buffer_count;
  logic busy;

  assign busy = (|stage) | (|tick) | z_valid | read_word1 | load_factor | (buffer_count != 2'd0);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (y_valid | fac_write_valid | busy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // ELEMENT PIPELINE
  logic tag_clock;
  element_tag_t tag_stage;
  logic [191:0] y_stage;
  logic data_start;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (y_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_stage <= y_tag;
    y_stage <= y_data;
  end

  assign data_start = stage[1] && !tag_stage.rs;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      stage <= '0;
      tick <= '0;
      z_valid <= 1'b0;
    end else begin
      stage <= {stage[STAGES-2:0], y_valid};
      tick <= {tick[TICKS-2:0], data_start};
      z_valid <= stage[STAGES-1];
    end
  end

  // FACTOR MEMORY
  // A data element whose bank and subband differ from the factor register reads both FAC
  // words in its first two cycles; the register loads in cycle 3, when the previous element
  // has finished with it. Buffered broadcast writes take the other cycles.
  logic factor_valid;
  logic [6:0] factor_key;                // bank and subband held in the factor register
  logic [6:0] element_key;
  logic buffer_write;
  logic [7:0] buffer_address [2];
  logic [127:0] buffer_data [2];
  logic buffer_read_pointer;
  logic buffer_write_pointer;
  logic fac_clock;
  logic fac_enable;
  logic [7:0] fac_address;
  logic [127:0] fac_read_data;

  assign element_key = {y_tag.slot[0], y_tag.subband};
  assign read_word0 = y_valid && !y_tag.rs && !(factor_valid && factor_key == element_key);
  assign buffer_write = buffer_count != 2'd0 && !read_word0 && !read_word1 && reset_n;

  always_comb begin
    if (read_word0) begin
      fac_address = {element_key, 1'b0};
    end else if (read_word1) begin
      fac_address = {factor_key, 1'b1};
    end else begin
      fac_address = buffer_address[buffer_read_pointer];
    end
  end

  assign fac_enable = read_word0 || read_word1 || buffer_write;

  clock_gate u_fac_gate (
    .clk         (clk),
    .enable      (fac_enable),
    .test_enable (scan_en),
    .gated_clk   (fac_clock)
  );

  sram_256x128 u_fac (
    .clk        (fac_clock),
    .enable     (fac_enable),
    .write      (buffer_write),
    .address    (fac_address),
    .write_data (buffer_data[buffer_read_pointer]),
    .read_data  (fac_read_data)
  );

  // A write into the subband held in the factor register makes the register stale.
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      read_word1 <= 1'b0;
      load_factor <= 1'b0;
      factor_valid <= 1'b0;
    end else begin
      read_word1 <= read_word0;
      load_factor <= read_word1;
      if (read_word0) begin
        factor_valid <= 1'b1;
      end else if (buffer_write && buffer_address[buffer_read_pointer][7:1] == factor_key) begin
        factor_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (read_word0) begin
      factor_key <= element_key;
    end
  end

  // WRITE BUFFER
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      buffer_count <= 2'd0;
      buffer_read_pointer <= 1'b0;
      buffer_write_pointer <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(fac_write_valid) - 2'(buffer_write);
      if (fac_write_valid) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (buffer_write) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic entry_clock;
    logic [7:0] entry_address;
    logic [127:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((fac_write_valid && buffer_write_pointer == 1'(i)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_address <= fac_write_address;
      entry_data <= fac_write_data;
    end

    assign buffer_address[i] = entry_address;
    assign buffer_data[i] = entry_data;
  end

  // FACTOR REGISTER
  logic word0_clock;
  logic factor_clock;
  logic [127:0] word0;
  logic [FACTOR_W*FIELDS-1:0] factor;

  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (read_word1 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (word0_clock)
  );

  always_ff @(posedge word0_clock) begin
    word0 <= fac_read_data;
  end

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (load_factor || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    factor <= {fac_read_data, word0};
  end

  // ARRAY INPUTS
  // The array reads y from cycle 3 to FOLD + 2, past the next element's y_valid, so data
  // elements copy it once more.
  logic array_clock;
  logic [191:0] y_array;
  logic [3:0] array_layers;

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (data_start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (array_clock)
  );

  always_ff @(posedge array_clock) begin
    y_array <= y_stage;
    array_layers <= tag_stage.layers;
  end

  // MULTIPLIER LANES
  logic [SUM_WIDTH-1:0] sum [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_lane
    localparam int SLOTS = slots_of(m);
    localparam logic [FOLD-1:0] FIRST_SLOTS = first_slots(m);
    localparam logic [FOLD-1:0] SUBTRACT_SLOTS = subtract_slots(m);

    logic [SLOTS-1:0] select;
    logic [SLOTS-1:0] slot_needed;
    logic [FACTOR_W-1:0] factor_next;
    logic [CHAIN_W-1:0] y_next;
    logic operand_enable;
    logic operand_clock;
    logic [FACTOR_W-1:0] operand_factor;
    logic [CHAIN_W-1:0] operand_y;
    logic operand_subtract;
    logic operand_loaded;
    logic product_loaded;
    logic product_clock;
    logic [SUM_WIDTH-1:0] product_sum;
    logic [SUM_WIDTH-1:0] product_carry;

    always_ff @(posedge unit_clock) begin
      if (!reset_n) begin
        select <= '0;
        operand_loaded <= 1'b0;
        product_loaded <= 1'b0;
      end else begin
        select <= {select[SLOTS-2:0], data_start};
        operand_loaded <= operand_enable;
        product_loaded <= operand_loaded;
      end
    end

    // A product is needed when both of its layers are active; the others are zero.
    logic [SLOTS-1:0][FACTOR_W-1:0] factor_choice;
    logic [SLOTS-1:0][CHAIN_W-1:0] y_choice;

    for (genvar c = 0; c < SLOTS; c++) begin : g_slot
      localparam int COMPONENT = component_at(m, c);
      localparam int TERM = term_at(m, c);

      assign factor_choice[c] = {FACTOR_W{select[c]}} & factor[FACTOR_W*field_of(COMPONENT, TERM) +: FACTOR_W];
      assign y_choice[c] = {CHAIN_W{select[c]}} & y_array[CHAIN_W*y_index(COMPONENT, TERM) +: CHAIN_W];
      assign slot_needed[c] = array_layers[COMPONENT/2] && array_layers[column_of(COMPONENT, TERM)];
    end

    always_comb begin
      factor_next = '0;
      y_next = '0;
      for (int c = 0; c < SLOTS; c++) begin
        factor_next |= factor_choice[c];
        y_next |= y_choice[c];
      end
    end

    assign operand_enable = |(select & slot_needed);

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_enable || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      operand_factor <= factor_next;
      operand_y <= y_next;
      operand_subtract <= |(select & SUBTRACT_SLOTS[SLOTS-1:0]);
    end

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (operand_loaded || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    booth_multiplier #(
      .MULTIPLICAND_WIDTH (CHAIN_W),
      .MULTIPLIER_WIDTH   (FACTOR_W),
      .OUTPUT_WIDTH       (SUM_WIDTH)
    ) u_multiplier (
      .clk          (product_clock),
      .multiplicand (operand_y),
      .multiplier   (operand_factor),
      .negate       (operand_subtract),
      .sum          (product_sum),
      .carry        (product_carry)
    );

    // ACCUMULATION
    // A product that is not needed adds nothing. The first flag is registered one cycle
    // ahead to keep it off the adder path.
    logic sum_clock;
    logic [SUM_WIDTH-1:0] accumulator;
    logic first;
    logic [SUM_WIDTH-1:0] keep;
    logic [SUM_WIDTH-1:0] base;

    always_ff @(posedge unit_clock) begin
      if (!reset_n) begin
        first <= 1'b0;
      end else begin
        first <= |(tick[FOLD:1] & FIRST_SLOTS);
      end
    end

    assign keep = {SUM_WIDTH{product_loaded}};
    assign base = first ? ROUND_HALF : accumulator;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      ((|tick[SLOTS+1:2]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      accumulator <= base + (keep & product_sum) + (keep & product_carry);
    end

    assign sum[m] = accumulator;
  end

  // OUTPUT COMPONENTS
  // A data element's component loads as it completes, from round(., 14) and saturation of
  // the owner's sum. Reference-signal elements load y in cycle 7, after the previous
  // element's last component and before the next element's first. Components of inactive
  // layers are not clocked; the output is masked with the tag instead.
  logic rs_load;
  logic [3:0] output_layers;

  assign rs_load = stage[5] && tag_stage.rs;

  always_ff @(posedge unit_clock) begin
    if (stage[4]) begin
      output_layers <= tag_stage.layers;
    end
  end

  for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
    localparam int OWNER = owner_of(k);
    localparam int LAST_SLOT = last_slot_of(k);

    logic component_clock;
    logic [SUM_WIDTH-WHITEN_SHIFT-1:0] rounded;
    logic overflow;
    logic [CHAIN_W-1:0] saturated;
    logic [CHAIN_W-1:0] value;

    assign rounded = sum[OWNER][SUM_WIDTH-1:WHITEN_SHIFT];
    assign overflow = rounded[SUM_WIDTH-WHITEN_SHIFT-1:CHAIN_W-1] != {(SUM_WIDTH-WHITEN_SHIFT-CHAIN_W+1){rounded[CHAIN_W-1]}};
    assign saturated = overflow ? {rounded[SUM_WIDTH-WHITEN_SHIFT-1], {(CHAIN_W-1){!rounded[SUM_WIDTH-WHITEN_SHIFT-1]}}} : rounded[CHAIN_W-1:0];

    clock_gate u_component_gate (
      .clk         (clk),
      .enable      (((tick[LAST_SLOT+3] || rs_load) && output_layers[k/2]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (component_clock)
    );

    always_ff @(posedge component_clock) begin
      value <= rs_load ? y_stage[CHAIN_W*k +: CHAIN_W] : saturated;
    end

    assign z_data[CHAIN_W*k +: CHAIN_W] = {CHAIN_W{z_tag.layers[k/2]}} & value;
  end

  // OUTPUT TAG
  logic output_tag_clock;

  clock_gate u_output_tag_gate (
    .clk         (clk),
    .enable      (stage[5] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_tag_clock)
  );

  always_ff @(posedge output_tag_clock) begin
    z_tag <= tag_stage;
  end

endmodule
