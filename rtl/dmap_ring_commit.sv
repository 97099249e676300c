// ============================================================================
// dmap_ring_commit.sv : ring side of the commit handshake
// ============================================================================

module dmap_ring_commit (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic falling_reset,
  input  logic core_reset,
  input  logic acknowledge,
  input  logic marked,
  output logic request,
  output logic loading,
  output logic busy,
  output logic core_reset_seen
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_seen;

  dmap_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  dmap_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  // The acknowledge is ignored while the core is seen in reset.
  logic answered;
  logic withdrawn;
  logic releasing;
  logic request_copy;
  logic loading_copy;
  logic releasing_copy;

  assign answered  = acknowledge_seen & !core_reset_seen;
  assign withdrawn = !acknowledge_seen & !core_reset_seen;

  // The state moves on the falling edge and reads its rising-edge copy, so
  // that no state flop feeds itself on one edge and every hold path keeps
  // half a ring period of margin.
  always_ff @(negedge ring_clk) begin
    if (ring_reset) begin
      request   <= 1'b0;
      loading   <= 1'b0;
      releasing <= 1'b0;
    end else begin
      request   <= marked | (request_copy & !loading_copy);
      loading   <= request_copy & !loading_copy & answered;
      releasing <= loading_copy | (releasing_copy & !withdrawn);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (falling_reset) begin
      request_copy   <= 1'b0;
      loading_copy   <= 1'b0;
      releasing_copy <= 1'b0;
    end else begin
      request_copy   <= request;
      loading_copy   <= loading;
      releasing_copy <= releasing;
    end
  end

  assign busy = request_copy | releasing_copy;

endmodule
