// Whitened contributions held until their scheduled chain cycle.
module contrib_fifo
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // WHITENED ELEMENTS
  input  logic         z_valid,
  input  logic [191:0] z_data,
  input  element_tag_t z_tag,

  // SCHEDULE
  input  logic [3:0]   position,
  input  logic [7:0]   port_stamp,

  // BEATS TO THE CHAIN ADD
  output logic         beat_valid,
  output logic [1:0]   beat_layer,
  output logic         beat_last,
  output logic [47:0]  beat_data,
  output element_tag_t beat_tag
);

  // Elements wait up to 4 cycles for each chain position behind the head, plus the pipeline slack
  localparam int POSITION_SPAN = 4 * 15;
  localparam int DEPTH = (POSITION_SPAN + FOLD - 1) / FOLD + 3;
  localparam int TAG_W = 38;

  // A beat leaves the FIFO register in cycle T - 3 for the add, so it is chosen in cycle T - 4.
  // The stamp is taken in the judge cycle, one after the port cycle.
  localparam logic [7:0] DUE_BASE = 8'(ELEMENT_LATENCY - CHAIN_LATENCY - 1);

  // UNIT CLOCK
  logic       unit_clk;
  logic [3:0] element_count;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (z_valid || element_count != 4'd0 || beat_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // STORAGE
  // Each layer lane loads only when its layer is active
  logic [3:0]   write_index;
  logic [3:0]   read_index;
  logic [47:0]  lanes [DEPTH][4];
  element_tag_t tags [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar layer = 0; layer < 4; layer++) begin : g_lane
      gated_register #(
        .WIDTH      (48),
        .RESETTABLE (1'b0)
      ) u_lane (
        .clk     (unit_clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .load    (z_valid && write_index == 4'(entry) && z_tag.layers[layer]),
        .d       (z_data[48*layer +: 48]),
        .q       (lanes[entry][layer])
      );
    end

    gated_register #(
      .WIDTH      (TAG_W),
      .RESETTABLE (1'b0)
    ) u_tag (
      .clk     (unit_clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .load    (z_valid && write_index == 4'(entry)),
      .d       (z_tag),
      .q       (tags[entry])
    );
  end

  // HEAD ELEMENT
  // The head's stamp and layers are registered, so they lag a change of head by a cycle. This is
  // harmless after a pop, because the next element falls due at least FOLD - 3 cycles after the
  // previous one is sent, but a value read from an empty FIFO must not start anything. The start
  // is decided a cycle early from the stamp one before the due one.
  logic [7:0]   due_offset;
  logic [7:0]   stamp_due_now;                // stamp of an element whose start is decided now
  logic         head_ready;                   // head registers were read from a filled FIFO
  logic [7:0]   head_stamp;
  logic [3:0]   head_layers;
  logic         start;
  logic [3:0]   remaining;
  logic [3:0]   select_mask;
  logic [3:0]   lowest;
  logic [3:0]   rest;
  logic         beat_next;
  logic         pop;
  logic [1:0]   layer_next;
  logic [191:0] head_lanes;

  assign due_offset = DUE_BASE - 8'd1 + {2'b00, position, 2'b00};
  assign stamp_due_now = port_stamp - due_offset;

  always_ff @(posedge unit_clk) begin
    head_stamp <= tags[read_index].stamp;
    head_layers <= tags[read_index].layers;
  end

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      head_ready <= 1'b0;
      start <= 1'b0;
    end else begin
      head_ready <= element_count != 4'd0;
      start <= head_ready && stamp_due_now == head_stamp;
    end
  end

  // A start never meets the beats of the element before, so the two masks never overlap
  assign select_mask = remaining | (start ? head_layers : 4'd0);
  assign lowest = select_mask & (~select_mask + 4'd1);
  assign rest = select_mask & ~lowest;
  assign beat_next = select_mask != 4'd0;
  assign pop = (start && head_layers == 4'd0) || (beat_next && rest == 4'd0);

  always_comb begin
    case (lowest)
      4'b0001: layer_next = 2'd0;
      4'b0010: layer_next = 2'd1;
      4'b0100: layer_next = 2'd2;
      default: layer_next = 2'd3;
    endcase
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_head_lane
    assign head_lanes[48*layer +: 48] = lanes[read_index][layer];
  end

  // POINTERS
  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      element_count <= 4'd0;
      remaining <= 4'd0;
    end else begin
      if (z_valid) begin
        write_index <= write_index == 4'(DEPTH - 1) ? 4'd0 : write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index == 4'(DEPTH - 1) ? 4'd0 : read_index + 4'd1;
      end
      element_count <= element_count + {3'd0, z_valid} - {3'd0, pop};
      remaining <= rest;
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (beat_next) begin
      beat_layer <= layer_next;
      beat_last <= rest == 4'd0;
    end
  end

  gated_register #(
    .WIDTH      (48),
    .RESETTABLE (1'b0)
  ) u_beat_data (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (beat_next),
    .d       (head_lanes[48*layer_next +: 48]),
    .q       (beat_data)
  );

  // The tag stays until the next element starts, at least FOLD cycles later, which covers the
  // tail's sum cycles three cycles after each beat
  gated_register #(
    .WIDTH      (TAG_W),
    .RESETTABLE (1'b0)
  ) u_beat_tag (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (start),
    .d       (tags[read_index]),
    .q       (beat_tag)
  );

endmodule
