// ============================================================================
// dmap_ring.sv : register ring of nine nodes on ring_clk
// ============================================================================

module dmap_ring (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         request,
  input  logic         acknowledge,
  input  logic [16:0]  snapshot,
  output logic [143:0] shadow_slots,
  output logic [3:0]   shadow_count,
  output logic [63:0]  shadow_scales,
  output logic         shadow_clear
);

  // ==========================================================================
  // Falling-edge resets
  // ==========================================================================

  // Rising-edge ring registers take their reset from this falling-edge copy,
  // so that the reset path keeps half a period of hold margin. The copy
  // leaves the R3 and E5 edges of the ring reset unchanged.
  logic falling_reset;
  logic shadow_reset;
  logic core_reset_seen;

  always_ff @(negedge ring_clk) begin
    falling_reset <= ring_reset;
    shadow_reset  <= ring_reset & core_reset_seen;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        input_clock;
  logic        input_valid;
  logic [31:0] input_data;

  dmap_clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge ring_clk) begin
    if (falling_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    input_data <= ring_in_data;
  end

  // ==========================================================================
  // Node stages and pass registers
  // ==========================================================================

  // One gate per hop clocks the pass register on its rising edge and the
  // next node's stage on its falling edge. Its enable is the valid of the
  // node before, which is settled in the low phase that the gate latches.
  logic [8:0]       node_valid;
  logic [8:0][32:0] node_data;
  logic [7:0]       pass_valid;
  logic [7:0][32:0] pass_data;
  logic [8:1]       hop_clock;
  logic [8:0]       locked;
  logic             loading;

  for (genvar hop = 1; hop <= 8; hop++) begin : g_hop
    dmap_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (node_valid[hop-1]),
      .test_enable (scan_en),
      .gated_clk   (hop_clock[hop])
    );

    always_ff @(posedge ring_clk) begin
      if (falling_reset) begin
        pass_valid[hop-1] <= 1'b0;
      end else begin
        pass_valid[hop-1] <= node_valid[hop-1];
      end
    end

    logic [32:0] pass_register;

    always_ff @(posedge hop_clock[hop]) begin
      pass_register <= node_data[hop-1];
    end

    assign pass_data[hop-1] = pass_register;
  end

  dmap_ring_slot_node u_node_0 (
    .ring_clk      (ring_clk),
    .word_clock    (input_clock),
    .ring_reset    (ring_reset),
    .falling_reset (falling_reset),
    .shadow_reset  (shadow_reset),
    .scan_en       (scan_en),
    .locked        (locked[0]),
    .loading       (loading),
    .snapshot      (snapshot),
    .word_valid    (input_valid),
    .word_data     (input_data),
    .node_valid    (node_valid[0]),
    .node_data     (node_data[0]),
    .slots         (shadow_slots),
    .slot_count    (shadow_count),
    .commit_clear  (shadow_clear)
  );

  for (genvar node = 1; node <= 8; node++) begin : g_scale
    dmap_ring_scale_node #(
      .NODE (4'(node))
    ) u_node (
      .ring_clk     (ring_clk),
      .word_clock   (hop_clock[node]),
      .ring_reset   (ring_reset),
      .shadow_reset (shadow_reset),
      .scan_en      (scan_en),
      .locked       (locked[node]),
      .word_valid   (pass_valid[node-1]),
      .word_data    (pass_data[node-1]),
      .node_valid   (node_valid[node]),
      .node_data    (node_data[node]),
      .scale        (shadow_scales[8*node-1:8*node-8])
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clock;
  logic output_marker;

  dmap_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (node_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge ring_clk) begin
    if (falling_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_valid[8];
    end
  end

  always_ff @(posedge output_clock) begin
    output_marker <= node_data[8][32];
    ring_out_data <= node_data[8][31:0];
  end

  // ==========================================================================
  // Locks
  // ==========================================================================

  // A node is locked while the marked word is in any rising stage after it
  // or the handshake is open. Only rising-edge registers feed the locks, so
  // the falling node stages read them with half a period of margin.
  logic busy;
  logic output_marked;

  assign output_marked = ring_out_valid & output_marker;
  assign locked[8]     = output_marked | busy;

  for (genvar node = 0; node < 8; node++) begin : g_lock
    assign locked[node] = (pass_valid[node] & pass_data[node][32]) | locked[node+1];
  end

  // ==========================================================================
  // Commit handshake
  // ==========================================================================

  dmap_ring_commit u_commit (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .falling_reset   (falling_reset),
    .core_reset      (core_reset),
    .acknowledge     (acknowledge),
    .marked          (output_marked),
    .request         (request),
    .loading         (loading),
    .busy            (busy),
    .core_reset_seen (core_reset_seen)
  );

endmodule
