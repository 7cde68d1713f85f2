// Shared constants and types of the interference-whitening node.
package irc_pkg;

  // PROCESSING RATE
  localparam int FOLD = 8;               // cycles per processed element, 7 to 10

  // FIXED LATENCIES
  localparam int ELEMENT_LATENCY = 48;   // port cycle of an element to the head's chain_out, first layer
  localparam int CHAIN_LATENCY = 4;
  localparam int BCAST_LATENCY = 3;
  localparam int SLOT_LEAD = 64;         // head cycles from a SLOT or RSMARK header to the slot start
  localparam int READOUT_DELAY = 24;     // tail chain_out cycle of a slot's last RS beat to the readout header

  // FORMATS
  localparam int SAMPLE_W = 16;
  localparam int RESIDUAL_W = 17;
  localparam int COEF_W = 12;
  localparam int FACTOR_W = 16;
  localparam int CHAIN_W = 24;
  localparam int COV_W = 32;
  localparam int PROJ_SHIFT = 8;
  localparam int WHITEN_SHIFT = 14;
  localparam int COV_SHIFT = 16;

  // FRAMES
  localparam logic [15:0] FRAME_SYNC = 16'hB5E7;
  localparam logic [3:0] FRAME_SLOT = 4'd1;
  localparam logic [3:0] FRAME_FACTOR = 4'd2;
  localparam logic [3:0] FRAME_RSMARK = 4'd3;
  localparam logic [3:0] FRAME_COV_HEADER = 4'd4;
  localparam logic [3:0] FRAME_COV_STATUS = 4'd5;

  // ELEMENT TAG
  typedef struct packed {
    logic       rs;         // reference-signal residual, not a data element
    logic [7:0] slot;
    logic [5:0] subband;
    logic       sb_first;   // first element of its subband in this symbol
    logic       sb_last;    // last element of its subband in this symbol
    logic [3:0] layers;     // active layer mask
    logic       cov_first;  // element of the slot's first RS symbol
    logic       cov_final;  // element of the slot's last RS symbol
    logic [6:0] sb_count;   // subbands per symbol
    logic [7:0] stamp;      // port cycle, modulo 256
  } element_tag_t;

endpackage
