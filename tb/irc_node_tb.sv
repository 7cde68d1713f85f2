// Self-checking testbench of the interference-whitening node.
module irc_node_tb;
  import irc_pkg::FOLD;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;      // mismatches and violations printed in full
  localparam int WATCHDOG_MARGIN = 2000; // core cycles past the planned end

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [127:0] ant_data;
  logic         ant_valid;
  logic [127:0] rec_data;
  logic         rec_valid;
  logic [47:0]  chain_in_data;
  logic         chain_in_valid;
  logic [47:0]  chain_out_data;
  logic         chain_out_valid;
  logic [63:0]  bcast_in_data;
  logic         bcast_in_valid;
  logic [63:0]  bcast_out_data;
  logic         bcast_out_valid;
  logic [63:0]  cov_data;
  logic         cov_valid;
  logic         cov_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  irc_node dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ant_data        (ant_data),
    .ant_valid       (ant_valid),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .bcast_in_data   (bcast_in_data),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_out_data  (bcast_out_data),
    .bcast_out_valid (bcast_out_valid),
    .cov_data        (cov_data),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CASE CONTENTS
  typedef struct packed {
    logic         rst_n;
    logic         ant_valid;
    logic [127:0] ant_data;
    logic         rec_valid;
    logic [127:0] rec_data;
    logic         chain_valid;
    logic [47:0]  chain_data;
    logic         bcast_valid;
    logic [63:0]  bcast_data;
    logic         cov_ready;
  } core_input_t;

  typedef struct packed {
    logic         rst_n;
    logic         valid;
    logic [7:0]   data;
  } ring_input_t;

  typedef struct packed {
    logic         chain_valid;
    logic [47:0]  chain_data;
    logic         bcast_valid;
    logic [63:0]  bcast_data;
  } core_output_t;

  int           core_input_cycle[$];
  core_input_t  core_input_value[$];
  int           ring_input_cycle[$];
  ring_input_t  ring_input_value[$];
  int           core_output_cycle[$];
  core_output_t core_output_value[$];
  int           cov_output_cycle[$];
  logic [63:0]  cov_output_value[$];
  int           ring_output_cycle[$];
  logic [63:0]  ring_output_value[$];

  string test_name;
  string case_folder;
  real   period;
  int    core_cycles = -1;
  int    ring_cycles = -1;
  int    figure_first_cycle = -1;
  int    figure_last_cycle = -1;
  int    figure_elements = -1;
  int    case_fold = -1;
  int    activity_first_cycle = -1;
  int    activity_last_cycle = -1;

  // RESULTS
  int mismatches = 0;
  int violations = 0;
  int case_errors = 0;
  bit core_done = 0;
  bit ring_done = 0;

  function automatic void mismatch(string clock, int cycle, string port, logic [63:0] expected, logic [63:0] seen);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH %s %0d %s expected %0h seen %0h", clock, cycle, port, expected, seen);
  endfunction

  function automatic void violation(string clock, int cycle, string rule);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ASSERTION %s %0d %s", clock, cycle, rule);
  endfunction

  function automatic void case_error(string file, int line, string problem);
    case_errors++;
    if (case_errors <= REPORT_LIMIT)
      $display("CASE ERROR %s line %0d %s", file, line, problem);
  endfunction

  // CASE READING
  function automatic int open_case_file(string name);
    int handle;
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0)
      case_error(name, 0, "cannot be opened");
    return handle;
  endfunction

  function automatic bit skipped_line(string text);
    return text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == "\r";
  endfunction

  function automatic void read_params();
    int    handle;
    int    line_number = 0;
    string text;
    string key;
    int    value;
    handle = open_case_file("params.txt");
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (skipped_line(text))
        continue;
      if ($sscanf(text, "%s %d", key, value) != 2) begin
        case_error("params.txt", line_number, "is not 'key value'");
        continue;
      end
      case (key)
        "cycles":               core_cycles = value;
        "ring_cycles":          ring_cycles = value;
        "fold":                 case_fold = value;
        "figure_first_cycle":   figure_first_cycle = value;
        "figure_last_cycle":    figure_last_cycle = value;
        "figure_elements":      figure_elements = value;
        "activity_first_cycle": activity_first_cycle = value;
        "activity_last_cycle":  activity_last_cycle = value;
        default: ;
      endcase
    end
    $fclose(handle);
    if (core_cycles < 1)
      case_error("params.txt", 0, "has no 'cycles'");
    if (ring_cycles < 0)
      case_error("params.txt", 0, "has no 'ring_cycles'");
    if (case_fold >= 0 && case_fold != FOLD)
      case_error("params.txt", 0, $sformatf("was generated for FOLD %0d, the package has %0d", case_fold, FOLD));
  endfunction

  function automatic void read_core_inputs();
    int          handle;
    int          line_number = 0;
    string       text;
    int          cycle;
    logic        reset;
    logic        ant_valid;
    logic [127:0] ant_word;
    logic        rec_valid;
    logic [127:0] rec_word;
    logic        chain_valid;
    logic [47:0] chain_word;
    logic        bcast_valid;
    logic [63:0] bcast_word;
    logic        ready;
    core_input_t value;
    handle = open_case_file("core_in.txt");
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (skipped_line(text))
        continue;
      if ($sscanf(text, "%d %h %h %h %h %h %h %h %h %h %h", cycle, reset, ant_valid, ant_word, rec_valid, rec_word,
                  chain_valid, chain_word, bcast_valid, bcast_word, ready) != 11) begin
        case_error("core_in.txt", line_number, "does not have 11 fields");
        continue;
      end
      value = {reset, ant_valid, ant_word, rec_valid, rec_word, chain_valid, chain_word, bcast_valid, bcast_word, ready};
      if (core_input_cycle.size() == 0 ? cycle != 0 : cycle <= core_input_cycle[$])
        case_error("core_in.txt", line_number, "is out of order or does not start at cycle 0");
      core_input_cycle.push_back(cycle);
      core_input_value.push_back(value);
    end
    $fclose(handle);
    if (core_input_cycle.size() == 0)
      case_error("core_in.txt", 0, "has no lines");
  endfunction

  function automatic void read_ring_inputs();
    int          handle;
    int          line_number = 0;
    string       text;
    int          cycle;
    logic        reset;
    logic        valid;
    logic [7:0]  data;
    ring_input_t value;
    handle = open_case_file("ring_in.txt");
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (skipped_line(text))
        continue;
      if ($sscanf(text, "%d %h %h %h", cycle, reset, valid, data) != 4) begin
        case_error("ring_in.txt", line_number, "does not have 4 fields");
        continue;
      end
      value = {reset, valid, data};
      if (ring_input_cycle.size() == 0 ? cycle != 0 : cycle <= ring_input_cycle[$])
        case_error("ring_in.txt", line_number, "is out of order or does not start at ring cycle 0");
      ring_input_cycle.push_back(cycle);
      ring_input_value.push_back(value);
    end
    $fclose(handle);
    if (ring_input_cycle.size() == 0)
      case_error("ring_in.txt", 0, "has no lines");
  endfunction

  function automatic void read_core_outputs();
    int           handle;
    int           line_number = 0;
    string        text;
    int           cycle;
    logic         chain_valid;
    logic [47:0]  chain_word;
    logic         bcast_valid;
    logic [63:0]  bcast_word;
    core_output_t value;
    handle = open_case_file("core_out.txt");
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (skipped_line(text))
        continue;
      if ($sscanf(text, "%d %h %h %h %h", cycle, chain_valid, chain_word, bcast_valid, bcast_word) != 5) begin
        case_error("core_out.txt", line_number, "does not have 5 fields");
        continue;
      end
      value = {chain_valid, chain_word, bcast_valid, bcast_word};
      if (core_output_cycle.size() > 0 && cycle <= core_output_cycle[$])
        case_error("core_out.txt", line_number, "is out of order");
      core_output_cycle.push_back(cycle);
      core_output_value.push_back(value);
    end
    $fclose(handle);
  endfunction

  function automatic void read_beats(string name, ref int cycles[$], ref logic [63:0] values[$]);
    int          handle;
    int          line_number = 0;
    string       text;
    int          cycle;
    logic [63:0] value;
    handle = open_case_file(name);
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (skipped_line(text))
        continue;
      if ($sscanf(text, "%d %h", cycle, value) != 2) begin
        case_error(name, line_number, "does not have 2 fields");
        continue;
      end
      if (cycles.size() > 0 && cycle <= cycles[$])
        case_error(name, line_number, "is out of order");
      cycles.push_back(cycle);
      values.push_back(value);
    end
    $fclose(handle);
  endfunction

  // DRIVERS
  function automatic void drive_core(core_input_t value);
    rst_n          = value.rst_n;
    ant_valid      = value.ant_valid;
    ant_data       = value.ant_data;
    rec_valid      = value.rec_valid;
    rec_data       = value.rec_data;
    chain_in_valid = value.chain_valid;
    chain_in_data  = value.chain_data;
    bcast_in_valid = value.bcast_valid;
    bcast_in_data  = value.bcast_data;
    cov_ready      = value.cov_ready;
  endfunction

  function automatic void drive_ring(ring_input_t value);
    ring_rst_n    = value.rst_n;
    ring_in_valid = value.valid;
    ring_in_data  = value.data;
  endfunction

  // CLOCKS
  // Cycle 0 starts one period after time zero, so that the first inputs, resets low, are
  // in place before the first rising edge and edge 0 already sees both resets.
  task automatic run_core_clock();
    for (longint edge_number = 0; ; edge_number++) begin
      #(period * (edge_number + 1) - $realtime);
      clk = 1'b1;
      #(period * (edge_number + 1.5) - $realtime);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    for (longint edge_number = 0; ; edge_number++) begin
      #(period * (20 * edge_number + 1.3) - $realtime);
      ring_clk = 1'b1;
      #(period * (20 * edge_number + 11.3) - $realtime);
      ring_clk = 1'b0;
    end
  endtask

  // CORE SIDE
  // Outputs of cycle c are sampled at its falling edge, then the inputs of cycle c are applied.
  // A covariance beat is taken when cov_valid of cycle c meets the cov_ready applied for cycle c.
  task automatic run_core();
    int           next_input = 0;
    int           next_output = 0;
    int           next_cov = 0;
    core_output_t expected;
    logic         edge_rst_n;
    bit           reset_seen = 0;
    int           quiet_until = -1;
    logic         chain_valid_seen;
    logic [47:0]  chain_data_seen;
    logic         bcast_valid_seen;
    logic [63:0]  bcast_data_seen;
    logic         cov_valid_seen;
    logic [63:0]  cov_data_seen;
    logic         cov_taken;
    logic         cov_held = 0;         // a beat was offered and not taken last cycle
    logic [63:0]  cov_held_data = '0;
    logic [2:0]   bcast_valid_history = '0;
    logic [63:0]  bcast_data_history[3];
    logic [3:0]   chain_in_history = '0;
    logic [15:0]  own_beat_history = '0;
    logic         chain_valid_last = 0;
    int           figure_groups = 0;
    int           figure_first_start = -1;
    int           figure_last_start = -1;

    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge clk);
      edge_rst_n = rst_n;

      // SAMPLE
      chain_valid_seen = chain_out_valid;
      chain_data_seen  = chain_out_data;
      bcast_valid_seen = bcast_out_valid;
      bcast_data_seen  = bcast_out_data;
      cov_valid_seen   = cov_valid;
      cov_data_seen    = cov_data;

      // DRIVE
      if (next_input < core_input_cycle.size() && core_input_cycle[next_input] == cycle) begin
        drive_core(core_input_value[next_input]);
        next_input++;
      end
      cov_taken = cov_valid_seen && cov_ready;

      // CHAIN AND BROADCAST
      expected = '0;
      if (next_output < core_output_cycle.size() && core_output_cycle[next_output] == cycle) begin
        expected = core_output_value[next_output];
        next_output++;
      end
      if (chain_valid_seen !== expected.chain_valid)
        mismatch("cycle", cycle, "chain_out_valid", 64'(expected.chain_valid), 64'(chain_valid_seen));
      else if (expected.chain_valid && chain_data_seen !== expected.chain_data)
        mismatch("cycle", cycle, "chain_out_data", 64'(expected.chain_data), 64'(chain_data_seen));
      if (bcast_valid_seen !== expected.bcast_valid)
        mismatch("cycle", cycle, "bcast_out_valid", 64'(expected.bcast_valid), 64'(bcast_valid_seen));
      else if (expected.bcast_valid && bcast_data_seen !== expected.bcast_data)
        mismatch("cycle", cycle, "bcast_out_data", 64'(expected.bcast_data), 64'(bcast_data_seen));

      // COVARIANCE
      if (next_cov < cov_output_cycle.size() && cov_output_cycle[next_cov] == cycle) begin
        if (cov_taken !== 1'b1)
          mismatch("cycle", cycle, "cov beat taken", 64'(1), 64'(cov_taken));
        else if (cov_data_seen !== cov_output_value[next_cov])
          mismatch("cycle", cycle, "cov_data", cov_output_value[next_cov], cov_data_seen);
        next_cov++;
      end else if (cov_taken !== 1'b0) begin
        mismatch("cycle", cycle, "cov beat taken", 64'(0), 64'(cov_taken));
      end

      // PROTOCOL CHECKS
      if (edge_rst_n === 1'b0) begin
        reset_seen = 1;
        quiet_until = cycle + 4;
      end
      if (reset_seen && $isunknown({chain_valid_seen, bcast_valid_seen, cov_valid_seen}))
        violation("cycle", cycle, "core output valid unknown after reset");
      if (cycle <= quiet_until && (chain_valid_seen || bcast_valid_seen || cov_valid_seen))
        violation("cycle", cycle, "core output valid high within four cycles of core reset");
      if (bcast_valid_seen === 1'b1 && !(bcast_valid_history[2] && bcast_data_history[2] === bcast_data_seen))
        violation("cycle", cycle, "bcast_out beat without the same bcast_in beat three cycles earlier");
      if (cov_valid_seen === 1'b1 && $isunknown(cov_data_seen))
        violation("cycle", cycle, "cov_data unknown while cov_valid");
      if (cov_held && !(cov_valid_seen === 1'b1 && cov_data_seen === cov_held_data))
        violation("cycle", cycle, "cov beat changed or withdrawn before it was taken");

      // A beat not explained by chain_in four cycles earlier is the node's own. Own beats of
      // elements at least FOLD cycles apart never exceed four in any FOLD consecutive cycles.
      own_beat_history = {own_beat_history[14:0], chain_valid_seen === 1'b1 && !chain_in_history[3]};
      if ($countones(own_beat_history & 16'((1 << FOLD) - 1)) > 4)
        violation("cycle", cycle, "chain_out beats closer than the layer schedule allows");

      // THROUGHPUT FIGURE
      if (chain_valid_seen === 1'b1 && !chain_valid_last && cycle >= figure_first_cycle && cycle <= figure_last_cycle) begin
        figure_groups++;
        if (figure_first_start < 0)
          figure_first_start = cycle;
        figure_last_start = cycle;
      end
      chain_valid_last = chain_valid_seen === 1'b1;

      // HISTORY
      cov_held = cov_valid_seen === 1'b1 && cov_ready !== 1'b1 && rst_n === 1'b1;
      cov_held_data = cov_data_seen;
      bcast_valid_history = {bcast_valid_history[1:0], bcast_in_valid === 1'b1};
      bcast_data_history[2] = bcast_data_history[1];
      bcast_data_history[1] = bcast_data_history[0];
      bcast_data_history[0] = bcast_in_data;
      chain_in_history = {chain_in_history[2:0], chain_in_valid === 1'b1};
    end

    // LEFTOVER EXPECTATIONS
    if (next_output < core_output_cycle.size())
      case_error("core_out.txt", 0, $sformatf("has %0d lines at or past cycle %0d", core_output_cycle.size() - next_output, core_cycles));
    if (next_cov < cov_output_cycle.size())
      case_error("cov_out.txt", 0, $sformatf("has %0d lines at or past cycle %0d", cov_output_cycle.size() - next_cov, core_cycles));

    $display("Core side: %0d chain and broadcast lines and %0d covariance beats checked", next_output, next_cov);

    // FIGURE
    if (figure_elements > 0) begin
      if (figure_groups != figure_elements) begin
        mismatches++;
        $display("MISMATCH cycles %0d to %0d chain_out element groups expected %0d seen %0d",
                 figure_first_cycle, figure_last_cycle, figure_elements, figure_groups);
      end
      if (figure_groups > 1)
        $display("FIGURE cycles_per_element %.3f", real'(figure_last_start - figure_first_start) / real'(figure_groups - 1));
    end
    core_done = 1;
  endtask

  // RING SIDE
  task automatic run_ring();
    int   next_input = 0;
    int   next_output = 0;
    logic edge_rst_n;
    bit   reset_seen = 0;
    int   quiet_until = -1;
    logic valid_seen;
    logic [7:0] data_seen;
    logic expected_valid;
    logic [7:0] expected_data;
    logic [1:0] valid_history = '0;

    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      @(negedge ring_clk);
      edge_rst_n = ring_rst_n;
      valid_seen = ring_out_valid;
      data_seen  = ring_out_data;

      if (next_input < ring_input_cycle.size() && ring_input_cycle[next_input] == cycle) begin
        drive_ring(ring_input_value[next_input]);
        next_input++;
      end

      // RING OUTPUT
      expected_valid = 0;
      expected_data  = '0;
      if (next_output < ring_output_cycle.size() && ring_output_cycle[next_output] == cycle) begin
        expected_valid = 1;
        expected_data  = ring_output_value[next_output][7:0];
        next_output++;
      end
      if (valid_seen !== expected_valid)
        mismatch("ring cycle", cycle, "ring_out_valid", 64'(expected_valid), 64'(valid_seen));
      else if (expected_valid && data_seen !== expected_data)
        mismatch("ring cycle", cycle, "ring_out_data", 64'(expected_data), 64'(data_seen));

      // PROTOCOL CHECKS
      if (edge_rst_n === 1'b0) begin
        reset_seen = 1;
        quiet_until = cycle + 4;
      end
      if (reset_seen && $isunknown(valid_seen))
        violation("ring cycle", cycle, "ring_out_valid unknown after reset");
      if (cycle <= quiet_until && valid_seen === 1'b1)
        violation("ring cycle", cycle, "ring_out_valid high within four cycles of ring reset");
      if (valid_seen === 1'b1 && !valid_history[1])
        violation("ring cycle", cycle, "ring_out byte without a ring_in byte two cycles earlier");
      valid_history = {valid_history[0], ring_in_valid === 1'b1};
    end

    $display("Ring side: %0d ring bytes checked", next_output);
    if (next_output < ring_output_cycle.size())
      case_error("ring_out.txt", 0, $sformatf("has %0d lines at or past ring cycle %0d", ring_output_cycle.size() - next_output, ring_cycles));
    ring_done = 1;
  endtask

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
  always @(negedge clk) begin
    if (!status_window && dut.u_cfg_cdc.status_ack === 1'b1 && status_ack_last !== 1'b1) begin
      status_window = 1;
      status_moved = 0;
      status_opened = dut.u_cfg_cdc.u_status_held.q;
    end else if (status_window && dut.u_cfg_cdc.u_status_held.q !== status_opened) begin
      status_moved = 1;
    end
    status_ack_last = dut.u_cfg_cdc.status_ack;
  end

  always @(posedge ring_clk) begin
    if (dut.u_cfg_cdc.ring_reset_n !== 1'b1) begin
      status_window = 0;
    end else if (dut.u_cfg_cdc.status_copy === 1'b1) begin
      if (status_window && (status_moved || dut.u_cfg_cdc.u_status_held.q !== status_opened))
        violation("ring cycle", $rtoi($realtime / period / 20.0), "held status snapshot changed between its acknowledge and the ring copy");
      status_window = 0;
    end
  end

  // COMMAND CROSSING
  // Each rise of command_request is one ring write of APPLY, PRJ_DATA3 or CLEAR, and the core takes
  // it at most once, also when a core reset falls between the take and the drop of the request.
  // The rise is seen at a falling edge of clk, at least two cycles before the core can take it.
  int   command_takes = 0;
  logic command_request_last = 0;

  always @(negedge clk) begin
    if (dut.u_cfg_cdc.command_request === 1'b1 && command_request_last !== 1'b1)
      command_takes = 0;
    if (dut.u_cfg_cdc.command_taken === 1'b1) begin
      command_takes++;
      if (command_takes == 2)
        violation("cycle", $rtoi($realtime / period - 1.0), "ring command taken more than once by the core");
    end
    command_request_last = dut.u_cfg_cdc.command_request;
  end

  // WATCHDOG
  task automatic run_watchdog();
    #(period * (1 + (core_cycles > 20 * ring_cycles ? core_cycles : 20 * ring_cycles) + WATCHDOG_MARGIN));
    give_up($sformatf("WATCHDOG time-out at %.1f ns, core side done %0d, ring side done %0d", $realtime, core_done, ring_done));
  endtask

  // MAIN
  // The time step still completes after $finish, so every verdict is followed by a return.
  task automatic give_up(string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_case();
    clk         = 1'b0;
    ring_clk    = 1'b0;
    drive_core('{rst_n: 1'b1, default: '0});
    drive_ring('{rst_n: 1'b1, default: '0});
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      give_up("No +test=<run> given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      give_up("No +period_ns given");
      return;
    end
    case_folder = {"tests/cases/", test_name};

    read_params();
    read_core_inputs();
    read_ring_inputs();
    read_core_outputs();
    read_beats("cov_out.txt", cov_output_cycle, cov_output_value);
    read_beats("ring_out.txt", ring_output_cycle, ring_output_value);
    if (case_errors > 0) begin
      give_up({"Case ", case_folder, " cannot be run"});
      return;
    end
    $display("Run %s: %0d core cycles, %0d ring cycles, period %.3f ns, FOLD %0d",
             test_name, core_cycles, ring_cycles, period, FOLD);

    // Power window in simulation time, for the activity of the power runs
    if (activity_first_cycle >= 0 && activity_last_cycle > activity_first_cycle) begin
      $display("FIGURE power_window_start_ns %.3f", period * (activity_first_cycle + 1));
      $display("FIGURE power_window_end_ns %.3f", period * (activity_last_cycle + 2));
    end

    // The resets fall here, so that the synchronizers see an edge before clk starts.
    #(period / 4);
    drive_core(core_input_value[0]);
    drive_ring(ring_input_value[0]);

    fork
      run_core_clock();
      run_ring_clock();
      run_core();
      run_ring();
      run_watchdog();
    join_none
    wait (core_done && ring_done);

    $display("Run %s: %0d mismatches, %0d protocol violations, %0d case errors",
             test_name, mismatches, violations, case_errors);
    if (mismatches == 0 && violations == 0 && case_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial
    run_case();

endmodule
