// Chain input, the scheduled saturating add and the chain output registers.
module chain_unit
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // CHAIN PORTS
  input  logic [47:0]  chain_in_data,
  input  logic         chain_in_valid,
  output logic [47:0]  chain_out_data,
  output logic         chain_out_valid,
  input  logic         chain_open,            // the domain's port gate, one cycle ahead

  // SCHEDULED BEATS
  input  logic         beat_valid,
  input  logic [1:0]   beat_layer,
  input  logic         beat_last,
  input  logic [47:0]  beat_data,
  input  element_tag_t beat_tag,

  // NODE STATE
  input  logic         head,
  input  logic         tail,
  input  logic         running,

  // TAIL SUMS
  output logic         sum_valid,
  output logic [1:0]   sum_layer,
  output logic [47:0]  sum_data,
  output logic         sum_last,
  output element_tag_t sum_tag,

  // EVENTS
  output logic         chain_miss,
  output logic         chain_stray
);

  // Saturating add of one 24-bit part
  function automatic logic [23:0] add_part(input logic [23:0] left, input logic [23:0] right);
    logic [24:0] sum;
    sum = {left[23], left} + {right[23], right};
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h800000 : 24'h7FFFFF;
    end
    return sum[23:0];
  endfunction

  // INPUT REGISTERS
  logic        input_valid;
  logic [47:0] input_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= chain_in_valid;
    end
  end

  // The data register takes the port every cycle. A clock gate enabled by chain_in_valid leaves no room
  // for the hold buffers that the upstream node's early launch needs, and the upstream output register
  // holds its value between beats, so the register toggles only with traffic.
  always_ff @(posedge clk) begin
    input_data <= chain_in_data;
  end

  // UNIT CLOCK
  logic unit_clk;
  logic add_valid;
  logic delay_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (input_valid || beat_valid || add_valid || delay_valid || sum_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ADD
  // Cycle T - 3: the input beat of cycle T - 4 meets the contribution scheduled for cycle T
  logic        upstream;
  logic [47:0] upstream_data;
  logic [47:0] own_data;
  logic [47:0] add_result;

  assign upstream = input_valid && !head;
  assign upstream_data = upstream ? input_data : 48'd0;
  assign own_data = beat_valid ? beat_data : 48'd0;
  assign add_result = {add_part(upstream_data[47:24], own_data[47:24]),
                       add_part(upstream_data[23:0], own_data[23:0])};

  assign chain_miss = beat_valid && !input_valid && !head;
  assign chain_stray = !beat_valid && upstream && running;

  // DELAY STAGES
  logic        add_rs;
  logic [1:0]  add_layer;
  logic        add_last;
  logic [47:0] add_data;
  logic        delay_rs;
  logic [1:0]  delay_layer;
  logic        delay_last;
  logic [47:0] delay_data;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
      delay_valid <= 1'b0;
    end else begin
      add_valid <= beat_valid || upstream;
      delay_valid <= add_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    add_rs <= beat_valid && beat_tag.rs;
    add_layer <= beat_layer;
    add_last <= beat_last;
    delay_rs <= add_rs;
    delay_layer <= add_layer;
    delay_last <= add_last;
  end

  gated_register #(
    .WIDTH      (48),
    .RESETTABLE (1'b0)
  ) u_add_data (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (beat_valid || upstream),
    .d       (add_result),
    .q       (add_data)
  );

  gated_register #(
    .WIDTH      (48),
    .RESETTABLE (1'b0)
  ) u_delay_data (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (add_valid),
    .d       (add_data),
    .q       (delay_data)
  );

  // CHAIN OUTPUT GROUP
  // These 49 registers sit on a short ungated clock branch at the east edge. The port gate is
  // folded into the valid register so that no logic follows it on the way to the pin.
  logic [47:0] chain_out_data_q;
  logic        chain_out_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_out_valid_q <= 1'b0;
    end else begin
      chain_out_valid_q <= delay_valid && !(tail && delay_rs) && chain_open;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_data_q <= delay_data;
  end

  assign chain_out_data = chain_out_data_q;
  assign chain_out_valid = chain_out_valid_q;

  // TAIL SUMS
  // The tag comes straight from the contribution FIFO, which holds it through every beat of the
  // element, since elements are at least FOLD cycles apart.
  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= delay_valid && delay_rs && tail;
    end
  end

  gated_register #(
    .WIDTH      (51),
    .RESETTABLE (1'b0)
  ) u_sum (
    .clk     (unit_clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (delay_valid && delay_rs && tail),
    .d       ({delay_layer, delay_last, delay_data}),
    .q       ({sum_layer, sum_last, sum_data})
  );

  assign sum_tag = beat_tag;

endmodule
