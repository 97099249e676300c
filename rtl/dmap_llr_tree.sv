// ============================================================================
// dmap_llr_tree.sv : max-log LLR tree over both polarizations
// ============================================================================

module dmap_llr_tree (
  input  logic            rest_clock,
  input  logic            distance_clock,
  input  logic            difference_clock,
  input  logic            gray,
  input  logic [3:0][5:0] offset,
  input  logic [3:0][4:0] penalty,
  output logic [7:0]      difference_sign,
  output logic [7:0][3:0] difference_magnitude
);

  // Distances are in units of 32 and taken relative to the nearest level of
  // each dimension. A group of dimensions then costs 0 at the parity of its
  // hard decisions and its least flip penalty at the other parity. Joining
  // groups takes an XOR and a minimum but no adder.

  // ==========================================================================
  // Polarization pairs and the other three dimensions
  // ==========================================================================

  logic [3:0]      parity;
  logic [1:0]      pair_parity;
  logic [1:0][4:0] pair_penalty;
  logic [3:0]      rest_parity_next;
  logic [3:0][4:0] rest_penalty_next;

  for (genvar dim = 0; dim < 4; dim++) begin : g_parity
    assign parity[dim] = offset[dim][4];
  end

  for (genvar pol = 0; pol < 2; pol++) begin : g_pair
    logic [4:0] first;
    logic [4:0] second;

    assign first  = penalty[2*pol];
    assign second = penalty[2*pol+1];
    assign pair_parity[pol]  = parity[2*pol] ^ parity[2*pol+1];
    assign pair_penalty[pol] = (second < first) ? second : first;
  end

  // Gray points carry no parity constraint. A zero rest penalty reduces the
  // distances to the per-dimension Gray terms.
  for (genvar dim = 0; dim < 4; dim++) begin : g_rest
    logic [4:0] partner;
    logic [4:0] other_pair;

    assign partner    = penalty[dim^1];
    assign other_pair = pair_penalty[1-dim/2];
    assign rest_parity_next[dim]  = parity[dim^1] ^ pair_parity[1-dim/2];
    assign rest_penalty_next[dim] = gray ? 5'd0 : ((other_pair < partner) ? other_pair : partner);
  end

  // ==========================================================================
  // Level distances
  // ==========================================================================

  logic [3:0][3:0][4:0] level_distance_next;

  // Level metrics are ((r - L)^2 - u^2 + 48u) / 32 + 28 in the offset symbol
  // u, which gives u + 30, 46, 78 - u and 126 - 2u for -24, -8, +8 and +24.
  // The nearest level is the decision region. For every bit, one of its two
  // values has a point that costs at most 16 (one flip). Clamping at 31 thus
  // keeps every difference up to the LLR clamp of 15 exact.
  for (genvar dim = 0; dim < 4; dim++) begin : g_level
    logic [3:0][7:0] level_metric;

    assign level_metric[0] = 8'(offset[dim]) + 8'd30;
    assign level_metric[1] = 8'd46;
    assign level_metric[2] = 8'd78 - 8'(offset[dim]);
    assign level_metric[3] = 8'd126 - 8'(offset[dim]) * 8'd2;

    // Each level is subtracted against all four levels and the region selects
    // afterwards, which keeps the select off the adder path.
    for (genvar level = 0; level < 4; level++) begin : g_excess
      logic [3:0][4:0] candidate;

      for (genvar nearest = 0; nearest < 4; nearest++) begin : g_candidate
        logic [7:0] excess;

        assign excess = level_metric[level] - level_metric[nearest];
        assign candidate[nearest] = (excess > 8'd31) ? 5'd31 : excess[4:0];
      end

      assign level_distance_next[dim][level] = candidate[offset[dim][5:4]];
    end
  end

  logic [3:0]           rest_parity;
  logic [3:0][4:0]      rest_penalty;
  logic [3:0][3:0][4:0] level_distance;

  always_ff @(posedge rest_clock) begin
    rest_parity    <= rest_parity_next;
    rest_penalty   <= rest_penalty_next;
    level_distance <= level_distance_next;
  end

  // ==========================================================================
  // Least distance per label bit value
  // ==========================================================================

  logic [7:0][4:0] distance_zero_next;
  logic [7:0][4:0] distance_one_next;

  for (genvar dim = 0; dim < 4; dim++) begin : g_distance
    logic [5:0] even_cost;
    logic [5:0] odd_cost;
    logic [5:0] sum_outer_low;
    logic [5:0] sum_inner_low;
    logic [5:0] sum_inner_high;
    logic [5:0] sum_outer_high;
    logic [5:0] lsb_zero;
    logic [5:0] lsb_one;
    logic [5:0] msb_zero;
    logic [5:0] msb_one;

    assign even_cost = rest_parity[dim] ? 6'(rest_penalty[dim]) : 6'd0;
    assign odd_cost  = rest_parity[dim] ? 6'd0 : 6'(rest_penalty[dim]);

    // Levels -24, -8, +8 and +24, each with the rest cost of its parity
    assign sum_outer_low  = 6'(level_distance[dim][0]) + even_cost;
    assign sum_inner_low  = 6'(level_distance[dim][1]) + odd_cost;
    assign sum_inner_high = 6'(level_distance[dim][2]) + even_cost;
    assign sum_outer_high = 6'(level_distance[dim][3]) + odd_cost;

    // Code bit 0 is 0 at -24 and +24, and code bit 1 is 0 at -24 and -8.
    // One of the two sums in every minimum carries no rest cost, which bounds
    // the minimum by 31.
    assign lsb_zero = (sum_outer_high < sum_outer_low) ? sum_outer_high : sum_outer_low;
    assign lsb_one  = (sum_inner_low < sum_inner_high) ? sum_inner_low : sum_inner_high;
    assign msb_zero = (sum_inner_low < sum_outer_low) ? sum_inner_low : sum_outer_low;
    assign msb_one  = (sum_outer_high < sum_inner_high) ? sum_outer_high : sum_inner_high;

    assign distance_zero_next[2*dim]   = lsb_zero[4:0];
    assign distance_one_next[2*dim]    = lsb_one[4:0];
    assign distance_zero_next[2*dim+1] = msb_zero[4:0];
    assign distance_one_next[2*dim+1]  = msb_one[4:0];
  end

  logic [7:0][4:0] distance_zero;
  logic [7:0][4:0] distance_one;

  always_ff @(posedge distance_clock) begin
    distance_zero <= distance_zero_next;
    distance_one  <= distance_one_next;
  end

  // ==========================================================================
  // Distance difference, clamped
  // ==========================================================================

  logic [7:0]      sign_next;
  logic [7:0][3:0] magnitude_next;

  // A difference of 13 or more saturates the LLR at every nonzero scale, and
  // clamping at 15 keeps the result exact.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_difference
    logic [5:0] one_less_zero;
    logic [4:0] zero_less_one;
    logic [4:0] magnitude;

    assign one_less_zero = 6'(distance_one[bit_index]) - 6'(distance_zero[bit_index]);
    assign zero_less_one = distance_zero[bit_index] - distance_one[bit_index];

    assign sign_next[bit_index] = one_less_zero[5];
    assign magnitude = one_less_zero[5] ? zero_less_one : one_less_zero[4:0];
    assign magnitude_next[bit_index] = (magnitude > 5'd15) ? 4'd15 : magnitude[3:0];
  end

  always_ff @(posedge difference_clock) begin
    difference_sign      <= sign_next;
    difference_magnitude <= magnitude_next;
  end

endmodule
