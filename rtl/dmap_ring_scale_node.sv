// ============================================================================
// dmap_ring_scale_node.sv : ring node holding one tile scale
// ============================================================================

module dmap_ring_scale_node #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        word_clock,
  input  logic        ring_reset,
  input  logic        shadow_reset,
  input  logic        scan_en,
  input  logic        locked,
  input  logic        word_valid,
  input  logic [32:0] word_data,
  output logic        node_valid,
  output logic [32:0] node_data,
  output logic [7:0]  scale
);

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        hit;
  logic        write;
  logic        mapped;
  logic        refused;
  logic        accepted;
  logic [15:0] read_data;

  assign hit      = word_valid & !word_data[31] & (word_data[28:25] == NODE);
  assign write    = word_data[29];
  assign mapped   = word_data[20:16] == 5'd0;
  assign refused  = write & mapped & locked;
  assign accepted = hit & write & mapped & !locked;

  assign read_data = mapped ? {8'd0, scale} : 16'd0;

  // ==========================================================================
  // Falling stage
  // ==========================================================================

  logic [32:0] result;
  logic        store;

  always_comb begin
    result = word_data;
    if (hit) begin
      result[31] = 1'b1;
      result[30] = refused;
      if (!write) begin
        result[15:0] = read_data;
      end
    end
  end

  always_ff @(negedge ring_clk) begin
    if (ring_reset) begin
      node_valid <= 1'b0;
      store      <= 1'b0;
    end else begin
      node_valid <= word_valid;
      store      <= accepted;
    end
  end

  always_ff @(negedge word_clock) begin
    node_data <= result;
  end

  // ==========================================================================
  // Scale shadow
  // ==========================================================================

  logic scale_clock;

  dmap_clock_gate u_scale_gate (
    .clk         (ring_clk),
    .enable      (store | shadow_reset),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale <= shadow_reset ? 8'd0 : node_data[7:0];
  end

endmodule
