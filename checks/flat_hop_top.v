// Two neighbouring nodes of a chain from the final netlist, node_a driving node_b, each clock pin on its own port.
module flat_hop_top (
  clk_a,
  clk_b,
  ring_clk_a,
  ring_clk_b,
  scan_en,
  scan_mode
);
  input clk_a;
  input clk_b;
  input ring_clk_a;
  input ring_clk_b;
  input scan_en;
  input scan_mode;

  wire [47:0] chain_data;
  wire        chain_valid;
  wire [63:0] bcast_data;
  wire        bcast_valid;
  wire [7:0]  ring_data;
  wire        ring_valid;

  irc_node node_a (
    .clk             (clk_a),
    .ring_clk        (ring_clk_a),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .chain_out_data  (chain_data),
    .chain_out_valid (chain_valid),
    .bcast_out_data  (bcast_data),
    .bcast_out_valid (bcast_valid),
    .ring_out_data   (ring_data),
    .ring_out_valid  (ring_valid)
  );

  irc_node node_b (
    .clk             (clk_b),
    .ring_clk        (ring_clk_b),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .chain_in_data   (chain_data),
    .chain_in_valid  (chain_valid),
    .bcast_in_data   (bcast_data),
    .bcast_in_valid  (bcast_valid),
    .ring_in_data    (ring_data),
    .ring_in_valid   (ring_valid)
  );
endmodule
