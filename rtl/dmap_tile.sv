// ============================================================================
// dmap_tile.sv : hardened demapper tile of LANES lanes
// ============================================================================

module dmap_tile #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  input  logic                in_valid,
  input  logic                in_format,
  input  logic [7:0]          in_scale,
  input  logic [LANES*24-1:0] in_sym,
  output logic                label_valid,
  output logic [LANES*8-1:0]  label_data,
  output logic                llr_valid,
  output logic                llr_format,
  output logic [LANES*32-1:0] llr_data
);

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset and valid pipeline
  // ==========================================================================

  // Stages: 1 input, 2 metrics, 3 decisions and rest terms, 4 label and
  // distances, 5 differences, 6 LLRs.
  logic       reset;
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic [6:1] stage_enable;
  logic [6:1] stage_clock;

  assign stage_enable = {valid[5:1], in_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [LANES*24-1:0] symbol;
  logic [6:1]          format;
  logic [4:1][7:0]     scale;

  always_ff @(posedge stage_clock[1]) begin
    symbol    <= in_sym;
    format[1] <= in_format;
    scale[1]  <= in_scale;
  end

  // ==========================================================================
  // Format and scale travel with the word
  // ==========================================================================

  for (genvar stage = 2; stage <= 4; stage++) begin : g_carry
    always_ff @(posedge stage_clock[stage]) begin
      format[stage] <= format[stage-1];
      scale[stage]  <= scale[stage-1];
    end
  end

  // ==========================================================================
  // LLR step thresholds
  // ==========================================================================

  // With distances in units of 32, |LLR| >= k exactly when scale times the
  // clamped difference is at least 2k - 1. Each threshold is the least
  // difference that reaches step k, and 16 (never reached) at a zero scale.
  function automatic logic [7:1][4:0] step_thresholds(logic [7:0] scale_value);
    logic [7:1][4:0] result;
    for (int step = 1; step <= 7; step++) begin
      result[step] = 5'd16;
      for (int difference = 15; difference >= 1; difference--) begin
        if (int'(scale_value) * difference >= 2 * step - 1) begin
          result[step] = 5'(difference);
        end
      end
    end
    return result;
  endfunction

  logic [7:1][4:0] threshold;

  always_ff @(posedge stage_clock[5]) begin
    format[5] <= format[4];
    threshold <= step_thresholds(scale[4]);
  end

  always_ff @(posedge stage_clock[6]) begin
    format[6] <= format[5];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dmap_lane u_lane (
      .metric_clock     (stage_clock[2]),
      .decision_clock   (stage_clock[3]),
      .label_clock      (stage_clock[4]),
      .difference_clock (stage_clock[5]),
      .llr_clock        (stage_clock[6]),
      .metric_gray      (format[2]),
      .decision_gray    (format[3]),
      .threshold        (threshold),
      .symbol           (symbol[24*lane+23:24*lane]),
      .label            (label_data[8*lane+7:8*lane]),
      .llr              (llr_data[32*lane+31:32*lane])
    );
  end

  assign label_valid = valid[4];
  assign llr_valid   = valid[6];
  assign llr_format  = format[6];

endmodule
