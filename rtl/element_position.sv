// Position of the next element in its symbol, counted by element, PRB and subband.
module element_position (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       restart,          // the element in hand is element 0
  input  logic       advance,
  input  logic [8:0] prbs_last,
  input  logic [3:0] sb_size_last,
  output logic [5:0] subband,
  output logic       subband_first,
  output logic       subband_last,
  output logic       symbol_last
);

  // COUNTERS
  logic [3:0] element_count;           // element in its PRB
  logic [3:0] prb_in_subband;
  logic [8:0] prb_in_symbol;
  logic [5:0] subband_count;

  logic [3:0] element_now;
  logic [3:0] prb_subband_now;
  logic [8:0] prb_symbol_now;
  logic       prb_last;
  logic       subband_prb_last;
  logic       symbol_prb_last;

  assign element_now = restart ? 4'd0 : element_count;
  assign prb_subband_now = restart ? 4'd0 : prb_in_subband;
  assign prb_symbol_now = restart ? 9'd0 : prb_in_symbol;
  assign subband = restart ? 6'd0 : subband_count;

  assign prb_last = element_now == 4'd11;
  assign subband_prb_last = prb_subband_now == sb_size_last;
  assign symbol_prb_last = prb_symbol_now == prbs_last;

  assign subband_first = element_now == 4'd0 && prb_subband_now == 4'd0;
  assign subband_last = prb_last && (subband_prb_last || symbol_prb_last);
  assign symbol_last = prb_last && symbol_prb_last;

  // STEP
  always_ff @(posedge clk) begin
    if (!reset_n || (restart && !advance)) begin
      element_count <= 4'd0;
      prb_in_subband <= 4'd0;
      prb_in_symbol <= 9'd0;
      subband_count <= 6'd0;
    end else if (advance) begin
      if (!prb_last) begin
        element_count <= element_now + 4'd1;
        prb_in_subband <= prb_subband_now;
        prb_in_symbol <= prb_symbol_now;
        subband_count <= subband;
      end else if (symbol_prb_last) begin
        element_count <= 4'd0;
        prb_in_subband <= 4'd0;
        prb_in_symbol <= 9'd0;
        subband_count <= 6'd0;
      end else if (subband_prb_last) begin
        element_count <= 4'd0;
        prb_in_subband <= 4'd0;
        prb_in_symbol <= prb_symbol_now + 9'd1;
        subband_count <= subband + 6'd1;
      end else begin
        element_count <= 4'd0;
        prb_in_subband <= prb_subband_now + 4'd1;
        prb_in_symbol <= prb_symbol_now + 9'd1;
        subband_count <= subband;
      end
    end
  end

endmodule
