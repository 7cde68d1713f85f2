// Covariance of the chain sums per subband at the tail, and its readout to the root.
module cov_unit
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         tail,

  // TAIL CHAIN SUMS
  input  logic         sum_valid,
  input  logic [1:0]   sum_layer,
  input  logic [47:0]  sum_data,
  input  logic         sum_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  element_tag_t sum_tag,          // kind and stamp are not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  // READOUT
  output logic [63:0]  cov_data,
  output logic         cov_valid,
  input  logic         cov_ready,
  output logic         overrun
);

  // SIZES
  localparam int PRODUCTS = 32;
  localparam int MULTIPLIERS = (PRODUCTS + FOLD - 1) / FOLD;
  localparam int ENTRIES = 16;
  localparam int PRODUCT_WIDTH = 2 * CHAIN_W;
  localparam int ENTRY_WIDTH = PRODUCT_WIDTH + 1;
  localparam int TICKS = FOLD + 4;
  localparam logic [ENTRY_WIDTH-1:0] ROUND_HALF = ENTRY_WIDTH'(1) << (COV_SHIFT - 1);
  localparam logic [31:0] DUE_STAMP = 32'(READOUT_DELAY - 2);   // due flag registered a cycle later
  localparam int PENDING = 2;

  // SCHEDULE
  // Entry q is the sum of the products at positions 2q and 2q + 1. Multiplier m takes
  // positions m * FOLD to m * FOLD + FOLD - 1, in reverse order when m is odd, so that an
  // entry split between two multipliers has both products in the same cycle; the lower
  // multiplier then adds its neighbour's product. Every entry completes in slots 1 to
  // FOLD - 1, so each accumulator changes once a window, a fixed time after its element.
  function automatic int position_of(int multiplier, int slot);
    return multiplier % 2 == 0 ? multiplier * FOLD + slot : multiplier * FOLD + FOLD - 1 - slot;
  endfunction

  function automatic int slot_of(int position);
    int multiplier;
    multiplier = position / FOLD;
    return multiplier % 2 == 0 ? position - multiplier * FOLD : multiplier * FOLD + FOLD - 1 - position;
  endfunction

  function automatic logic slot_valid(int multiplier, int slot);
    return position_of(multiplier, slot) < PRODUCTS;
  endfunction

  function automatic int slots_of(int multiplier);
    int slots;
    slots = 0;
    for (int c = 0; c < FOLD; c++) begin
      if (position_of(multiplier, c) < PRODUCTS) begin
        slots = c + 1;
      end
    end
    return slots;
  endfunction

  // (i, j) of the off-diagonal entries: (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
  function automatic int row_one(int position);
    int entry;
    int pair;
    entry = position / 2;
    pair = (entry - 4) / 2;
    return entry < 4 ? entry : (pair < 1 ? 1 : (pair < 3 ? 2 : 3));
  endfunction

  function automatic int row_two(int position);
    int entry;
    int pair;
    int row;
    entry = position / 2;
    pair = (entry - 4) / 2;
    row = row_one(position);
    return entry < 4 ? entry : pair - row * (row - 1) / 2;
  endfunction

  // diagonal: re*re + im*im; real: re*re + im*im; imaginary: im*re - re*im
  function automatic int operand_one(int position);
    int entry;
    entry = position / 2;
    if (entry < 4 || entry % 2 == 0) begin
      return 2 * row_one(position) + position % 2;
    end
    return 2 * row_one(position) + 1 - position % 2;
  endfunction

  function automatic int operand_two(int position);
    return 2 * row_two(position) + position % 2;
  endfunction

  function automatic logic subtract_of(int position);
    return position / 2 >= 4 && (position / 2) % 2 == 1 && position % 2 == 1;
  endfunction

  function automatic logic own_pair(int position);
    return (position ^ 1) / FOLD == position / FOLD;
  endfunction

  // slots that start an entry on this multiplier (a split entry starts and ends at once)
  function automatic logic [FOLD-1:0] first_slots(int multiplier);
    logic [FOLD-1:0] slots;
    slots = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      if (!slot_valid(multiplier, c)) begin
        slots[c] = 1'b0;
      end else if (own_pair(position_of(multiplier, c))) begin
        slots[c] = c < slot_of(position_of(multiplier, c) ^ 1);
      end else begin
        slots[c] = (position_of(multiplier, c) ^ 1) / FOLD > multiplier;
      end
    end
    return slots;
  endfunction

  // slots whose product belongs to this multiplier's own sum
  function automatic logic [FOLD-1:0] own_slots(int multiplier);
    logic [FOLD-1:0] slots;
    slots = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      slots[c] = slot_valid(multiplier, c) && (own_pair(position_of(multiplier, c)) || (position_of(multiplier, c) ^ 1) / FOLD > multiplier);
    end
    return slots;
  endfunction

  function automatic logic [FOLD-1:0] split_slots(int multiplier);
    logic [FOLD-1:0] slots;
    slots = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      slots[c] = slot_valid(multiplier, c) && !own_pair(position_of(multiplier, c)) && (position_of(multiplier, c) ^ 1) / FOLD > multiplier;
    end
    return slots;
  endfunction

  function automatic logic [FOLD-1:0] subtract_slots(int multiplier);
    logic [FOLD-1:0] slots;
    slots = '0;
    for (int c = 0; c < slots_of(multiplier); c++) begin
      slots[c] = slot_valid(multiplier, c) && subtract_of(position_of(multiplier, c));
    end
    return slots;
  endfunction

  // multiplier and slot at which entry q is complete
  function automatic int owner_of(int entry);
    int first;
    int second;
    first = 2 * entry;
    second = first + 1;
    return first / FOLD < second / FOLD ? first / FOLD : second / FOLD;
  endfunction

  function automatic int done_slot_of(int entry);
    int first;
    int second;
    first = slot_of(2 * entry);
    second = slot_of(2 * entry + 1);
    return first > second ? first : second;
  endfunction

  function automatic logic [COV_W-1:0] saturate(logic [COV_W+1:0] value);
    if (value[COV_W+1:COV_W-1] == 3'b000 || value[COV_W+1:COV_W-1] == 3'b111) begin
      return value[COV_W-1:0];
    end
    return {value[COV_W+1], {(COV_W-1){!value[COV_W+1]}}};
  endfunction

  // UNIT CLOCK
  logic unit_clock;
  logic [3:0] start;                     // start[t] high t + 1 cycles after an element's first beat
  logic [TICKS-1:0] tick;                // tick[t] high t + 5 cycles after the first beat
  logic [PENDING-1:0] pending_valid;     // filled from entry 0
  logic waiting_valid;
  logic fresh;
  logic writeback_capture;               // COV1 old word registered, COV0 old word read
  logic writeback_high;                  // COV1 sums registered, COV0 old word registered
  logic writeback_low;                   // COV1 written, COV0 sums registered
  logic writeback_last;                  // COV0 written
  logic busy;

  assign busy = (|start) | (|tick) | writeback_high | writeback_low | writeback_last | pending_valid[0] | cov_valid | waiting_valid | fresh | overrun;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      ((tail && sum_valid) || busy || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // BEATS
  // The first beat of an element is the one of its lowest active layer. The products start
  // after the last possible beat (rank 3), from a copy of the four sums, because the next
  // element's beats may arrive while the products are still running.
  logic first_beat;
  logic [3:0] lower_layers;
  logic [CHAIN_W*8-1:0] beat;
  logic [CHAIN_W*8-1:0] sums;
  logic sums_clock;

  assign lower_layers = 4'((1 << sum_layer) - 1);
  assign first_beat = sum_valid && (sum_tag.layers & lower_layers) == 4'd0;

  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic beat_clock;
    logic [2*CHAIN_W-1:0] layer_sum;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((sum_valid && sum_layer == 2'(i)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      layer_sum <= sum_data;
    end

    assign beat[2*CHAIN_W*i +: 2*CHAIN_W] = layer_sum;
  end

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (start[3] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    sums <= beat;
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      start <= '0;
      tick <= '0;
    end else begin
      start <= {start[2:0], first_beat};
      tick <= {tick[TICKS-2:0], start[3]};
    end
  end

  // ELEMENT FLAGS
  // Copied along so that each copy outlives the next element's arrival.
  logic [3:0] layers_first;
  logic [3:0] layers_array;
  logic [5:0] subband_first;
  logic [5:0] subband_array;
  logic [5:0] subband_late;
  logic [2:0] flags_first;               // sb_first, sb_last, cov_first
  logic [2:0] flags_array;
  logic [2:0] flags_late;
  logic subband_start;
  logic subband_end;
  logic symbol_first;

  always_ff @(posedge unit_clock) begin
    if (first_beat) begin
      layers_first <= sum_tag.layers;
      subband_first <= sum_tag.subband;
      flags_first <= {sum_tag.sb_first, sum_tag.sb_last, sum_tag.cov_first};
    end
    if (start[3]) begin
      layers_array <= layers_first;
      subband_array <= subband_first;
      flags_array <= flags_first;
    end
    if (tick[3]) begin
      subband_late <= subband_array;
      flags_late <= flags_array;
    end
  end

  assign subband_start = flags_late[2];
  assign subband_end = flags_late[1];
  assign symbol_first = flags_late[0];

  // MULTIPLIER LANES
  logic [PRODUCT_WIDTH-1:0] product [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] product_loaded;
  logic [COV_W-1:0] accumulator [ENTRIES];    // saturated
  logic [COV_W-1:0] accumulated [MULTIPLIERS];   // saturated

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_lane
    localparam int SLOTS = slots_of(m);
    localparam logic [FOLD-1:0] FIRST_SLOTS = first_slots(m);
    localparam logic [FOLD-1:0] OWN_SLOTS = own_slots(m);
    localparam logic [FOLD-1:0] SPLIT_SLOTS = split_slots(m);
    localparam logic [FOLD-1:0] SUBTRACT_SLOTS = subtract_slots(m);

    logic [SLOTS-1:0] select;
    logic [SLOTS-1:0] slot_needed;
    logic [CHAIN_W-1:0] one_next;
    logic [CHAIN_W-1:0] two_next;
    logic operand_enable;
    logic operand_clock;
    logic [CHAIN_W-1:0] operand_one_value;
    logic [CHAIN_W-1:0] operand_two_value;
    logic operand_subtract;
    logic operand_loaded;
    logic partial_loaded;
    logic partial_clock;
    logic [PRODUCT_WIDTH-1:0] partial_sum;
    logic [PRODUCT_WIDTH-1:0] partial_carry;

    always_ff @(posedge unit_clock) begin
      if (!reset_n) begin
        select <= '0;
        operand_loaded <= 1'b0;
        partial_loaded <= 1'b0;
        product_loaded[m] <= 1'b0;
      end else begin
        select <= {select[SLOTS-2:0], start[3]};
        operand_loaded <= operand_enable;
        partial_loaded <= operand_loaded;
        product_loaded[m] <= partial_loaded;
      end
    end

    // A product is needed when both of its layers are active; the others are zero.
    logic [SLOTS-1:0][CHAIN_W-1:0] one_choice;
    logic [SLOTS-1:0][CHAIN_W-1:0] two_choice;

    // Odd lanes run backwards, so their unused slots come first.
    for (genvar c = 0; c < SLOTS; c++) begin : g_slot
      localparam int POSITION = position_of(m, c);

      if (slot_valid(m, c)) begin : g_used
        assign one_choice[c] = {CHAIN_W{select[c]}} & sums[CHAIN_W*operand_one(POSITION) +: CHAIN_W];
        assign two_choice[c] = {CHAIN_W{select[c]}} & sums[CHAIN_W*operand_two(POSITION) +: CHAIN_W];
        assign slot_needed[c] = layers_array[row_one(POSITION)] && layers_array[row_two(POSITION)];
      end else begin : g_unused
        assign one_choice[c] = '0;
        assign two_choice[c] = '0;
        assign slot_needed[c] = 1'b0;
      end
    end

    always_comb begin
      one_next = '0;
      two_next = '0;
      for (int c = 0; c < SLOTS; c++) begin
        one_next |= one_choice[c];
        two_next |= two_choice[c];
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
      operand_one_value <= one_next;
      operand_two_value <= two_next;
      operand_subtract <= |(select & SUBTRACT_SLOTS[SLOTS-1:0]);
    end

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (operand_loaded || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (partial_clock)
    );

    booth_multiplier #(
      .MULTIPLICAND_WIDTH (CHAIN_W),
      .MULTIPLIER_WIDTH   (CHAIN_W),
      .OUTPUT_WIDTH       (PRODUCT_WIDTH)
    ) u_multiplier (
      .clk          (partial_clock),
      .multiplicand (operand_one_value),
      .multiplier   (operand_two_value),
      .negate       (operand_subtract),
      .sum          (partial_sum),
      .carry        (partial_carry)
    );

    // PRODUCT
    logic product_clock;
    logic [PRODUCT_WIDTH-1:0] product_value;

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (partial_loaded || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
      product_value <= partial_sum + partial_carry;
    end

    assign product[m] = product_value;

    // ENTRY
    // The first and split flags are registered one cycle ahead to keep them off the adder path. Each lane
    // keeps its own copies: merged into one register, the first flag drove 65 loads across four lanes and set
    // the worst setup path of the layout.
    logic entry_clock;
    logic [ENTRY_WIDTH-1:0] entry_value;
    logic first;
    logic [ENTRY_WIDTH-1:0] base;
    logic [ENTRY_WIDTH-1:0] own_term;
    logic [ENTRY_WIDTH-1:0] neighbour_term;

    (* keep *) always_ff @(posedge unit_clock) begin
      if (!reset_n) begin
        first <= 1'b0;
      end else begin
        first <= |(tick[FOLD+1:2] & FIRST_SLOTS);
      end
    end

    assign base = first ? ROUND_HALF : entry_value;
    assign own_term = {ENTRY_WIDTH{product_loaded[m]}} & ENTRY_WIDTH'(signed'(product[m]));

    if (SPLIT_SLOTS != '0) begin : g_split
      logic split;

      (* keep *) always_ff @(posedge unit_clock) begin
        if (!reset_n) begin
          split <= 1'b0;
        end else begin
          split <= |(tick[FOLD+1:2] & SPLIT_SLOTS);
        end
      end

      assign neighbour_term = {ENTRY_WIDTH{split && product_loaded[m+1]}} & ENTRY_WIDTH'(signed'(product[m+1]));
    end else begin : g_no_split
      assign neighbour_term = '0;
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((|(tick[FOLD+2:3] & OWN_SLOTS)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= base + own_term + neighbour_term;
    end

    // ACCUMULATION
    // One adder per lane: in the cycle after an entry completes, its subband accumulator
    // takes round(entry, 16). The accumulator to add to, or zero at the first element of a
    // subband, is picked a cycle ahead; it last changed an element ago. The sum is saturated
    // before it is stored, to keep the saturation out of the write-back path to COV0 and COV1.
    logic pick_clock;
    logic pick;
    logic [COV_W-1:0] picked_next;
    logic [COV_W-1:0] picked;

    always_comb begin
      pick = 1'b0;
      picked_next = '0;
      for (int q = 0; q < ENTRIES; q++) begin
        pick |= owner_of(q) == m && tick[done_slot_of(q) + 3];
        picked_next |= {COV_W{owner_of(q) == m && tick[done_slot_of(q) + 3]}} & accumulator[q];
      end
    end

    clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (pick || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (pick_clock)
    );

    always_ff @(posedge pick_clock) begin
      picked <= {COV_W{!subband_start}} & picked_next;
    end

    assign accumulated[m] = saturate((COV_W+2)'(signed'(picked)) + (COV_W+2)'(signed'(entry_value[ENTRY_WIDTH-1:COV_SHIFT])));
  end

  // SUBBAND ACCUMULATORS
  for (genvar q = 0; q < ENTRIES; q++) begin : g_entry
    logic accumulator_clock;
    logic [COV_W-1:0] value;

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (tick[done_slot_of(q)+4] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
      value <= accumulated[owner_of(q)];
    end

    assign accumulator[q] = value;
  end

  // WRITE-BACK
  // COV1 and then COV0 are read ahead while the subband's last element completes. Each old
  // word is registered, and its saturated sum with the accumulators is registered in the
  // next cycle, before the next element can change an accumulator: COV1's in cycle FOLD + 4
  // of the element and COV0's one cycle later. Each sum is written one cycle after it is
  // registered, so the add does not share a cycle with the memory's setup. The readout
  // keeps off the memories meanwhile.
  logic writeback_read;                  // COV1 old word read
  logic writeback_busy;
  logic writeback_replace;               // first RS symbol: the old words are not added
  logic [5:0] writeback_subband;
  logic old_clock;
  logic [255:0] old_words;
  logic sum_clock;
  logic [255:0] write_sums;
  logic [255:0] write_data;
  logic [255:0] cov0_read_data;
  logic [255:0] cov1_read_data;

  assign writeback_read = tick[FOLD+2] && subband_end && !symbol_first;
  assign writeback_capture = tick[FOLD+3] && subband_end;
  assign writeback_busy = writeback_read || writeback_capture || writeback_high || writeback_low || writeback_last;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      writeback_high <= 1'b0;
      writeback_low <= 1'b0;
      writeback_last <= 1'b0;
    end else begin
      writeback_high <= writeback_capture;
      writeback_low <= writeback_high;
      writeback_last <= writeback_low;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (writeback_capture) begin
      writeback_subband <= subband_late;
      writeback_replace <= symbol_first;
    end
  end

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (writeback_capture || writeback_high || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (old_clock)
  );

  always_ff @(posedge old_clock) begin
    if (writeback_high) begin
      old_words <= {256{!writeback_replace}} & cov0_read_data;
    end else begin
      old_words <= {256{!symbol_first}} & cov1_read_data;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_writeback
    logic [COV_W-1:0] new_value;

    assign new_value = writeback_low ? accumulator[i] : accumulator[i+8];
    assign write_sums[COV_W*i +: COV_W] = saturate((COV_W+2)'(signed'(new_value)) + (COV_W+2)'(signed'(old_words[COV_W*i +: COV_W])));
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (writeback_high || writeback_low || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    write_data <= write_sums;
  end

  // READOUT SCHEDULE
  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_DATA = 2'd1;
  localparam logic [1:0] BEAT_STATUS = 2'd2;

  logic final_beat;
  logic [4:0] cycle_count;
  logic [4:0] pending_due [PENDING];
  logic [7:0] pending_slot [PENDING];
  logic [6:0] pending_count [PENDING];
  logic [PENDING-1:0] pending_overrun;
  logic [PENDING-1:0] kept_valid;
  logic [4:0] kept_due [PENDING];
  logic [7:0] kept_slot [PENDING];
  logic [6:0] kept_count [PENDING];
  logic [PENDING-1:0] kept_overrun;
  logic [PENDING-1:0] place;
  logic pending_clock;
  logic overrun_seen;
  logic due;                             // head entry due, registered
  logic due_overrun;

  assign final_beat = sum_valid && sum_last && sum_tag.cov_final && sum_tag.sb_last && {1'b0, sum_tag.subband} == sum_tag.sb_count - 7'd1;
  assign overrun_seen = sum_valid && sum_last && sum_tag.sb_last;
  assign due_overrun = pending_overrun[0] || overrun_seen;

  // Each final write-back queues its readout, due READOUT_DELAY - 1 cycles later, so the
  // queue empties in order. Between two elements that end a subband come at least eleven
  // pairings, which the processing window spreads over 2 FOLD cycles or more, so no more
  // than two readouts are queued at once.
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  // entries left after the due one moves on
  always_comb begin
    for (int i = 0; i < PENDING - 1; i++) begin
      kept_valid[i] = due ? pending_valid[i+1] : pending_valid[i];
      kept_due[i] = due ? pending_due[i+1] : pending_due[i];
      kept_slot[i] = due ? pending_slot[i+1] : pending_slot[i];
      kept_count[i] = due ? pending_count[i+1] : pending_count[i];
      kept_overrun[i] = due ? pending_overrun[i+1] : pending_overrun[i];
    end
    kept_valid[PENDING-1] = !due && pending_valid[PENDING-1];
    kept_due[PENDING-1] = pending_due[PENDING-1];
    kept_slot[PENDING-1] = pending_slot[PENDING-1];
    kept_count[PENDING-1] = pending_count[PENDING-1];
    kept_overrun[PENDING-1] = pending_overrun[PENDING-1];
  end

  // a new readout goes behind them
  assign place[0] = final_beat && !kept_valid[0];

  for (genvar i = 1; i < PENDING; i++) begin : g_place
    assign place[i] = final_beat && !kept_valid[i] && kept_valid[i-1];
  end

  // Every write-back overruns the readouts queued before it. The due flag is registered to
  // keep the compare off the paths to the port and the memories; a new entry is never due
  // in the next cycle, so only the kept head is compared.
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      pending_valid <= '0;
      pending_overrun <= '0;
      due <= 1'b0;
    end else begin
      due <= kept_valid[0] && kept_due[0] == cycle_count;
      pending_valid <= kept_valid | place;
      pending_overrun <= ~place & (kept_overrun | {PENDING{overrun_seen}});
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (final_beat || due || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    for (int i = 0; i < PENDING; i++) begin
      if (place[i]) begin
        pending_due[i] <= cycle_count + DUE_STAMP[4:0];
        pending_slot[i] <= sum_tag.slot;
        pending_count[i] <= sum_tag.sb_count;
      end else begin
        pending_due[i] <= kept_due[i];
        pending_slot[i] <= kept_slot[i];
        pending_count[i] <= kept_count[i];
      end
    end
  end

  // READOUT STATE
  // A readout presents from its header to its status beat; a second one that becomes due
  // meanwhile waits, and a third replaces the waiting one. A queued or waiting readout is
  // overrun like the one on the port.
  logic [1:0] beat_kind;
  logic [5:0] beat_subband;
  logic [2:0] beat_index;
  logic [7:0] current_slot;
  logic [6:0] current_count;
  logic current_overrun;
  logic [7:0] waiting_slot;
  logic [6:0] waiting_count;
  logic waiting_overrun;
  logic taken;
  logic status_taken;
  logic presenting;
  logic current_overrun_now;
  logic waiting_overrun_now;
  logic promote;
  logic start_due;
  logic last_beat_of_subband;
  logic last_subband;

  assign taken = cov_valid && cov_ready;
  assign status_taken = taken && beat_kind == BEAT_STATUS;
  assign presenting = cov_valid && !status_taken;
  assign current_overrun_now = current_overrun || (overrun_seen && presenting);
  assign waiting_overrun_now = waiting_overrun || (overrun_seen && waiting_valid);
  assign promote = status_taken && waiting_valid;
  assign start_due = due && !presenting && !promote;
  assign last_beat_of_subband = beat_index == 3'd7;
  assign last_subband = {1'b0, beat_subband} == current_count - 7'd1;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      cov_valid <= 1'b0;
      waiting_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= overrun_seen && (presenting || waiting_valid || pending_valid[0]);
      if (promote || start_due) begin
        cov_valid <= 1'b1;
      end else if (status_taken) begin
        cov_valid <= 1'b0;
      end
      if (due && (presenting || promote)) begin
        waiting_valid <= 1'b1;
      end else if (promote) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    current_overrun <= current_overrun_now;
    waiting_overrun <= waiting_overrun_now;
    if (promote) begin
      beat_kind <= BEAT_HEADER;
      current_slot <= waiting_slot;
      current_count <= waiting_count;
      current_overrun <= waiting_overrun_now;
    end else if (start_due) begin
      beat_kind <= BEAT_HEADER;
      current_slot <= pending_slot[0];
      current_count <= pending_count[0];
      current_overrun <= due_overrun;
    end else if (taken && beat_kind == BEAT_HEADER) begin
      beat_kind <= BEAT_DATA;
      beat_subband <= '0;
      beat_index <= '0;
    end else if (taken && beat_kind == BEAT_DATA) begin
      beat_index <= beat_index + 3'd1;
      if (last_beat_of_subband) begin
        beat_subband <= beat_subband + 6'd1;
      end
      if (last_beat_of_subband && last_subband) begin
        beat_kind <= BEAT_STATUS;
      end
    end
    if (due && (presenting || promote)) begin
      waiting_slot <= pending_slot[0];
      waiting_count <= pending_count[0];
      waiting_overrun <= due_overrun;
    end
  end

  // BEAT DATA
  // A data beat first presented at or after an overrun carries zero; the beat already on
  // the port keeps its value.
  logic load_beat;
  logic load_header;
  logic data_clock;
  logic [2:0] next_index;
  logic [63:0] next_data;
  logic [63:0] beat_value;

  assign load_header = promote || start_due;
  assign load_beat = load_header || (taken && beat_kind != BEAT_STATUS);
  assign next_index = beat_kind == BEAT_HEADER ? 3'd0 : beat_index + 3'd1;

  always_comb begin
    if (next_index[2]) begin
      next_data = cov1_read_data[64*next_index[1:0] +: 64];
    end else begin
      next_data = cov0_read_data[64*next_index[1:0] +: 64];
    end
  end

  always_comb begin
    if (promote) begin
      beat_value = {FRAME_SYNC, FRAME_COV_HEADER, waiting_slot, 6'd0, waiting_count, 23'd0};
    end else if (start_due) begin
      beat_value = {FRAME_SYNC, FRAME_COV_HEADER, pending_slot[0], 6'd0, pending_count[0], 23'd0};
    end else if (beat_kind == BEAT_DATA && last_beat_of_subband && last_subband) begin
      beat_value = {FRAME_SYNC, FRAME_COV_STATUS, current_slot, 35'd0, !current_overrun_now};
    end else begin
      beat_value = {64{!current_overrun_now}} & next_data;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_beat || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    cov_data <= beat_value;
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= load_beat;
    end
  end

  // COVARIANCE MEMORIES
  // The readout reads COV0[0] just before its header can be taken, COV1[sb] when data beat
  // 0 of subband sb is first presented and COV0[sb + 1] at data beat 4, so each word
  // stays on the memory output while its four beats are presented. Write-backs win the
  // ports; one during a readout always comes after the readout's overrun.
  logic readout_first;
  logic readout_cov0;
  logic readout_cov1;
  logic cov0_clock;
  logic cov1_clock;
  logic cov0_enable;
  logic cov1_enable;
  logic [5:0] cov0_address;
  logic [5:0] cov1_address;

  assign readout_first = start_due || (cov_valid && beat_kind == BEAT_STATUS && waiting_valid);
  assign readout_cov0 = readout_first || (cov_valid && fresh && beat_kind == BEAT_DATA && beat_index == 3'd4 && !last_subband);
  assign readout_cov1 = cov_valid && fresh && beat_kind == BEAT_DATA && beat_index == 3'd0;
  assign cov0_enable = (writeback_capture && !symbol_first) || writeback_last || (readout_cov0 && !writeback_busy);
  assign cov1_enable = writeback_read || writeback_low || (readout_cov1 && !writeback_busy);

  always_comb begin
    if (writeback_read || writeback_capture) begin
      cov0_address = subband_late;
      cov1_address = subband_late;
    end else if (writeback_busy) begin
      cov0_address = writeback_subband;
      cov1_address = writeback_subband;
    end else begin
      cov0_address = readout_first ? 6'd0 : beat_subband + 6'd1;
      cov1_address = beat_subband;
    end
  end

  clock_gate u_cov0_gate (
    .clk         (clk),
    .enable      (cov0_enable),
    .test_enable (scan_en),
    .gated_clk   (cov0_clock)
  );

  clock_gate u_cov1_gate (
    .clk         (clk),
    .enable      (cov1_enable),
    .test_enable (scan_en),
    .gated_clk   (cov1_clock)
  );

  sram_64x256 u_cov0 (
    .clk        (cov0_clock),
    .enable     (cov0_enable),
    .write      (writeback_last && reset_n),
    .address    (cov0_address),
    .write_data (write_data),
    .read_data  (cov0_read_data)
  );

  sram_64x256 u_cov1 (
    .clk        (cov1_clock),
    .enable     (cov1_enable),
    .write      (writeback_low && reset_n),
    .address    (cov1_address),
    .write_data (write_data),
    .read_data  (cov1_read_data)
  );

endmodule
