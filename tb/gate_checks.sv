// CLOCK GATE RULES
// Bound into every clock_gate. The gate's place in the hierarchy decides its domain, whether
// its reset rule applies and whether it may run in the idle run.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  string name;
  bit    ring_domain;
  bit    reset_exempt;
  bit    reset_shut;
  bit    idle_allowed;

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // NAME AND CLASS
  // SRAM gates are not forced open by reset. The crossing's payload gate stays shut through a
  // ring reset and its held status gate through a core reset, so that neither bank changes
  // while the other domain may copy it.
  initial begin
    string path;
    int    last;
    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path.substr(last - 12, last) != ".u_gate_check")
      last--;
    name = path.substr(16, last - 13);
    ring_domain = starts_with(name, "u_ring_if.") || starts_with(name, "u_cfg_cdc.u_ring_status.")
                  || name == "u_cfg_cdc.u_payload_gate";
    reset_exempt = name == "u_sample_buf.u_smp_gate" || name == "u_proj.u_prj_gate" || name == "u_whiten.u_fac_gate"
                   || name == "u_cov.u_cov0_gate" || name == "u_cov.u_cov1_gate" || name == "u_cfg_cdc.u_payload_gate"
                   || name == "u_cfg_cdc.u_status_held.u_gate";
    reset_shut = name == "u_cfg_cdc.u_payload_gate" || name == "u_cfg_cdc.u_status_held.u_gate";
    idle_allowed = ring_domain || starts_with(name, "u_cfg_cdc.") || starts_with(name, "u_bcast.")
                   || starts_with(name, "u_sym_ctrl.") || name == "u_whiten.u_unit_gate" || name == "u_whiten.u_fac_gate"
                   || starts_with(name, "u_whiten.g_buffer[");
  end

  // OPEN IN RESET
  // A falling clock at time zero, from a random start, comes before the first edge and is skipped.
  always @(negedge clk) begin
    logic reset_held;
    reset_held = ring_domain ? irc_node_tb.dut.ring_reset_n[0] === 1'b0 : irc_node_tb.dut.core_reset_n[0] === 1'b0;
    if ($realtime >= irc_node_tb.period && reset_held && !reset_exempt && enable !== 1'b1)
      irc_node_tb.violation(ring_domain ? "ring cycle" : "cycle",
                            ring_domain ? $rtoi($realtime / irc_node_tb.period / 20.0 - 0.5) : gate_cycle(1.5),
                            {"clock gate ", name, " closed while the reset tree holds reset"});
  end

  // SHUT IN RESET
  always @(negedge clk) begin
    logic reset_held;
    reset_held = ring_domain ? irc_node_tb.dut.ring_reset_n[0] === 1'b0 : irc_node_tb.dut.core_reset_n[0] === 1'b0;
    if ($realtime >= irc_node_tb.period && reset_held && reset_shut && enable !== 1'b0)
      irc_node_tb.violation(ring_domain ? "ring cycle" : "cycle",
                            ring_domain ? $rtoi($realtime / irc_node_tb.period / 20.0 - 0.5) : gate_cycle(1.5),
                            {"clock gate ", name, " open while the reset tree holds reset"});
  end

  // SHUT WHILE IDLE
  // Only configuration and broadcast traffic reach the node in the idle run. FACTOR frames
  // still write FAC, so the whitening unit's write path may run.
  always @(posedge gated_clk) begin
    int cycle;
    cycle = gate_cycle(1.0);
    if (irc_node_tb.test_name == "idle" && !idle_allowed
        && cycle >= irc_node_tb.activity_first_cycle && cycle <= irc_node_tb.activity_last_cycle)
      irc_node_tb.violation("cycle", cycle, {"clock gate ", name, " pulses in the idle run"});
  end

  // Core cycle c begins at edge c, one period after time zero, and falls half a period later
  function automatic int gate_cycle(real offset);
    return $rtoi($realtime / irc_node_tb.period - offset + 0.25);
  endfunction

endmodule

// FLAG AND LOAD RULES
module gate_rules;
  timeunit 1ns;
  timeprecision 1ps;
  import irc_pkg::FOLD;

  localparam int PROJ_LANES = (64 + FOLD - 1) / FOLD;
  localparam int WHITEN_LANES = (32 + FOLD - 1) / FOLD;
  localparam int COV_LANES = (32 + FOLD - 1) / FOLD;

  bit   seen_before = 1'b0;
  logic reset_before;                    // core tree reset in the cycle before this one
  logic sum_loaded = 1'b0;

  function automatic int cycle_now();
    return $rtoi($realtime / irc_node_tb.period - 1.5 + 0.25);
  endfunction

  // LANE FLAGS
  // Each flag enables the next gate of its lane. Its gate is open in reset, so it must be
  // clear from the first edge at which the tree holds reset.
  logic [PROJ_LANES-1:0]   proj_loaded;
  logic [WHITEN_LANES-1:0] whiten_loaded;
  logic [COV_LANES-1:0]    cov_loaded;

  for (genvar m = 0; m < PROJ_LANES; m++) begin : g_proj
    assign proj_loaded[m] = irc_node_tb.dut.u_proj.g_lane[m].operand_loaded;
  end

  for (genvar m = 0; m < WHITEN_LANES; m++) begin : g_whiten
    assign whiten_loaded[m] = irc_node_tb.dut.u_whiten.g_lane[m].operand_loaded
                              | irc_node_tb.dut.u_whiten.g_lane[m].product_loaded;
  end

  for (genvar m = 0; m < COV_LANES; m++) begin : g_cov
    assign cov_loaded[m] = irc_node_tb.dut.u_cov.g_lane[m].operand_loaded
                           | irc_node_tb.dut.u_cov.g_lane[m].partial_loaded
                           | irc_node_tb.dut.u_cov.product_loaded[m];
  end

  // TAIL SUMS
  always @(posedge irc_node_tb.dut.u_chain.u_sum.gated_clk)
    sum_loaded = 1'b1;

  always @(negedge irc_node_tb.clk) begin
    if ($realtime >= irc_node_tb.period) begin
      if (cycle_now() == 0 && irc_node_tb.test_name == "idle" && irc_node_tb.activity_first_cycle < 0)
        irc_node_tb.violation("cycle", 0, "idle run has no activity window, so the idle gate rule cannot run");

      if (seen_before && reset_before === 1'b0) begin
        for (int m = 0; m < PROJ_LANES; m++)
          if (proj_loaded[m] !== 1'b0)
            irc_node_tb.violation("cycle", cycle_now(), $sformatf("u_proj.g_lane[%0d] operand flag set in reset", m));
        for (int m = 0; m < WHITEN_LANES; m++)
          if (whiten_loaded[m] !== 1'b0)
            irc_node_tb.violation("cycle", cycle_now(), $sformatf("u_whiten.g_lane[%0d] operand or product flag set in reset", m));
        for (int m = 0; m < COV_LANES; m++)
          if (cov_loaded[m] !== 1'b0)
            irc_node_tb.violation("cycle", cycle_now(), $sformatf("u_cov.g_lane[%0d] operand, partial or product flag set in reset", m));
      end

      // The tail-sum register feeds only the covariance unit, so it loads only with an RS sum beat
      if (sum_loaded && seen_before && reset_before === 1'b1 && irc_node_tb.dut.u_chain.sum_valid !== 1'b1)
        irc_node_tb.violation("cycle", cycle_now(), "u_chain.u_sum loaded without an RS sum beat");

      reset_before = irc_node_tb.dut.core_reset_n[0];
      seen_before = 1'b1;
    end
    sum_loaded = 1'b0;
  end

endmodule

bind clock_gate clock_gate_check u_gate_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);

bind irc_node_tb gate_rules u_gate_rules ();
