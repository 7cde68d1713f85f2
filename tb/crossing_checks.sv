// CROSSING RULES
// Bound into the testbench, since sign-off's bench may not reach inside the design
module crossing_rules;
  timeunit 1ns;
  timeprecision 1ps;

  // STATUS SNAPSHOT
  // The core loads u_status_held and raises status_ack in the same edge. The ring side copies the
  // bank at the ring edge where status_copy is high. From the first rise of status_ack after a ring
  // request until that copy the bank must not change, also when a core reset drops the acknowledge
  // in between, since the ring synchronizer may already have seen it.
  bit          status_window = 0;
  bit          status_moved = 0;
  logic        status_ack_last = 0;
  logic [92:0] status_opened;

  // The bank loads at rising edges of clk, so it has settled at the falling edge
  always @(negedge irc_node_tb.clk) begin
    if (!status_window && irc_node_tb.dut.u_cfg_cdc.status_ack === 1'b1 && status_ack_last !== 1'b1) begin
      status_window = 1;
      status_moved = 0;
      status_opened = irc_node_tb.dut.u_cfg_cdc.u_status_held.q;
    end else if (status_window && irc_node_tb.dut.u_cfg_cdc.u_status_held.q !== status_opened) begin
      status_moved = 1;
    end
    status_ack_last = irc_node_tb.dut.u_cfg_cdc.status_ack;
  end

  always @(posedge irc_node_tb.ring_clk) begin
    if (irc_node_tb.dut.u_cfg_cdc.ring_reset_n !== 1'b1) begin
      status_window = 0;
    end else if (irc_node_tb.dut.u_cfg_cdc.status_copy === 1'b1) begin
      if (status_window && (status_moved || irc_node_tb.dut.u_cfg_cdc.u_status_held.q !== status_opened))
        irc_node_tb.violation("ring cycle", $rtoi($realtime / irc_node_tb.period / 20.0), "held status snapshot changed between its acknowledge and the ring copy");
      status_window = 0;
    end
  end

  // COMMAND CROSSING
  // Each rise of command_request is one ring write of APPLY, PRJ_DATA3 or CLEAR, and the core takes
  // it at most once, also when a core reset falls between the take and the drop of the request.
  // The rise is seen at a falling edge of clk, at least two cycles before the core can take it.
  int   command_takes = 0;
  logic command_request_last = 0;

  always @(negedge irc_node_tb.clk) begin
    if (irc_node_tb.dut.u_cfg_cdc.command_request === 1'b1 && command_request_last !== 1'b1)
      command_takes = 0;
    if (irc_node_tb.dut.u_cfg_cdc.command_taken === 1'b1) begin
      command_takes++;
      if (command_takes == 2)
        irc_node_tb.violation("cycle", $rtoi($realtime / irc_node_tb.period - 1.0), "ring command taken more than once by the core");
    end
    command_request_last = irc_node_tb.dut.u_cfg_cdc.command_request;
  end

endmodule

bind irc_node_tb crossing_rules u_crossing_rules ();
