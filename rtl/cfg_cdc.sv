// Request and acknowledge crossing between the configuration ring and the core.
module cfg_cdc (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         scan_en,

  // RING SIDE
  input  logic         command_apply,
  input  logic         command_prj,
  input  logic         command_clear,
  input  logic [4:0]   shadow_placement,
  input  logic [24:0]  shadow_frame,
  input  logic [13:0]  shadow_rs_mask,
  input  logic [7:0]   command_slot,
  input  logic [7:0]   shadow_prj_address,
  input  logic [127:0] command_prj_word,
  output logic         crossing_busy,
  output logic [92:0]  ring_status,

  // CORE SIDE
  output logic         apply_valid,
  output logic [4:0]   apply_placement,
  output logic [24:0]  apply_frame,
  output logic [13:0]  apply_rs_mask,
  output logic [7:0]   apply_slot,
  output logic         prj_valid,
  output logic [7:0]   prj_address,
  output logic [127:0] prj_data,
  output logic         clear_valid,
  input  logic [92:0]  status_snapshot
);

  // COMMAND PAYLOAD
  logic         command_start;
  logic [135:0] payload_fields;
  logic         payload_clk;
  logic [2:0]   payload_kind;     // {clear, prj, apply}
  logic [135:0] payload;

  assign command_start = command_apply | command_prj | command_clear;

  // A PRJ word fills the payload, an APPLY reuses its low bits
  always_comb begin
    payload_fields = {shadow_prj_address, command_prj_word};
    if (command_apply) begin
      payload_fields[51:0] = {command_slot, shadow_rs_mask, shadow_frame, shadow_placement};
    end
  end

  // The payload gate stays shut through a ring reset and the payload has no reset, so a request
  // that the core has already seen keeps its data until the core has taken it.
  clock_gate u_payload_gate (
    .clk         (ring_clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_kind <= {command_clear, command_prj, command_apply};
    payload <= payload_fields;
  end

  // RING SIDE HANDSHAKES
  logic       command_request;
  logic       status_request;
  logic [1:0] ack_ring;           // {status, command}
  logic       status_copy;
  logic [92:0] status_held;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      command_request <= 1'b0;
    end else if (command_start) begin
      command_request <= 1'b1;
    end else if (ack_ring[0]) begin
      command_request <= 1'b0;
    end
  end

  // After a ring reset the acknowledge of an earlier request must fall before the next request
  assign crossing_busy = command_request | ack_ring[0];

  // Status requests run back to back
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= !ack_ring[1];
    end
  end

  assign status_copy = status_request & ack_ring[1];

  gated_register #(
    .WIDTH (93)
  ) u_ring_status (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .scan_en (scan_en),
    .load    (status_copy),
    .d       (status_held),
    .q       (ring_status)
  );

  // CORE SIDE HANDSHAKES
  logic [1:0] request_core;       // {status, command}
  logic       command_ack;
  logic       status_ack;
  logic       command_capture;
  logic       status_capture;
  logic       command_taken;
  logic [2:0] core_kind;          // {clear, prj, apply}
  logic [135:0] core_payload;

  sync_2ff #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .d   ({status_request, command_request}),
    .q   (request_core)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   ({status_ack, command_ack}),
    .q   (ack_ring)
  );

  assign command_capture = request_core[0] & !command_ack;
  assign status_capture = request_core[1] & !status_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_taken <= 1'b0;
    end else begin
      command_taken <= command_capture;
    end
  end

  // A core reset lets each acknowledge fall with its request but never clears it, so a command taken
  // before the reset is not taken again after it, and the ring side may still be copying the held
  // snapshot. At power-up the ring reset clears both requests and with them the acknowledges.
  always_ff @(posedge clk) begin
    command_ack <= request_core[0] & (command_ack | reset_n);
    status_ack <= request_core[1] & (status_ack | reset_n);
  end

  gated_register #(
    .WIDTH      (139),
    .RESETTABLE (1'b0)
  ) u_core_payload (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (command_capture),
    .d       ({payload_kind, payload}),
    .q       ({core_kind, core_payload})
  );

  // The snapshot holds through a core reset, since the ring side may be copying it
  gated_register #(
    .WIDTH         (93),
    .RESETTABLE    (1'b0),
    .HOLD_IN_RESET (1'b1)
  ) u_status_held (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (status_capture),
    .d       (status_snapshot),
    .q       (status_held)
  );

  // CORE OUTPUTS
  assign apply_valid = command_taken & core_kind[0];
  assign prj_valid = command_taken & core_kind[1];
  assign clear_valid = command_taken & core_kind[2];

  assign apply_placement = core_payload[4:0];
  assign apply_frame = core_payload[29:5];
  assign apply_rs_mask = core_payload[43:30];
  assign apply_slot = core_payload[51:44];
  assign prj_data = core_payload[127:0];
  assign prj_address = core_payload[135:128];

endmodule
