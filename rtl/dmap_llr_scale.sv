// ============================================================================
// dmap_llr_scale.sv : LLR scale, round half away and saturate
// ============================================================================

module dmap_llr_scale (
  input  logic            clk,
  input  logic [7:1][4:0] threshold,
  input  logic            sign,
  input  logic [3:0]      magnitude,
  output logic [3:0]      llr
);

  // Step k of the LLR magnitude is reached when the magnitude is at least
  // threshold k, which replaces the product compare scale * magnitude
  // >= 2k - 1.
  logic [2:0] level;
  logic [3:0] llr_next;

  always_comb begin
    level = 3'd0;
    for (int step = 1; step <= 7; step++) begin
      if (5'(magnitude) >= threshold[step]) begin
        level = 3'(step);
      end
    end
  end

  assign llr_next = sign ? -4'(level) : 4'(level);

  always_ff @(posedge clk) begin
    llr <= llr_next;
  end

endmodule
