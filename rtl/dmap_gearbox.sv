// ============================================================================
// dmap_gearbox.sv : packs one position's LLRs into slices of eight
// ============================================================================

module dmap_gearbox (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_format,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // ==========================================================================
  // Slice assembly
  // ==========================================================================

  // leftover is one-hot: bit h is set while h LLRs are held
  logic [7:0]  leftover;
  logic [27:0] held;
  logic [31:0] rotated;
  logic [31:0] held_mask;
  logic [31:0] slice;
  logic        complete;

  // Rotating the word by the leftover count puts its first LLR right after
  // the held ones, and its last LLRs at the bottom as the next leftover.
  always_comb begin
    rotated   = 32'd0;
    held_mask = 32'd0;
    for (int count = 0; count < 8; count++) begin
      rotated   = rotated | ({32{leftover[count]}} & ((in_data << (4 * count)) | (in_data >> (32 - 4 * count))));
      held_mask = held_mask | ({32{leftover[count]}} & ~(32'hffff_ffff << (4 * count)));
    end
  end

  assign slice    = (held_mask & {4'd0, held}) | (~held_mask & rotated);
  assign complete = in_valid & (in_format | ~leftover[0]);

  // ==========================================================================
  // Leftover count
  // ==========================================================================

  // An SP word of seven LLRs leaves one fewer behind, and from zero it
  // leaves seven. A Gray word of eight keeps the count.
  logic count_load;
  logic count_clock;

  assign count_load = (in_valid & ~in_format) | rst;

  dmap_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (rst) begin
      leftover <= 8'd1;
    end else begin
      leftover <= {leftover[0], leftover[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= complete;
    end
  end

  // ==========================================================================
  // Held LLRs and slice register
  // ==========================================================================

  logic held_clock;
  logic slice_clock;

  dmap_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  dmap_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (slice_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= rotated[27:0];
  end

  always_ff @(posedge slice_clock) begin
    out_data <= slice;
  end

endmodule
