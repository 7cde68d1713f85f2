// Start point of a slot or a reconstruction run, fixed by a header from the root.
module frame_timer
  import irc_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       seen,
  input  logic [7:0] seen_slot,
  input  logic [3:0] position,
  input  logic       taken,
  output logic       due,
  output logic [7:0] slot
);

  // The parser reports a header two cycles after its port cycle h, and elements are judged one cycle
  // after their port cycle, so a count of SLOT_LEAD - 2 - 3k makes due true in the judge cycle of
  // port cycle h + SLOT_LEAD - 3k.
  localparam logic [5:0] LOAD_BASE = 6'(SLOT_LEAD - 2);

  logic       armed;
  logic [5:0] countdown;
  logic [5:0] position_delay;

  assign position_delay = {position, 1'b0} + {2'b00, position};

  // Due is registered, true in the cycle that the count reaches zero and after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      due <= 1'b0;
    end else if (seen) begin
      armed <= 1'b1;
      due <= 1'b0;
    end else if (taken) begin
      armed <= 1'b0;
      due <= 1'b0;
    end else begin
      due <= armed && countdown <= 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (seen) begin
      countdown <= LOAD_BASE - position_delay;
      slot <= seen_slot;
    end else if (countdown != 6'd0) begin
      countdown <= countdown - 6'd1;
    end
  end

endmodule
