// Interference-whitening node of the uplink chain.
module irc_node
  import irc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ANTENNA AND RECONSTRUCTION STREAMS
  input  logic [127:0] ant_data,
  input  logic         ant_valid,
  input  logic [127:0] rec_data,
  input  logic         rec_valid,

  // CHAIN
  input  logic [47:0]  chain_in_data,
  input  logic         chain_in_valid,
  output logic [47:0]  chain_out_data,
  output logic         chain_out_valid,

  // FACTOR BROADCAST
  input  logic [63:0]  bcast_in_data,
  input  logic         bcast_in_valid,
  output logic [63:0]  bcast_out_data,
  output logic         bcast_out_valid,

  // COVARIANCE READOUT
  output logic [63:0]  cov_data,
  output logic         cov_valid,
  input  logic         cov_ready,

  // CONFIGURATION RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
