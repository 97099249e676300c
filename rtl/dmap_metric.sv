// ============================================================================
// dmap_metric.sv : offset symbol and flip penalty of one dimension
// ============================================================================

module dmap_metric (
  input  logic       clk,
  input  logic [5:0] symbol,
  output logic [5:0] offset,
  output logic [4:0] penalty
);

  // Offset binary u = r + 32 runs from 0 to 63, and its top two bits are the
  // decision region.
  logic [5:0] offset_next;

  assign offset_next = {~symbol[5], symbol[4:0]};

  // Flip penalty
  logic [1:0] region;
  logic [3:0] position;
  logic       toward_upper;
  logic [4:0] penalty_next;

  // Moving to the nearest level of the other code parity adds 32 times the
  // distance from r to the nearest decision threshold (-16, 0 or +16) to the
  // squared distance, and only that distance is kept.
  assign region       = offset_next[5:4];
  assign position     = offset_next[3:0];
  assign toward_upper = (region == 2'd0) || ((region != 2'd3) && position[3]);
  assign penalty_next = toward_upper ? 5'd16 - 5'(position) : 5'(position);

  always_ff @(posedge clk) begin
    offset  <= offset_next;
    penalty <= penalty_next;
  end

endmodule
