// ============================================================================
// dmap_search.sv : parity-constrained nearest-point label search
// ============================================================================

module dmap_search (
  input  logic            decision_clock,
  input  logic            label_clock,
  input  logic            gray,
  input  logic [3:0][5:0] offset,
  input  logic [3:0][4:0] penalty,
  output logic [7:0]      label
);

  // ==========================================================================
  // Hard decisions, parity and least flip penalty
  // ==========================================================================

  logic [3:0][1:0] hard_code;
  logic [3:0][1:0] neighbour_code;
  logic [3:0]      code_parity;

  // Regions 0 to 3 of the offset symbol carry Gray codes 00, 01, 11, 10.
  // Inside the inner regions offset bit 3 picks the nearer neighbour, and the
  // midpoints r = -8 and r = +8 take the upper one.
  for (genvar dim = 0; dim < 4; dim++) begin : g_decision
    logic [1:0] region;
    logic       upper_half;

    assign region      = offset[dim][5:4];
    assign upper_half  = offset[dim][3];
    assign hard_code[dim]   = {region[1], region[1] ^ region[0]};
    assign code_parity[dim] = region[0];

    always_comb begin
      case (region)
        2'd0:    neighbour_code[dim] = 2'b01;
        2'd1:    neighbour_code[dim] = upper_half ? 2'b11 : 2'b00;
        2'd2:    neighbour_code[dim] = upper_half ? 2'b10 : 2'b01;
        default: neighbour_code[dim] = 2'b11;
      endcase
    end
  end

  // Equal penalties go to the lower dimension index
  logic       low_pair_second;
  logic       high_pair_second;
  logic [4:0] low_pair_penalty;
  logic [4:0] high_pair_penalty;
  logic       high_pair_wins;
  logic [3:0] flip_select_next;

  assign low_pair_second   = penalty[1] < penalty[0];
  assign high_pair_second  = penalty[3] < penalty[2];
  assign low_pair_penalty  = low_pair_second ? penalty[1] : penalty[0];
  assign high_pair_penalty = high_pair_second ? penalty[3] : penalty[2];
  assign high_pair_wins    = high_pair_penalty < low_pair_penalty;

  assign flip_select_next[0] = !high_pair_wins && !low_pair_second;
  assign flip_select_next[1] = !high_pair_wins && low_pair_second;
  assign flip_select_next[2] = high_pair_wins && !high_pair_second;
  assign flip_select_next[3] = high_pair_wins && high_pair_second;

  logic [7:0] hard_label;
  logic [7:0] neighbour_label;
  logic       odd_parity;
  logic [3:0] flip_select;

  always_ff @(posedge decision_clock) begin
    hard_label      <= hard_code;
    neighbour_label <= neighbour_code;
    odd_parity      <= ^code_parity;
    flip_select     <= flip_select_next;
  end

  // ==========================================================================
  // Constrained label
  // ==========================================================================

  logic [7:0] label_next;

  for (genvar dim = 0; dim < 4; dim++) begin : g_label
    logic flip;

    assign flip = flip_select[dim] && odd_parity && !gray;
    assign label_next[2*dim+1:2*dim] = flip ? neighbour_label[2*dim+1:2*dim] : hard_label[2*dim+1:2*dim];
  end

  always_ff @(posedge label_clock) begin
    label <= label_next;
  end

endmodule
