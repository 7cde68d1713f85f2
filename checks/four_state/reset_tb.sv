// Four-state reset test of the node with every clock gate closed beforehand.
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 20.0;
  localparam int RESET_RING_CYCLES = 6;  // both resets held this long, above the minimum pulse
  localparam int IDLE_CYCLES = 2000;     // core cycles of idle before and after the second reset

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_clk = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [127:0] ant_data = '0;
  reg          ant_valid = 1'b0;
  reg  [127:0] rec_data = '0;
  reg          rec_valid = 1'b0;
  reg  [47:0]  chain_in_data = '0;
  reg          chain_in_valid = 1'b0;
  wire [47:0]  chain_out_data;
  wire         chain_out_valid;
  reg  [63:0]  bcast_in_data = '0;
  reg          bcast_in_valid = 1'b0;
  wire [63:0]  bcast_out_data;
  wire         bcast_out_valid;
  wire [63:0]  cov_data;
  wire         cov_valid;
  reg          cov_ready = 1'b1;
  reg  [7:0]   ring_in_data = '0;
  reg          ring_in_valid = 1'b0;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [8:0]   scan_in = '0;
  wire [8:0]   scan_out;

  irc_node dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(0.3 * CORE_PERIOD);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // PHASES
  localparam int POWER_UP = 0;
  localparam int TRAFFIC = 1;
  localparam int IDLE = 2;
  localparam int RESET = 3;
  localparam int AFTER = 4;

  integer phase = POWER_UP;
  integer errors = 0;
  integer core_samples = 0;
  integer ring_samples = 0;
  reg     valids_required_low = 1'b0;
  reg     known_required = 1'b0;
  reg     seen_chain = 1'b0;
  reg     seen_bcast = 1'b0;
  reg     seen_ring = 1'b0;

  function automatic [8*8-1:0] phase_name(input integer value);
    case (value)
      POWER_UP: phase_name = "power-up";
      TRAFFIC:  phase_name = "traffic";
      IDLE:     phase_name = "idle";
      RESET:    phase_name = "reset";
      default:  phase_name = "after";
    endcase
  endfunction

  task automatic report(input [8*64-1:0] message);
    errors = errors + 1;
    if (errors <= 10)
      $display("ERROR %0t %0s: %0s", $time, phase_name(phase), message);
  endtask

  // OUTPUT SAMPLING
  // Outputs are looked at just before each falling edge, half a cycle after the rising edge that moved them.
  always @(negedge clk) begin
    core_samples = core_samples + 1;
    if (known_required) begin
      if (^{chain_out_valid, bcast_out_valid, cov_valid} === 1'bx)
        report("core output valid unknown");
      if (^scan_out[7:0] === 1'bx)
        report("core scan_out unknown");
    end
    if (valids_required_low) begin
      if (chain_out_valid !== 1'b0)
        report("chain_out_valid not low");
      if (bcast_out_valid !== 1'b0)
        report("bcast_out_valid not low");
      if (cov_valid !== 1'b0)
        report("cov_valid not low");
    end
    seen_chain = seen_chain | (chain_out_valid === 1'b1);
    seen_bcast = seen_bcast | (bcast_out_valid === 1'b1);
  end

  always @(negedge ring_clk) begin
    ring_samples = ring_samples + 1;
    if (known_required) begin
      if (ring_out_valid === 1'bx || ring_out_valid === 1'bz)
        report("ring_out_valid unknown");
      if (scan_out[8] === 1'bx || scan_out[8] === 1'bz)
        report("ring scan_out unknown");
    end
    if (valids_required_low && ring_out_valid !== 1'b0)
      report("ring_out_valid not low");
    seen_ring = seen_ring | (ring_out_valid === 1'b1);
  end

  // STIMULUS
  task automatic core_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input integer count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_packet(input [6:0] hops, input [7:0] address, input [31:0] data);
    integer index;
    reg [55:0] bytes;
    bytes = {data, address, 8'h01, 1'b0, hops};
    for (index = 0; index < 7; index = index + 1) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic core_traffic;
    integer beat;
    for (beat = 0; beat < 64; beat = beat + 1) begin
      @(negedge clk);
      chain_in_valid = beat[0];
      chain_in_data = {16'h5a5a, beat[31:0]};
      bcast_in_valid = (beat % 8) == 0;
      bcast_in_data = {16'hB5E7, 4'd1, beat[7:0], 36'd0};
      ant_valid = (beat % 8) == 4;
      ant_data = {4{beat[31:0]}};
      rec_valid = (beat % 8) == 6;
      rec_data = ~{4{beat[31:0]}};
    end
    @(negedge clk);
    chain_in_valid = 1'b0;
    bcast_in_valid = 1'b0;
    ant_valid = 1'b0;
    rec_valid = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // POWER-UP RESET
    // The first ring edges load the synchronizers; after them every valid must be low.
    ring_cycles(3);
    valids_required_low = 1'b1;
    ring_cycles(RESET_RING_CYCLES - 3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    known_required = 1'b1;
    core_cycles(200);
    if (unknown_gates() != 0)
      report("a clock gate is unknown after the power-up reset");

    // TRAFFIC
    // Ring writes to this node and to others, broadcast SLOT headers and chain beats, with the node
    // unplaced, so the covariance unit of a non-tail node is never enabled.
    phase = TRAFFIC;
    valids_required_low = 1'b0;
    fork
      begin
        ring_packet(7'd0, 8'h00, 32'h0000_0003);
        ring_packet(7'd4, 8'h01, 32'h0100_0010);
      end
      core_traffic;
    join

    // IDLE
    phase = IDLE;
    core_cycles(IDLE_CYCLES);
    if (!seen_chain || !seen_bcast || !seen_ring)
      report("traffic did not reach chain_out, bcast_out and ring_out");
    $display("INFO gates before reset: %0d of %0d open", open_gates(), total_gates());
    if (open_gates() != 0)
      report("a clock gate is open in idle");

    // SECOND RESET
    // Both resets fall together between edges of either clock, with every clock gate closed.
    phase = RESET;
    #(0.37 * CORE_PERIOD);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    valids_required_low = 1'b1;
    ring_cycles(RESET_RING_CYCLES);
    #(0.21 * CORE_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // AFTER RESET
    phase = AFTER;
    core_cycles(IDLE_CYCLES);
    if (unknown_gates() != 0)
      report("a clock gate is unknown after reset");

    $display("INFO %0d core and %0d ring samples", core_samples, ring_samples);
    if (errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20 * IDLE_CYCLES * CORE_PERIOD);
    $display("FOUR_STATE FAIL: watchdog");
    $finish;
  end

  // CLOCK GATES
  // gates.vh is written by the run script from the elaborated design and counts the
  // latches of all clock-gate cells that are not closed.
  `include "gates.vh"

endmodule
