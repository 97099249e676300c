// ============================================================================
// dmap_ring_slot_node.sv : ring node 0 with slots, commit and status
// ============================================================================

module dmap_ring_slot_node (
  input  logic         ring_clk,
  input  logic         word_clock,
  input  logic         ring_reset,
  input  logic         falling_reset,
  input  logic         shadow_reset,
  input  logic         scan_en,
  input  logic         locked,
  input  logic         loading,
  input  logic [16:0]  snapshot,
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  output logic         node_valid,
  output logic [32:0]  node_data,
  output logic [143:0] slots,
  output logic [3:0]   slot_count,
  output logic         commit_clear
);

  localparam logic [4:0] COUNT_ADDRESS  = 5'h10;
  localparam logic [4:0] COMMIT_ADDRESS = 5'h11;
  localparam logic [4:0] STATUS_ADDRESS = 5'h12;
  localparam logic [4:0] DROPS_ADDRESS  = 5'h13;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [4:0]  address;
  logic        hit;
  logic        write;
  logic        slot_access;
  logic        writable;
  logic        refused;
  logic        accepted;
  logic        marking;
  logic        status;
  logic [15:0] drops;
  logic [15:0] read_data;

  assign address     = word_data[20:16];
  assign hit         = word_valid & !word_data[31] & (word_data[28:25] == 4'd0);
  assign write       = word_data[29];
  assign slot_access = !address[4];
  assign writable    = slot_access | (address == COUNT_ADDRESS) | (address == COMMIT_ADDRESS);
  assign refused     = write & writable & locked;
  assign accepted    = hit & write & writable & !locked;
  assign marking     = accepted & (address == COMMIT_ADDRESS);

  always_comb begin
    if (slot_access) begin
      read_data = {7'd0, slots[9*address[3:0] +: 9]};
    end else begin
      case (address)
        COUNT_ADDRESS  : read_data = {12'd0, slot_count};
        COMMIT_ADDRESS : read_data = {15'd0, locked};
        STATUS_ADDRESS : read_data = {15'd0, status};
        DROPS_ADDRESS  : read_data = drops;
        default        : read_data = 16'd0;
      endcase
    end
  end

  // ==========================================================================
  // Falling stage
  // ==========================================================================

  // Bit 32 is the commit marker, which travels with the COMMIT word.
  logic [32:0] result;
  logic        store;

  always_comb begin
    result = {1'b0, word_data};
    if (hit) begin
      result[32] = marking;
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
  // Shadows
  // ==========================================================================

  logic [4:0] store_address;

  assign store_address = node_data[20:16];

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic       slot_clock;
    logic [8:0] slot_register;

    dmap_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      ((store & (store_address == 5'(slot))) | shadow_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_register <= shadow_reset ? 9'd0 : node_data[8:0];
    end

    assign slots[9*slot +: 9] = slot_register;
  end

  logic count_clock;

  dmap_clock_gate u_count_gate (
    .clk         (ring_clk),
    .enable      ((store & (store_address == COUNT_ADDRESS)) | shadow_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    slot_count <= shadow_reset ? 4'd0 : node_data[3:0];
  end

  logic commit_clock;

  dmap_clock_gate u_commit_gate (
    .clk         (ring_clk),
    .enable      ((store & (store_address == COMMIT_ADDRESS)) | shadow_reset),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    commit_clear <= shadow_reset ? 1'b0 : node_data[0];
  end

  // ==========================================================================
  // Status from the last commit
  // ==========================================================================

  logic status_clock;

  dmap_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (loading | falling_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (falling_reset) begin
      status <= 1'b0;
      drops  <= 16'd0;
    end else begin
      status <= snapshot[16];
      drops  <= snapshot[15:0];
    end
  end

endmodule
