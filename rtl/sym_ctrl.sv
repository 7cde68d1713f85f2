// Slot timing, configuration sets, element counting and rate rules of the node.
module sym_ctrl
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // CONFIGURATION
  input  logic         apply_valid,
  input  logic [4:0]   apply_placement,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [24:0]  apply_frame,           // bits 11:9 are not used
  // verilator lint_on UNUSEDSIGNAL
  input  logic [13:0]  apply_rs_mask,
  input  logic [7:0]   apply_slot,
  input  logic         prj_valid,
  output logic         prj_write_valid,
  input  logic         clear_valid,
  output logic [92:0]  status_snapshot,

  // SLOT FRAMES
  input  logic         slot_seen,
  input  logic [7:0]   slot_number,

  // ELEMENT JUDGEMENT
  input  logic         ant_beat,              // antenna beat of the previous cycle
  output logic         element_valid,
  output logic         element_first,
  output logic         element_last,
  output logic         store_request,
  output logic         data_process,
  output element_tag_t element_tag,
  output logic [8:0]   element_prbs_last,
  output logic [3:0]   element_sb_size_last,
  input  logic         rec_paired,
  output logic         rec_process,
  output logic [7:0]   port_stamp,

  // NODE STATE
  output logic         placed,
  output logic [3:0]   position,
  output logic         head,
  output logic         tail,
  output logic         running,

  // EVENTS
  input  logic         discard,
  input  logic         overflow,
  input  logic         chain_miss,
  input  logic         chain_stray,
  input  logic         frame_abort,
  input  logic         factor_refused,
  input  logic         cov_overrun
);

  localparam int CONFIG_W = 36;

  typedef struct packed {
    logic        enable;
    logic [3:0]  layers;
    logic [3:0]  symbols_last;
    logic [13:0] rs_mask;                     // RS symbols below the symbol count
    logic [8:0]  prbs_last;
    logic [3:0]  sb_size_last;
  } frame_config_t;

  // Symbol flags {rs, first RS symbol, last RS symbol} of one symbol
  function automatic logic [2:0] symbol_flags(input logic [13:0] rs_mask, input logic [3:0] index);
    logic [13:0] below;
    logic [13:0] above;
    logic        rs;
    below = (14'd1 << index) - 14'd1;
    above = ~((14'd2 << index) - 14'd1);
    rs = rs_mask[index];
    return {rs, rs & ~|(rs_mask & below), rs & ~|(rs_mask & above)};
  endfunction

  // PLACEMENT
  logic [5:0] placement;                      // {placed, tail, position}

  gated_register #(
    .WIDTH (6)
  ) u_placement (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (apply_valid),
    .d       ({1'b1, apply_placement}),
    .q       (placement)
  );

  assign placed = placement[5];
  assign position = placement[3:0];
  assign head = placed && position == 4'd0;
  assign tail = placed && placement[4];

  // PENDING SET
  frame_config_t apply_config;
  logic [13:0]   symbol_range;
  logic          pending_valid;
  logic [7:0]    pending_slot;
  frame_config_t pending_config;

  assign symbol_range = (14'd1 << apply_frame[19:16]) - 14'd1;

  assign apply_config.enable = apply_frame[24];
  assign apply_config.layers = apply_frame[23:20];
  assign apply_config.symbols_last = apply_frame[19:16] - 4'd1;
  assign apply_config.rs_mask = apply_rs_mask & symbol_range;
  assign apply_config.prbs_last = apply_frame[8:0] - 9'd1;
  assign apply_config.sb_size_last = apply_frame[15:12] - 4'd1;

  gated_register #(
    .WIDTH (CONFIG_W + 8)
  ) u_pending (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (apply_valid),
    .d       ({apply_slot, apply_config}),
    .q       ({pending_slot, pending_config})
  );

  // SUBBAND COUNT
  // ceil(prbs / sb_size) by restoring division, one quotient bit a cycle after APPLY. Software
  // sends APPLY at least a slot ahead, so the count is ready long before the set is used.
  logic [8:0] quotient;
  logic [3:0] remainder;
  logic [3:0] division_steps;
  logic [4:0] remainder_trial;
  logic       quotient_bit;
  logic       division_clk;

  assign remainder_trial = {remainder, quotient[8]};
  assign quotient_bit = remainder_trial > {1'b0, pending_config.sb_size_last};

  clock_gate u_division_gate (
    .clk         (clk),
    .enable      (apply_valid || division_steps != 4'd0 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (division_clk)
  );

  always_ff @(posedge division_clk) begin
    if (!reset_n) begin
      division_steps <= 4'd0;
      quotient <= 9'd0;
    end else if (apply_valid) begin
      division_steps <= 4'd9;
      quotient <= apply_frame[8:0] + {5'd0, apply_config.sb_size_last};
      remainder <= 4'd0;
    end else begin
      division_steps <= division_steps - 4'd1;
      quotient <= {quotient[7:0], quotient_bit};
      if (quotient_bit) begin
        remainder <= 4'(remainder_trial - {1'b0, pending_config.sb_size_last} - 5'd1);
      end else begin
        remainder <= remainder_trial[3:0];
      end
    end
  end

  // SLOT START
  logic       slot_due;
  logic [7:0] start_slot;
  logic       element_start;
  logic       pending_match;
  logic       take_pending;

  frame_timer u_slot_timer (
    .clk       (clk),
    .reset_n   (reset_n),
    .seen      (slot_seen && placed),
    .seen_slot (slot_number),
    .position  (position),
    .taken     (element_start),
    .due       (slot_due),
    .slot      (start_slot)
  );

  assign element_start = ant_beat && slot_due;
  assign take_pending = element_start && pending_match;

  // The match trails a new pending set by a cycle, which APPLY's lead of a slot covers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_match <= 1'b0;
    end else begin
      pending_match <= pending_valid && pending_slot == start_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (apply_valid) begin
      pending_valid <= 1'b1;
    end else if (take_pending) begin
      pending_valid <= 1'b0;
    end
  end

  // ACTIVE SET
  logic [7:0]    active_slot;
  frame_config_t active_config;
  logic [6:0]    active_sb_count;
  logic          enable_now;                  // fields of the set that judges the element in hand
  logic [3:0]    layers_now;
  logic [13:0]   rs_mask_now;
  logic [6:0]    sb_count_now;

  gated_register #(
    .WIDTH (CONFIG_W + 15)
  ) u_active (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (take_pending),
    .d       ({pending_slot, pending_config, quotient[6:0]}),
    .q       ({active_slot, active_config, active_sb_count})
  );

  assign enable_now = take_pending ? pending_config.enable : active_config.enable;
  assign layers_now = take_pending ? pending_config.layers : active_config.layers;
  assign rs_mask_now = take_pending ? pending_config.rs_mask : active_config.rs_mask;
  assign sb_count_now = take_pending ? quotient[6:0] : active_sb_count;

  // SLOT PROGRESS
  logic       in_slot;                        // elements of the slot remain
  logic [7:0] current_slot;
  logic [3:0] symbol_index;
  logic [2:0] symbol_state;                   // flags of the current symbol
  logic [2:0] start_flags;
  logic [2:0] flags_now;
  logic [3:0] next_symbol;
  logic       slot_last;
  logic [5:0] subband;
  logic       subband_first;
  logic       subband_last;
  logic       symbol_last;

  assign element_valid = element_start ? enable_now : ant_beat && running && in_slot;
  assign start_flags = symbol_flags(rs_mask_now, 4'd0);
  assign flags_now = element_start ? start_flags : symbol_state;

  // The count limits matter only at the end of a PRB, never at a slot's first element, so the
  // counter reads the active set even in the cycle that replaces it
  element_position u_ant_position (
    .clk           (clk),
    .reset_n       (reset_n),
    .restart       (element_start),
    .advance       (element_valid),
    .prbs_last     (active_config.prbs_last),
    .sb_size_last  (active_config.sb_size_last),
    .subband       (subband),
    .subband_first (subband_first),
    .subband_last  (subband_last),
    .symbol_last   (symbol_last)
  );

  assign element_first = element_valid && subband_first && subband == 6'd0;
  assign element_last = element_valid && symbol_last;
  assign slot_last = element_last && symbol_index == active_config.symbols_last;
  assign next_symbol = element_start ? 4'd0 : symbol_index + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      in_slot <= 1'b0;
    end else if (element_start) begin
      running <= enable_now;
      in_slot <= 1'b1;
    end else if (slot_last) begin
      in_slot <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_slot <= 8'd0;
      symbol_index <= 4'd0;
      symbol_state <= 3'd0;
    end else if (element_start || element_last) begin
      current_slot <= element_start ? start_slot : current_slot;
      symbol_index <= next_symbol;
      symbol_state <= element_start ? start_flags : symbol_flags(active_config.rs_mask, next_symbol);
    end
  end

  // RATE RULES
  // The processing window also enforces the reconstruction rate, because every accepted
  // reconstruction element is a processed one.
  logic [3:0] ant_wait;
  logic [3:0] window_wait;
  logic       ant_open;
  logic       window_open;
  logic       data_candidate;
  logic       ant_drop;
  logic       data_drop;
  logic       rec_drop;

  assign ant_open = ant_wait == 4'd0;
  assign window_open = window_wait == 4'd0;

  assign ant_drop = element_valid && !ant_open;
  assign store_request = element_valid && ant_open && flags_now[2];
  assign data_candidate = element_valid && ant_open && !flags_now[2];
  assign data_process = data_candidate && window_open;
  assign data_drop = data_candidate && !window_open;
  assign rec_process = rec_paired && window_open && !data_process;
  assign rec_drop = rec_paired && !rec_process;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ant_wait <= 4'd0;
      window_wait <= 4'd0;
    end else begin
      if (store_request || data_process) begin
        ant_wait <= 4'(FOLD - 1);
      end else if (!ant_open) begin
        ant_wait <= ant_wait - 4'd1;
      end
      if (data_process || rec_process) begin
        window_wait <= 4'(FOLD - 1);
      end else if (!window_open) begin
        window_wait <= window_wait - 4'd1;
      end
    end
  end

  // ELEMENT TAG
  // Reset one count behind, so that in the judge cycle the count names the element's port cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_stamp <= 8'hFF;
    end else begin
      port_stamp <= port_stamp + 8'd1;
    end
  end

  assign element_tag.rs = flags_now[2];
  assign element_tag.slot = element_start ? start_slot : current_slot;
  assign element_tag.subband = subband;
  assign element_tag.sb_first = subband_first;
  assign element_tag.sb_last = subband_last;
  assign element_tag.layers = layers_now;
  assign element_tag.cov_first = flags_now[1];
  assign element_tag.cov_final = flags_now[0];
  assign element_tag.sb_count = sb_count_now;
  assign element_tag.stamp = port_stamp;

  assign element_prbs_last = take_pending ? pending_config.prbs_last : active_config.prbs_last;
  assign element_sb_size_last = take_pending ? pending_config.sb_size_last : active_config.sb_size_last;

  // PROJECTION WRITES
  // An element enters the projection 4 cycles after its port cycle and, on a miss, reads its four
  // PRJ rows in the 4 cycles after that. A write clears both coefficient halves and takes the PRJ
  // port, so after a slot start S it waits until port cycle S + 9. That also covers a
  // reconstruction in cycle S itself, which is judged with the old slot's running state. The start
  // is judged in cycle S + 1, so the count runs PRJ_SETTLE cycles from there.
  localparam int PROJ_ENTRY = 4;
  localparam int PRJ_ROWS = 4;
  localparam int PRJ_SETTLE = PROJ_ENTRY + PRJ_ROWS - 1;

  logic [2:0] prj_settle;                     // cycles left before PRJ may be written
  logic       prj_accepted;
  logic       prj_waiting;                    // accepted word held until the count runs out
  logic       prj_refused;

  assign prj_accepted = prj_valid && !active_config.enable;
  assign prj_refused = prj_valid && active_config.enable;
  assign prj_write_valid = (prj_accepted || prj_waiting) && prj_settle == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prj_settle <= 3'd0;
      prj_waiting <= 1'b0;
    end else begin
      if (element_start) begin
        prj_settle <= 3'(PRJ_SETTLE);
      end else if (prj_settle != 3'd0) begin
        prj_settle <= prj_settle - 3'd1;
      end
      prj_waiting <= (prj_accepted || prj_waiting) && !prj_write_valid;
    end
  end

  // FLAGS AND COUNTERS
  logic [8:0]  flag_events;
  logic [8:0]  flag_events_q;
  logic [8:0]  flags;
  logic [1:0]  drop_increment;
  logic [15:0] count_drop;
  logic [15:0] count_miss;
  logic [15:0] count_stray;
  logic [15:0] count_discard;

  assign drop_increment = {1'b0, ant_drop || data_drop} + {1'b0, rec_drop};

  assign flag_events = {overflow, discard, cov_overrun, prj_refused, factor_refused, frame_abort,
                        chain_stray, chain_miss, drop_increment != 2'd0};

  // Events are registered first, as the counters do, since several come from across the die
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_events_q <= 9'd0;
    end else begin
      flag_events_q <= flag_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_valid) begin
      flags <= 9'd0;
    end else begin
      flags <= flags | flag_events_q;
    end
  end

  event_counter u_count_drop (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clear_valid),
    .increment (drop_increment),
    .count     (count_drop)
  );

  event_counter u_count_miss (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clear_valid),
    .increment ({1'b0, chain_miss}),
    .count     (count_miss)
  );

  event_counter u_count_stray (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clear_valid),
    .increment ({1'b0, chain_stray}),
    .count     (count_stray)
  );

  event_counter u_count_discard (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clear_valid),
    .increment ({1'b0, discard}),
    .count     (count_discard)
  );

  // STATUS
  assign status_snapshot = {count_discard, count_stray, count_miss, count_drop, flags,
                            placed, running, active_config.enable, pending_valid, pending_slot,
                            active_slot};

endmodule
