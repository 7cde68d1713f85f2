// Broadcast repeater and parser of slot, mark and factor frames.
module bcast_unit
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // BROADCAST PORTS
  input  logic [63:0]  bcast_in_data,
  input  logic         bcast_in_valid,
  output logic [63:0]  bcast_out_data,
  output logic         bcast_out_valid,

  // FRAME EVENTS
  output logic         slot_seen,
  output logic [7:0]   slot_number,
  output logic         rsmark_seen,
  output logic [7:0]   rsmark_slot,
  output logic         frame_abort,
  output logic         factor_refused,

  // FACTOR WRITES
  output logic         fac_write_valid,
  output logic [7:0]   fac_write_address,
  output logic [127:0] fac_write_data
);

  // BROADCAST PIPE
  logic        port_closed;       // first cycle out of reset
  logic        port_hunting;      // no idle cycle seen since reset
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        delay_valid;
  logic [63:0] delay_data;

  // After a reset the rest of a cut frame is neither repeated nor parsed. The port gate opens a cycle
  // after this unit leaves reset, so the low valid of that first cycle must not end the hunt.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_closed <= 1'b1;
      port_hunting <= 1'b1;
      beat_valid <= 1'b0;
      delay_valid <= 1'b0;
      bcast_out_valid <= 1'b0;
    end else begin
      port_closed <= 1'b0;
      port_hunting <= port_hunting & (bcast_in_valid | port_closed);
      beat_valid <= bcast_in_valid & !port_hunting;
      delay_valid <= beat_valid;
      bcast_out_valid <= delay_valid;
    end
  end

  gated_register #(
    .WIDTH      (64),
    .RESETTABLE (1'b0)
  ) u_beat (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (bcast_in_valid),
    .d       (bcast_in_data),
    .q       (beat_data)
  );

  gated_register #(
    .WIDTH      (64),
    .RESETTABLE (1'b0)
  ) u_delay (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (beat_valid),
    .d       (beat_data),
    .q       (delay_data)
  );

  gated_register #(
    .WIDTH      (64),
    .RESETTABLE (1'b0)
  ) u_out (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (delay_valid),
    .d       (delay_data),
    .q       (bcast_out_data)
  );

  // PARSER CLOCK
  // Parser registers change only around beats. The gate opens for a beat and the cycle behind it, which
  // also covers a gap in a frame, then for the rest of the factor writes, an abort pulse and the count
  // after a SLOT frame.
  logic [6:0] slot_age;           // header cycles since the last SLOT header
  logic       slot_recent;        // slot_age below FACTOR_HOLD
  logic       write_wait;
  logic       write_word0;
  logic       parser_active;
  logic       parser_clk;

  assign parser_active = beat_valid | delay_valid | frame_abort | write_wait | write_word0 | slot_recent;

  clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (parser_active | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  // HEADER FIELDS
  logic       frame_hunting;      // after an abort, beats are ignored until an idle cycle
  logic       in_body;
  logic       parse;
  logic       header;
  logic       body;
  logic [7:0] header_slot;
  logic [5:0] header_first;
  logic [6:0] header_count;
  logic       is_slot;
  logic       is_rsmark;
  logic       is_factor;
  logic       factor_range_bad;
  logic       header_abort;
  logic       factor_start;
  logic       gap;

  assign parse = beat_valid & !frame_hunting;
  assign header = parse & !in_body;
  assign body = parse & in_body;
  assign gap = in_body & !beat_valid;

  assign header_slot = beat_data[43:36];
  assign header_first = beat_data[35:30];
  assign header_count = beat_data[29:23];

  assign is_slot = beat_data[63:48] == FRAME_SYNC && beat_data[47:44] == FRAME_SLOT;
  assign is_rsmark = beat_data[63:48] == FRAME_SYNC && beat_data[47:44] == FRAME_RSMARK;
  assign is_factor = beat_data[63:48] == FRAME_SYNC && beat_data[47:44] == FRAME_FACTOR;
  assign factor_range_bad = header_count == 7'd0 || {2'b00, header_first} + {1'b0, header_count} > 8'd64;

  assign header_abort = header && !is_slot && !is_rsmark && !(is_factor && !factor_range_bad);
  assign factor_start = header && is_factor && !factor_range_bad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_hunting <= 1'b0;
    end else begin
      frame_hunting <= (frame_hunting | header_abort) & bcast_in_valid;
    end
  end

  // LAST SLOT FRAME
  // Both banks stay refused for FACTOR_HOLD header cycles after a SLOT header. The slot that runs
  // until the announced start may have an element in the start's last cycle, and it reads FAC in
  // cycles FOLD + 10 and FOLD + 11 of its window. A frame's first FAC write comes 7 cycles after
  // its header at the earliest, so at the head the write follows that read with no cycle to spare.
  localparam int FACTOR_HOLD = SLOT_LEAD + FOLD + 4;

  logic       slot_known;
  logic       slot_parity;
  logic       refuse;

  always_ff @(posedge parser_clk) begin
    if (!reset_n) begin
      slot_known <= 1'b0;
      slot_parity <= 1'b0;
      slot_recent <= 1'b0;
      slot_age <= 7'd0;
    end else if (header && is_slot) begin
      slot_known <= 1'b1;
      slot_parity <= header_slot[0];
      slot_recent <= 1'b1;
      slot_age <= 7'd1;
    end else if (slot_recent) begin
      slot_recent <= slot_age != 7'(FACTOR_HOLD - 1);
      slot_age <= slot_age + 7'd1;
    end
  end

  assign refuse = slot_known && (header_slot[0] == slot_parity || slot_recent);

  // FRAME EVENTS
  always_ff @(posedge parser_clk) begin
    if (!reset_n) begin
      slot_seen <= 1'b0;
      rsmark_seen <= 1'b0;
      frame_abort <= 1'b0;
      factor_refused <= 1'b0;
    end else begin
      slot_seen <= header && is_slot;
      rsmark_seen <= header && is_rsmark;
      frame_abort <= header_abort || gap;
      factor_refused <= factor_start && refuse;
    end
  end

  always_ff @(posedge parser_clk) begin
    if (header && is_slot) begin
      slot_number <= header_slot;
    end
  end

  always_ff @(posedge parser_clk) begin
    if (header && is_rsmark) begin
      rsmark_slot <= header_slot;
    end
  end

  // FACTOR BODY
  logic       refusing;
  logic       bank;
  logic [1:0] beat_index;
  logic [5:0] subband;
  logic [5:0] last_subband;
  logic       subband_complete;

  always_ff @(posedge parser_clk) begin
    if (!reset_n) begin
      in_body <= 1'b0;
    end else if (factor_start) begin
      in_body <= 1'b1;
    end else if (gap) begin
      in_body <= 1'b0;
    end else if (body && beat_index == 2'd3 && subband == last_subband) begin
      in_body <= 1'b0;
    end
  end

  always_ff @(posedge parser_clk) begin
    if (factor_start) begin
      refusing <= refuse;
      bank <= header_slot[0];
      beat_index <= 2'd0;
      subband <= header_first;
      last_subband <= header_first + header_count[5:0] - 6'd1;
    end else if (body) begin
      beat_index <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        subband <= subband + 6'd1;
      end
    end
  end

  assign subband_complete = body && !refusing && beat_index == 2'd3;

  // FACTOR WRITES
  // A subband is written only once its fourth beat has arrived, so an aborted frame never leaves
  // half a factor. Word 1 goes first, straight from the pipe, and word 0 follows two cycles later
  // from the hold register, which keeps to one write every two cycles.
  logic [127:0] word0;
  logic         write_word1;
  logic         write_bank;
  logic [5:0]   write_subband;

  gated_register #(
    .WIDTH      (128),
    .RESETTABLE (1'b0)
  ) u_word0 (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (body && !refusing && beat_index == 2'd2),
    .d       ({delay_data, bcast_out_data}),
    .q       (word0)
  );

  always_ff @(posedge parser_clk) begin
    if (!reset_n) begin
      write_word1 <= 1'b0;
      write_wait <= 1'b0;
      write_word0 <= 1'b0;
    end else begin
      write_word1 <= subband_complete;
      write_wait <= write_word1;
      write_word0 <= write_wait;
    end
  end

  always_ff @(posedge parser_clk) begin
    if (subband_complete) begin
      write_bank <= bank;
      write_subband <= subband;
    end
  end

  assign fac_write_valid = write_word1 | write_word0;
  assign fac_write_address = {write_bank, write_subband, write_word1};
  assign fac_write_data = write_word1 ? {delay_data, bcast_out_data} : word0;

endmodule
