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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,               // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // RESET TREES
  localparam int CORE_GROUPS = 9;
  localparam int GROUP_CDC = 0;
  localparam int GROUP_SYM = 1;
  localparam int GROUP_SAMPLE = 2;
  localparam int GROUP_PROJ = 3;
  localparam int GROUP_WHITEN = 4;
  localparam int GROUP_CONTRIB = 5;
  localparam int GROUP_CHAIN = 6;
  localparam int GROUP_BCAST = 7;
  localparam int GROUP_COV = 8;

  localparam int RING_GROUPS = 2;
  localparam int GROUP_RING_IF = 0;
  localparam int GROUP_RING_CDC = 1;

  logic [CORE_GROUPS-1:0] core_reset_n;
  logic                   core_port_open;
  logic                   core_port_open_next;
  logic [RING_GROUPS-1:0] ring_reset_n;
  logic                   ring_port_open;

  reset_tree #(
    .GROUPS (CORE_GROUPS)
  ) u_reset_core (
    .clk            (clk),
    .reset_async_n  (rst_n),
    .scan_mode      (scan_mode),
    .reset_n        (core_reset_n),
    .port_open      (core_port_open),
    .port_open_next (core_port_open_next)
  );

  // verilator lint_off PINCONNECTEMPTY
  reset_tree #(
    .GROUPS (RING_GROUPS)
  ) u_reset_ring (
    .clk            (ring_clk),
    .reset_async_n  (ring_rst_n),
    .scan_mode      (scan_mode),
    .reset_n        (ring_reset_n),
    .port_open      (ring_port_open),
    .port_open_next ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // PORT GATES
  logic ant_valid_open;
  logic rec_valid_open;
  logic chain_in_valid_open;
  logic bcast_in_valid_open;
  logic cov_ready_open;
  logic ring_in_valid_open;
  logic bcast_out_valid_raw;
  logic cov_valid_raw;
  logic ring_out_valid_raw;

  assign ant_valid_open = ant_valid && core_port_open;
  assign rec_valid_open = rec_valid && core_port_open;
  assign chain_in_valid_open = chain_in_valid && core_port_open;
  assign bcast_in_valid_open = bcast_in_valid && core_port_open;
  assign cov_ready_open = cov_ready && core_port_open;
  assign ring_in_valid_open = ring_in_valid && ring_port_open;

  assign bcast_out_valid = bcast_out_valid_raw && core_port_open;
  assign cov_valid = cov_valid_raw && core_port_open;
  assign ring_out_valid = ring_out_valid_raw && ring_port_open;

  // CONFIGURATION RING
  logic         command_apply;
  logic         command_prj;
  logic         command_clear;
  logic [4:0]   shadow_placement;
  logic [24:0]  shadow_frame;
  logic [13:0]  shadow_rs_mask;
  logic [7:0]   command_slot;
  logic [7:0]   shadow_prj_address;
  logic [127:0] command_prj_word;
  logic         crossing_busy;
  logic [92:0]  ring_status;

  ring_if u_ring_if (
    .clk                (ring_clk),
    .reset_n            (ring_reset_n[GROUP_RING_IF]),
    .scan_en            (scan_en),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid_open),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid_raw),
    .command_apply      (command_apply),
    .command_prj        (command_prj),
    .command_clear      (command_clear),
    .shadow_placement   (shadow_placement),
    .shadow_frame       (shadow_frame),
    .shadow_rs_mask     (shadow_rs_mask),
    .command_slot       (command_slot),
    .shadow_prj_address (shadow_prj_address),
    .command_prj_word   (command_prj_word),
    .crossing_busy      (crossing_busy),
    .ring_status        (ring_status)
  );

  // CROSSING
  logic         apply_valid;
  logic [4:0]   apply_placement;
  logic [24:0]  apply_frame;
  logic [13:0]  apply_rs_mask;
  logic [7:0]   apply_slot;
  logic         prj_valid;
  logic [7:0]   prj_address;
  logic [127:0] prj_data;
  logic         clear_valid;
  logic [92:0]  status_snapshot;

  cfg_cdc u_cfg_cdc (
    .clk                (clk),
    .reset_n            (core_reset_n[GROUP_CDC]),
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n[GROUP_RING_CDC]),
    .scan_en            (scan_en),
    .command_apply      (command_apply),
    .command_prj        (command_prj),
    .command_clear      (command_clear),
    .shadow_placement   (shadow_placement),
    .shadow_frame       (shadow_frame),
    .shadow_rs_mask     (shadow_rs_mask),
    .command_slot       (command_slot),
    .shadow_prj_address (shadow_prj_address),
    .command_prj_word   (command_prj_word),
    .crossing_busy      (crossing_busy),
    .ring_status        (ring_status),
    .apply_valid        (apply_valid),
    .apply_placement    (apply_placement),
    .apply_frame        (apply_frame),
    .apply_rs_mask      (apply_rs_mask),
    .apply_slot         (apply_slot),
    .prj_valid          (prj_valid),
    .prj_address        (prj_address),
    .prj_data           (prj_data),
    .clear_valid        (clear_valid),
    .status_snapshot    (status_snapshot)
  );

  // BROADCAST
  logic         slot_seen;
  logic [7:0]   slot_number;
  logic         rsmark_seen;
  logic [7:0]   rsmark_slot;
  logic         frame_abort;
  logic         factor_refused;
  logic         fac_write_valid;
  logic [7:0]   fac_write_address;
  logic [127:0] fac_write_data;

  bcast_unit u_bcast (
    .clk               (clk),
    .reset_n           (core_reset_n[GROUP_BCAST]),
    .scan_en           (scan_en),
    .bcast_in_data     (bcast_in_data),
    .bcast_in_valid    (bcast_in_valid_open),
    .bcast_out_data    (bcast_out_data),
    .bcast_out_valid   (bcast_out_valid_raw),
    .slot_seen         (slot_seen),
    .slot_number       (slot_number),
    .rsmark_seen       (rsmark_seen),
    .rsmark_slot       (rsmark_slot),
    .frame_abort       (frame_abort),
    .factor_refused    (factor_refused),
    .fac_write_valid   (fac_write_valid),
    .fac_write_address (fac_write_address),
    .fac_write_data    (fac_write_data)
  );

  // SLOT AND ELEMENT CONTROL
  logic         prj_write_valid;
  logic         ant_beat;
  logic         element_valid;
  logic         element_first;
  logic         element_last;
  logic         store_request;
  logic         data_process;
  element_tag_t element_tag;
  logic [8:0]   element_prbs_last;
  logic [3:0]   element_sb_size_last;
  logic         rec_paired;
  logic         rec_process;
  logic [7:0]   port_stamp;
  logic         placed;
  logic [3:0]   position;
  logic         head;
  logic         tail;
  logic         running;
  logic         discard;
  logic         overflow;
  logic         chain_miss;
  logic         chain_stray;
  logic         cov_overrun;

  sym_ctrl u_sym_ctrl (
    .clk                  (clk),
    .reset_n              (core_reset_n[GROUP_SYM]),
    .scan_en              (scan_en),
    .apply_valid          (apply_valid),
    .apply_placement      (apply_placement),
    .apply_frame          (apply_frame),
    .apply_rs_mask        (apply_rs_mask),
    .apply_slot           (apply_slot),
    .prj_valid            (prj_valid),
    .prj_write_valid      (prj_write_valid),
    .clear_valid          (clear_valid),
    .status_snapshot      (status_snapshot),
    .slot_seen            (slot_seen),
    .slot_number          (slot_number),
    .ant_beat             (ant_beat),
    .element_valid        (element_valid),
    .element_first        (element_first),
    .element_last         (element_last),
    .store_request        (store_request),
    .data_process         (data_process),
    .element_tag          (element_tag),
    .element_prbs_last    (element_prbs_last),
    .element_sb_size_last (element_sb_size_last),
    .rec_paired           (rec_paired),
    .rec_process          (rec_process),
    .port_stamp           (port_stamp),
    .placed               (placed),
    .position             (position),
    .head                 (head),
    .tail                 (tail),
    .running              (running),
    .discard              (discard),
    .overflow             (overflow),
    .chain_miss           (chain_miss),
    .chain_stray          (chain_stray),
    .frame_abort          (frame_abort),
    .factor_refused       (factor_refused),
    .cov_overrun          (cov_overrun)
  );

  // SAMPLE BUFFER
  logic         elem_valid;
  logic [135:0] elem_x;
  element_tag_t elem_tag;

  sample_buf u_sample_buf (
    .clk                  (clk),
    .reset_n              (core_reset_n[GROUP_SAMPLE]),
    .scan_en              (scan_en),
    .ant_data             (ant_data),
    .ant_valid            (ant_valid_open),
    .rec_data             (rec_data),
    .rec_valid            (rec_valid_open),
    .ant_beat             (ant_beat),
    .element_valid        (element_valid),
    .element_first        (element_first),
    .element_last         (element_last),
    .store_request        (store_request),
    .data_process         (data_process),
    .element_tag          (element_tag),
    .element_prbs_last    (element_prbs_last),
    .element_sb_size_last (element_sb_size_last),
    .rec_paired           (rec_paired),
    .rec_process          (rec_process),
    .port_stamp           (port_stamp),
    .running              (running),
    .placed               (placed),
    .position             (position),
    .rsmark_seen          (rsmark_seen),
    .rsmark_slot          (rsmark_slot),
    .discard              (discard),
    .overflow             (overflow),
    .elem_valid           (elem_valid),
    .elem_x               (elem_x),
    .elem_tag             (elem_tag)
  );

  // PROJECTION
  logic         y_valid;
  logic [191:0] y_data;
  element_tag_t y_tag;

  proj_unit u_proj (
    .clk               (clk),
    .reset_n           (core_reset_n[GROUP_PROJ]),
    .scan_en           (scan_en),
    .elem_valid        (elem_valid),
    .elem_x            (elem_x),
    .elem_tag          (elem_tag),
    .prj_write_valid   (prj_write_valid),
    .prj_write_address (prj_address),
    .prj_write_data    (prj_data),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .y_tag             (y_tag)
  );

  // WHITENING
  logic         z_valid;
  logic [191:0] z_data;
  element_tag_t z_tag;

  whiten_unit u_whiten (
    .clk               (clk),
    .reset_n           (core_reset_n[GROUP_WHITEN]),
    .scan_en           (scan_en),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .y_tag             (y_tag),
    .fac_write_valid   (fac_write_valid),
    .fac_write_address (fac_write_address),
    .fac_write_data    (fac_write_data),
    .z_valid           (z_valid),
    .z_data            (z_data),
    .z_tag             (z_tag)
  );

  // CONTRIBUTIONS
  logic         beat_valid;
  logic [1:0]   beat_layer;
  logic         beat_last;
  logic [47:0]  beat_data;
  element_tag_t beat_tag;

  contrib_fifo u_contrib (
    .clk        (clk),
    .reset_n    (core_reset_n[GROUP_CONTRIB]),
    .scan_en    (scan_en),
    .z_valid    (z_valid),
    .z_data     (z_data),
    .z_tag      (z_tag),
    .position   (position),
    .port_stamp (port_stamp),
    .beat_valid (beat_valid),
    .beat_layer (beat_layer),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag)
  );

  // CHAIN
  logic         sum_valid;
  logic [1:0]   sum_layer;
  logic [47:0]  sum_data;
  logic         sum_last;
  element_tag_t sum_tag;

  chain_unit u_chain (
    .clk             (clk),
    .reset_n         (core_reset_n[GROUP_CHAIN]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid_open),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_open      (core_port_open_next),
    .beat_valid      (beat_valid),
    .beat_layer      (beat_layer),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_tag        (beat_tag),
    .head            (head),
    .tail            (tail),
    .running         (running),
    .sum_valid       (sum_valid),
    .sum_layer       (sum_layer),
    .sum_data        (sum_data),
    .sum_last        (sum_last),
    .sum_tag         (sum_tag),
    .chain_miss      (chain_miss),
    .chain_stray     (chain_stray)
  );

  // COVARIANCE
  cov_unit u_cov (
    .clk       (clk),
    .reset_n   (core_reset_n[GROUP_COV]),
    .scan_en   (scan_en),
    .tail      (tail),
    .sum_valid (sum_valid),
    .sum_layer (sum_layer),
    .sum_data  (sum_data),
    .sum_last  (sum_last),
    .sum_tag   (sum_tag),
    .cov_data  (cov_data),
    .cov_valid (cov_valid_raw),
    .cov_ready (cov_ready_open),
    .overrun   (cov_overrun)
  );

  // SCAN
  assign scan_out = 9'd0;

endmodule
