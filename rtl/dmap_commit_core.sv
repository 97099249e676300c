// ============================================================================
// dmap_commit_core.sv : core side of the commit handshake
// ============================================================================

module dmap_commit_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ring_reset_seen,
  input  logic         request,
  input  logic [143:0] shadow_slots,
  input  logic [3:0]   shadow_count,
  input  logic [63:0]  shadow_scales,
  input  logic         shadow_clear,
  input  logic         overflow,
  input  logic [15:0]  drops,
  output logic         acknowledge,
  output logic [16:0]  snapshot,
  output logic         status_clear,
  output logic [143:0] pending_slots,
  output logic [3:0]   pending_count,
  output logic [63:0]  scales
);

  // ==========================================================================
  // Request detection
  // ==========================================================================

  logic request_sync;

  dmap_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request is left unanswered for 15 cycles after a core reset. An
  // acknowledge that the reset dropped then stays low for more than two
  // ring_clk periods, so the ring never samples a snapshot being reloaded.
  logic [3:0] settle;
  logic       ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 4'd15;
    end else if (!ready) begin
      settle <= settle - 4'd1;
    end
  end

  assign ready = (settle == 4'd0) & !rst;

  logic request_seen;
  logic load;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync & ready;
    end
  end

  assign load = ready & request_sync & !request_seen & !ring_reset_seen;

  // ==========================================================================
  // Configuration in use
  // ==========================================================================

  // Cleared only while both resets are asserted, so either reset alone
  // keeps the configuration in use.
  logic configuration_clear;
  logic pending_clock;

  assign configuration_clear = rst & ring_reset_seen;

  dmap_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load | configuration_clear),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (configuration_clear) begin
      pending_slots <= 144'd0;
      pending_count <= 4'd0;
    end else begin
      pending_slots <= shadow_slots;
      pending_count <= shadow_count;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_scale
    logic       scale_clock;
    logic [7:0] scale_register;

    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | configuration_clear),
      .test_enable (scan_en),
      .gated_clk   (scale_clock)
    );

    always_ff @(posedge scale_clock) begin
      if (configuration_clear) begin
        scale_register <= 8'd0;
      end else begin
        scale_register <= shadow_scales[8*tile +: 8];
      end
    end

    assign scales[8*tile +: 8] = scale_register;
  end

  // ==========================================================================
  // Status snapshot and acknowledge
  // ==========================================================================

  // The snapshot and the packer's clear act on the same edge one cycle after
  // the load, so a drop on the edge before is in the snapshot and a drop on
  // that edge is counted after the clear.
  logic capture;
  logic snapshot_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture      <= 1'b0;
      status_clear <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      capture      <= load;
      status_clear <= load & shadow_clear;
      acknowledge  <= capture | (acknowledge & request_sync);
    end
  end

  dmap_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {overflow, drops};
  end

endmodule
