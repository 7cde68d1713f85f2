// Reference-sample store, reconstruction pairing and the element feed of the projection.
module sample_buf
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // PORTS
  input  logic [127:0] ant_data,
  input  logic         ant_valid,
  input  logic [127:0] rec_data,
  input  logic         rec_valid,
  output logic         ant_beat,

  // ELEMENT JUDGEMENT
  input  logic         element_valid,
  input  logic         element_first,
  input  logic         element_last,
  input  logic         store_request,
  input  logic         data_process,
  input  element_tag_t element_tag,
  input  logic [8:0]   element_prbs_last,
  input  logic [3:0]   element_sb_size_last,
  output logic         rec_paired,
  input  logic         rec_process,
  input  logic [7:0]   port_stamp,
  input  logic         running,
  input  logic         placed,
  input  logic [3:0]   position,

  // MARK FRAMES
  input  logic         rsmark_seen,
  input  logic [7:0]   rsmark_slot,

  // EVENTS
  output logic         discard,
  output logic         overflow,

  // PROJECTION FEED
  output logic         elem_valid,
  output logic [135:0] elem_x,
  output element_tag_t elem_tag
);

  localparam int DESCRIPTOR_W = 43;
  localparam int TAG_W = 38;

  typedef struct packed {
    logic [7:0] slot;
    logic [8:0] start;                        // SMP pointer of the first sample
    logic [8:0] prbs_last;
    logic [3:0] sb_size_last;
    logic [3:0] layers;
    logic [6:0] sb_count;
    logic       cov_first;
    logic       cov_final;
  } descriptor_t;

  // PORT REGISTERS
  logic         rec_beat;
  logic [127:0] ant_data_q;
  logic [127:0] rec_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ant_beat <= 1'b0;
      rec_beat <= 1'b0;
    end else begin
      ant_beat <= ant_valid;
      rec_beat <= rec_valid;
    end
  end

  gated_register #(
    .WIDTH      (128),
    .RESETTABLE (1'b0)
  ) u_ant_data (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (ant_valid),
    .d       (ant_data),
    .q       (ant_data_q)
  );

  gated_register #(
    .WIDTH      (128),
    .RESETTABLE (1'b0)
  ) u_rec_data (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (rec_valid),
    .d       (rec_data),
    .q       (rec_data_q)
  );

  // UNIT CLOCK
  logic unit_clk;
  logic write_pending;
  logic process_valid;
  logic residual_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (ant_beat || rec_beat || write_pending || process_valid || residual_valid ||
                  elem_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // DESCRIPTOR QUEUE
  // Only the newest descriptor can still take samples. A descriptor whose symbol is complete and
  // whose samples are all paired is dropped at the next clocked cycle; until then every decision
  // looks past it.
  descriptor_t descriptors [4];
  logic [1:0]  head_index;
  logic [2:0]  descriptor_count;
  logic        tail_open;
  logic        symbol_refused;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        aligned;
  logic [3:0]  at_start;                      // read pointer at an entry's first sample
  logic [1:0]  head_next;
  logic        head_done;
  logic [1:0]  live_index;

  for (genvar entry = 0; entry < 4; entry++) begin : g_at_start
    assign at_start[entry] = read_pointer == descriptors[entry].start;
  end

  assign head_next = head_index + 2'd1;

  always_comb begin
    if (descriptor_count >= 3'd2) begin
      head_done = at_start[head_next];
    end else begin
      head_done = descriptor_count == 3'd1 && !tail_open && read_pointer == write_pointer;
    end
  end

  assign live_index = head_index + {1'b0, head_done};

  // RECONSTRUCTION MARK
  // The mark drops the leading descriptors of older slots, those 1 to 127 slots before its own
  // modulo 256, and is found when the first descriptor left is of its slot.
  logic       rec_in;
  logic       mark_seen;
  logic       mark_due;
  logic [7:0] mark_slot;
  logic [7:0] mark_slot_next;
  logic       mark_here;
  logic [3:0] slot_match;                     // by entry
  logic [3:0] slot_older;                     // by entry
  logic [3:0] present;                        // by place behind the head
  logic [3:0] stale;                          // by place
  logic [3:0] mark_hits;                      // by place
  logic [3:0] mark_first;                     // first place not stale
  logic [8:0] mark_start;                     // start of that place's descriptor
  logic [2:0] mark_offset;                    // leading stale places
  logic       mark_found;
  logic       mark_empties;                   // every descriptor is stale

  assign rec_in = rec_beat && running;
  assign mark_seen = rsmark_seen && placed;
  assign mark_here = rec_in && mark_due;

  frame_timer u_mark_timer (
    .clk       (clk),
    .reset_n   (reset_n),
    .seen      (mark_seen),
    .seen_slot (rsmark_slot),
    .position  (position),
    .taken     (mark_here),
    .due       (mark_due),
    .slot      (mark_slot)
  );

  for (genvar place = 0; place < 4; place++) begin : g_stale
    assign present[place] = descriptor_count > 3'(place);
    if (place == 0) begin : g_head
      assign stale[place] = present[place] && (head_done || slot_older[head_index]);
      assign mark_hits[place] = present[place] && !head_done && slot_match[head_index];
    end else begin : g_behind
      assign stale[place] = present[place] && slot_older[head_index + 2'(place)];
      assign mark_hits[place] = present[place] && slot_match[head_index + 2'(place)];
    end
  end

  always_comb begin
    casez (stale)
      4'b???0: mark_offset = 3'd0;
      4'b??01: mark_offset = 3'd1;
      4'b?011: mark_offset = 3'd2;
      4'b0111: mark_offset = 3'd3;
      default: mark_offset = 3'd4;
    endcase
  end

  assign mark_first = ~stale & {stale[2:0] == 3'b111, stale[1:0] == 2'b11, stale[0], 1'b1};
  assign mark_empties = (stale | ~present) == 4'b1111;
  assign mark_found = (mark_hits & mark_first) != 4'd0;

  always_comb begin
    mark_start = '0;
    for (int place = 0; place < 4; place++) begin
      mark_start |= {9{mark_first[place]}} & descriptors[head_index + 2'(place)].start;
    end
  end

  // PAIRING
  logic       moved;                          // the mark drops stale descriptors
  logic       tail_dropped;                   // the open descriptor among them
  logic [1:0] mark_index;
  logic [1:0] pair_index;
  logic [2:0] dropped;                        // descriptors leaving the front
  logic [8:0] mark_pointer;
  logic [8:0] pair_pointer;
  logic       aligned_now;
  logic       symbol_open;
  logic       stored;

  assign mark_index = head_index + mark_offset[1:0];
  assign moved = mark_here && mark_offset != {2'b00, head_done};
  assign tail_dropped = mark_here && mark_empties && tail_open;
  assign pair_index = moved ? mark_index : live_index;
  assign dropped = moved ? mark_offset : {2'b00, head_done};

  // A sample of a dropped open symbol stored in the mark's cycle is skipped as well
  assign mark_pointer = mark_empties ? write_pointer + {8'd0, stored && symbol_open} : mark_start;
  assign pair_pointer = moved ? mark_pointer : read_pointer;

  // A descriptor behind the head holds at least one sample, so the pointers differ whenever
  // the mark finds one
  assign aligned_now = mark_here ? mark_found : aligned;
  assign rec_paired = rec_in && aligned_now && read_pointer != write_pointer;
  assign discard = rec_in && !rec_paired;

  // STORING
  logic       refused_now;
  logic       smp_full;
  logic       queue_full;
  logic       new_descriptor;
  logic       create;
  logic       refuse;
  logic [1:0] create_index;

  assign symbol_open = tail_open && !element_first;
  assign refused_now = symbol_refused && !element_first;
  assign smp_full = write_pointer[7:0] == read_pointer[7:0] && write_pointer[8] != read_pointer[8];
  assign queue_full = descriptor_count == 3'd4 && !head_done;

  assign new_descriptor = store_request && !symbol_open && !refused_now;
  assign create = new_descriptor && !queue_full && !smp_full;
  assign refuse = new_descriptor && (queue_full || smp_full);
  assign stored = store_request && !refused_now && !smp_full && (symbol_open || !queue_full);
  assign overflow = store_request && !stored;

  assign create_index = head_index + descriptor_count[1:0];

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      head_index <= 2'd0;
      descriptor_count <= 3'd0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      aligned <= 1'b0;
      tail_open <= 1'b0;
      symbol_refused <= 1'b0;
    end else begin
      head_index <= pair_index;
      descriptor_count <= descriptor_count - dropped + {2'b00, create};
      write_pointer <= write_pointer + {8'd0, stored};
      if (rec_in) begin
        read_pointer <= pair_pointer + {8'd0, rec_paired};
        aligned <= rec_paired;
      end
      if (element_valid) begin
        tail_open <= (symbol_open && !tail_dropped || create) && !element_last;
        symbol_refused <= (refused_now || refuse || symbol_open && tail_dropped) && !element_last;
      end else if (tail_dropped) begin
        tail_open <= 1'b0;
        symbol_refused <= 1'b1;
      end
    end
  end

  descriptor_t created;

  assign created.slot = element_tag.slot;
  assign created.start = write_pointer;
  assign created.prbs_last = element_prbs_last;
  assign created.sb_size_last = element_sb_size_last;
  assign created.layers = element_tag.layers;
  assign created.sb_count = element_tag.sb_count;
  assign created.cov_first = element_tag.cov_first;
  assign created.cov_final = element_tag.cov_final;

  for (genvar entry = 0; entry < 4; entry++) begin : g_descriptor
    gated_register #(
      .WIDTH      (DESCRIPTOR_W),
      .RESETTABLE (1'b0)
    ) u_entry (
      .clk     (unit_clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .load    (create && create_index == 2'(entry)),
      .d       (created),
      .q       (descriptors[entry])
    );
  end

  // SLOT ORDER
  // Each entry's order against the mark is registered in the cycle that the entry or the mark is
  // loaded, which keeps the subtractors off the pairing path. The flags run on the core clock, as
  // the mark timer does, since a mark header must not open the unit clock.
  function automatic logic [1:0] slot_order(input logic [7:0] slot, input logic [7:0] mark);
    logic [7:0] distance;
    distance = mark - slot;
    return {distance == 8'd0, distance != 8'd0 && !distance[7]};
  endfunction

  logic [1:0] created_order;

  assign mark_slot_next = mark_seen ? rsmark_slot : mark_slot;
  assign created_order = slot_order(created.slot, mark_slot_next);

  for (genvar entry = 0; entry < 4; entry++) begin : g_slot_order
    always_ff @(posedge clk) begin
      if (create && create_index == 2'(entry)) begin
        {slot_match[entry], slot_older[entry]} <= created_order;
      end else begin
        {slot_match[entry], slot_older[entry]} <= slot_order(descriptors[entry].slot, mark_slot_next);
      end
    end
  end

  // RECONSTRUCTION TAG
  // The tag is built in the cycle after pairing from registered pairing results, which keeps the
  // descriptor search off the counter's path. The counter consumes each result at the next
  // clocked cycle, in the same order as the pairings.
  logic         pair_taken;
  logic         pair_restart;
  logic [1:0]   pair_entry;
  logic [7:0]   pair_stamp;
  element_tag_t rs_tag;
  logic [5:0]   rs_subband;
  logic         rs_subband_first;
  logic         rs_subband_last;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      pair_taken <= 1'b0;
      pair_restart <= 1'b0;
    end else begin
      pair_taken <= rec_paired;
      pair_restart <= head_done || moved;
    end
  end

  always_ff @(posedge unit_clk) begin
    pair_entry <= pair_index;
    pair_stamp <= port_stamp;
  end

  // verilator lint_off PINCONNECTEMPTY
  element_position u_rec_position (
    .clk           (unit_clk),
    .reset_n       (reset_n),
    .restart       (pair_restart),
    .advance       (pair_taken),
    .prbs_last     (descriptors[pair_entry].prbs_last),
    .sb_size_last  (descriptors[pair_entry].sb_size_last),
    .subband       (rs_subband),
    .subband_first (rs_subband_first),
    .subband_last  (rs_subband_last),
    .symbol_last   ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign rs_tag.rs = 1'b1;
  assign rs_tag.slot = descriptors[pair_entry].slot;
  assign rs_tag.subband = rs_subband;
  assign rs_tag.sb_first = rs_subband_first;
  assign rs_tag.sb_last = rs_subband_last;
  assign rs_tag.layers = descriptors[pair_entry].layers;
  assign rs_tag.cov_first = descriptors[pair_entry].cov_first;
  assign rs_tag.cov_final = descriptors[pair_entry].cov_final;
  assign rs_tag.sb_count = descriptors[pair_entry].sb_count;
  assign rs_tag.stamp = pair_stamp;

  // PROCESSING STAGE
  // The hold and tag registers keep their element for FOLD cycles, which covers the SMP read and
  // the residual, so the tag is presented with the element straight from here. A data element's
  // tag loads at t + 2 and a reconstruction's at t + 3.
  logic         element_taken;
  logic         process_read;
  logic [127:0] hold_data;

  assign element_taken = data_process || rec_process;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      process_valid <= 1'b0;
      process_read <= 1'b0;
    end else begin
      process_valid <= element_taken;
      process_read <= rec_process;
    end
  end

  gated_register #(
    .WIDTH      (128),
    .RESETTABLE (1'b0)
  ) u_hold (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (element_taken),
    .d       (data_process ? ant_data_q : rec_data_q),
    .q       (hold_data)
  );

  gated_register #(
    .WIDTH      (TAG_W),
    .RESETTABLE (1'b0)
  ) u_process_tag (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (data_process || process_read),
    .d       (process_read ? rs_tag : element_tag),
    .q       (elem_tag)
  );

  logic [7:0] read_address;

  always_ff @(posedge unit_clk) begin
    if (rec_process) begin
      read_address <= pair_pointer[7:0];
    end
  end

  // WRITE BUFFER
  // A write waits one cycle when a read holds the SMP port. Reads are at least FOLD cycles apart
  // and a sample is written before any reconstruction can pair with it, so reads never need the
  // buffered word.
  logic [7:0]   write_address;
  logic [127:0] write_data;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= stored || (write_pending && process_read);
    end
  end

  gated_register #(
    .WIDTH      (136),
    .RESETTABLE (1'b0)
  ) u_write_buffer (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (stored),
    .d       ({write_pointer[7:0], ant_data_q}),
    .q       ({write_address, write_data})
  );

  // SAMPLE MEMORY
  logic         smp_access;
  logic         smp_clk;
  logic [127:0] sample_data;

  assign smp_access = process_read || write_pending;

  clock_gate u_smp_gate (
    .clk         (clk),
    .enable      (smp_access),
    .test_enable (scan_en),
    .gated_clk   (smp_clk)
  );

  sram_256x128 u_smp (
    .clk        (smp_clk),
    .enable     (smp_access),
    .write      (write_pending && !process_read && reset_n),
    .address    (process_read ? read_address : write_address),
    .write_data (write_data),
    .read_data  (sample_data)
  );

  // RESIDUAL
  logic         residual_rs;
  logic [135:0] residual;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      residual_valid <= 1'b0;
      residual_rs <= 1'b0;
      elem_valid <= 1'b0;
    end else begin
      residual_valid <= process_valid;
      residual_rs <= process_read;
      elem_valid <= residual_valid;
    end
  end

  // A data element passes as sample minus zero, so one subtractor serves both kinds
  for (genvar part = 0; part < 8; part++) begin : g_residual
    logic [15:0] minuend;
    logic [15:0] subtrahend;

    assign minuend = residual_rs ? sample_data[16*part +: 16] : hold_data[16*part +: 16];
    assign subtrahend = residual_rs ? hold_data[16*part +: 16] : 16'd0;
    assign residual[17*part +: 17] = {minuend[15], minuend} - {subtrahend[15], subtrahend};
  end

  gated_register #(
    .WIDTH      (136),
    .RESETTABLE (1'b0)
  ) u_elem_x (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (residual_valid),
    .d       (residual),
    .q       (elem_x)
  );

endmodule
