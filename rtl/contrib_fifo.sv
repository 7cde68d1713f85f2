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
  // The head's due stamp is registered. It lags a change of head by one cycle, while the next
  // element is due at least FOLD - 3 cycles after the previous one is sent.
  logic [7:0] due_offset;
  logic [7:0] head_due;
  logic [3:0] head_layers;
  logic       sending;
  logic       start;
  logic [3:0] remaining;
  logic [3:0] select_mask;
  logic [3:0] lowest;
  logic [3:0] rest;
  logic       beat_next;
  logic       pop;
  logic [1:0] layer_next;

  assign due_offset = DUE_BASE + {2'b00, position, 2'b00};

  always_ff @(posedge unit_clk) begin
    head_due <= tags[read_index].stamp + due_offset;
    head_layers <= tags[read_index].layers;
  end

  assign sending = remaining != 4'd0;
  assign start = !sending && element_count != 4'd0 && port_stamp == head_due;
  assign select_mask = sending ? remaining : (start ? head_layers : 4'd0);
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
    .d       (lanes[read_index][layer_next]),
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
