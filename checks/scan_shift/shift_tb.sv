// Scan shift test of the node netlist through all nine chains.
`timescale 1ns/1ps

module shift_tb;

  `include "chains.vh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.0;     // ring_clk lags clk, as the two are independent
  localparam integer EXTRA = 256;        // bits compared beyond the longest chain's fill
  localparam integer SHIFTS = LONGEST + EXTRA;

  // PORTS
  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg  [8:0]   scan_in = 9'd0;
  wire [8:0]   scan_out;
  wire [47:0]  chain_out_data;
  wire         chain_out_valid;
  wire [63:0]  bcast_out_data;
  wire         bcast_out_valid;
  wire [63:0]  cov_data;
  wire         cov_valid;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;

  irc_node dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .ant_data        (128'd0),
    .ant_valid       (1'b0),
    .rec_data        (128'd0),
    .rec_valid       (1'b0),
    .chain_in_data   (48'd0),
    .chain_in_valid  (1'b0),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .bcast_in_data   (64'd0),
    .bcast_in_valid  (1'b0),
    .bcast_out_data  (bcast_out_data),
    .bcast_out_valid (bcast_out_valid),
    .cov_data        (cov_data),
    .cov_valid       (cov_valid),
    .cov_ready       (1'b0),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #(SHIFT_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_OFFSET);
    forever #(SHIFT_PERIOD / 2) ring_clk = !ring_clk;
  end

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, bit k applied before rising edge k
  reg     pattern [0:CHAINS-1][0:SHIFTS];
  integer mismatches [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer chain;
  integer bit_index;
  reg [31:0] state;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h1234_5678 + 32'h0101_0101 * chain;
      for (bit_index = 0; bit_index <= SHIFTS; bit_index = bit_index + 1) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern[chain][0];
  end

  // SHIFT AND COMPARE
  // At falling edge k the chain has taken bits 0 to k - 1, so scan_out shows bit k - length.
  task automatic shift(input integer index, input integer edge_count);
    integer length;
    reg expected;
    begin
      length = chain_length(index);
      if (edge_count >= length) begin
        expected = pattern[index][edge_count - length] ^ chain_inverted(index);
        compared[index] = compared[index] + 1;
        if (scan_out[index] !== expected) begin
          mismatches[index] = mismatches[index] + 1;
          if (mismatches[index] <= 3)
            $display("ERROR chain %0d shift %0d: scan_out %b, expected %b", index, edge_count,
                     scan_out[index], expected);
        end
      end
      scan_in[index] = pattern[index][edge_count];
    end
  endtask

  integer core_edges = 0;
  integer ring_edges = 0;
  integer core_chain;

  always @(negedge clk) begin
    core_edges = core_edges + 1;
    if (core_edges <= SHIFTS)
      for (core_chain = 0; core_chain < CHAINS - 1; core_chain = core_chain + 1)
        shift(core_chain, core_edges);
  end

  always @(negedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_edges <= SHIFTS)
      shift(CHAINS - 1, ring_edges);
  end

  // VERDICT
  integer failed_chains;
  initial begin
    wait (core_edges > SHIFTS && ring_edges > SHIFTS);
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("INFO chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, chain_length(chain),
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA)
        failed_chains = failed_chains + 1;
    end
    if (failed_chains == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d chains", failed_chains);
    $finish;
  end

endmodule
