// Reset synchronizer, pipelined reset tree and port gate of one clock domain.
module reset_tree #(
  parameter int GROUPS = 1
) (
  input  logic              clk,
  input  logic              reset_async_n,
  input  logic              scan_mode,
  output logic [GROUPS-1:0] reset_n,
  output logic              port_open,
  output logic              port_open_next
);

  logic reset_sync_n;

  reset_sync u_sync (
    .clk           (clk),
    .reset_async_n (reset_async_n),
    .scan_mode     (scan_mode),
    .reset_sync_n  (reset_sync_n)
  );

  // TREE
  // Each unit group gets its own copy of the second stage. The keep attribute stops synthesis from
  // merging the copies back into one net that spans the die.
  logic reset_stage1;
  logic port_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= reset_sync_n;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) always_ff @(posedge clk) begin
      reset_n[group] <= reset_stage1;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    port_stage2 <= reset_stage1;
  end

  // PORT GATE
  // The synchronizer output closes the ports at the first edge of a reset, long before the tree
  // reaches the units. The tree's last stage holds them closed until the units have left reset.
  assign port_open_next = reset_sync_n & port_stage2;

  always_ff @(posedge clk) begin
    port_open <= port_open_next;
  end

endmodule
