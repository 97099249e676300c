// ============================================================================
// dmap_label_port.sv : label output port register
// ============================================================================

module dmap_label_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   tile_label_valid,
  input  logic [127:0] tile_label_data,
  output logic         label_valid,
  output logic [127:0] label_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      label_valid <= 1'b0;
    end else begin
      label_valid <= tile_label_valid[4];
    end
  end

  // The tiles run in lockstep, so every tile's label_valid is the same. The
  // valid pin takes the tile beside it and each column's gate its own tile,
  // which keeps every enable inside its column.
  // rst stays high through the cycle in which the tiles take their own reset
  // (dmap_top), so labels of words from before a reset can still arrive
  // while rst is high. They must not replace the labels on the port.
  for (genvar column = 0; column < 8; column++) begin : g_column
    logic        load;
    logic        data_clock;
    logic [15:0] labels;

    assign load = tile_label_valid[column] & ~rst;

    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      labels <= tile_label_data[16*column+15:16*column];
    end

    assign label_data[16*column+15:16*column] = labels;
  end

endmodule
