// ============================================================================
// dmap_lane.sv : one demapper lane, label search and LLRs
// ============================================================================

module dmap_lane (
  input  logic            metric_clock,
  input  logic            decision_clock,
  input  logic            label_clock,
  input  logic            difference_clock,
  input  logic            llr_clock,
  input  logic            metric_gray,
  input  logic            decision_gray,
  input  logic [7:1][4:0] threshold,
  input  logic [23:0]     symbol,
  output logic [7:0]      label,
  output logic [31:0]     llr
);

  // ==========================================================================
  // Distance metrics
  // ==========================================================================

  logic [3:0][5:0] offset;
  logic [3:0][4:0] penalty;

  for (genvar dim = 0; dim < 4; dim++) begin : g_metric
    dmap_metric u_metric (
      .clk     (metric_clock),
      .symbol  (symbol[6*dim+5:6*dim]),
      .offset  (offset[dim]),
      .penalty (penalty[dim])
    );
  end

  // ==========================================================================
  // Label search
  // ==========================================================================

  dmap_search u_search (
    .decision_clock (decision_clock),
    .label_clock    (label_clock),
    .gray           (decision_gray),
    .offset         (offset),
    .penalty        (penalty),
    .label          (label)
  );

  // ==========================================================================
  // LLR tree and scaling
  // ==========================================================================

  logic [7:0]      difference_sign;
  logic [7:0][3:0] difference_magnitude;

  dmap_llr_tree u_llr_tree (
    .rest_clock           (decision_clock),
    .distance_clock       (label_clock),
    .difference_clock     (difference_clock),
    .gray                 (metric_gray),
    .offset               (offset),
    .penalty              (penalty),
    .difference_sign      (difference_sign),
    .difference_magnitude (difference_magnitude)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scale
    dmap_llr_scale u_llr_scale (
      .clk       (llr_clock),
      .threshold (threshold),
      .sign      (difference_sign[bit_index]),
      .magnitude (difference_magnitude[bit_index]),
      .llr       (llr[4*bit_index+3:4*bit_index])
    );
  end

endmodule
