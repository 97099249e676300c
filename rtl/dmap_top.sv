// ============================================================================
// dmap_top.sv : Eryngium-DMAP demapper top level
// ============================================================================

module dmap_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  input  logic [383:0] sym_data,
  input  logic         slot_strobe,
  output logic         label_valid,
  output logic [127:0] label_data,
  output logic         llr_valid,
  output logic [511:0] llr_data,
  input  logic         llr_gap,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic ring_reset;
  logic ring_reset_seen;

  dmap_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  dmap_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  dmap_sync u_ring_reset_view (
    .clk      (clk),
    .data_in  (ring_reset),
    .data_out (ring_reset_seen)
  );

  // ==========================================================================
  // Feeder
  // ==========================================================================

  logic [143:0] pending_slots;
  logic [3:0]   pending_count;
  logic         word_valid;
  logic         word_format;
  logic [383:0] word_data;

  dmap_feeder u_feeder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .slot_strobe   (slot_strobe),
    .pending_slots (pending_slots),
    .pending_count (pending_count),
    .word_valid    (word_valid),
    .word_format   (word_format),
    .word_data     (word_data)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Every tile registers rst once inside, so rst goes to the tiles directly
  // to keep the first accepted word at E5. The tiles' registers therefore
  // clear one cycle after the top's, and in that cycle their outputs still
  // carry words accepted before the reset. tile_reset copies the tiles'
  // reset register, and the label port and the packer, which take the
  // tiles' outputs, stay in reset while rst or tile_reset is high. This
  // also holds for a reset of one cycle, which test mode passes to rst
  // unchanged.
  logic tile_reset;
  logic output_reset;

  always_ff @(posedge clk) begin
    tile_reset <= rst;
  end

  assign output_reset = rst | tile_reset;

  logic [63:0]  scales;
  logic [7:0]   tile_label_valid;
  logic [127:0] tile_label_data;
  logic [7:0]   llr_in_valid;
  logic [7:0]   llr_in_format;
  logic [511:0] llr_in_data;

  dmap_tile u_tile_0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[7:0]),
    .in_sym      (word_data[47:0]),
    .label_valid (tile_label_valid[0]),
    .label_data  (tile_label_data[15:0]),
    .llr_valid   (llr_in_valid[0]),
    .llr_format  (llr_in_format[0]),
    .llr_data    (llr_in_data[63:0])
  );

  dmap_tile u_tile_1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[15:8]),
    .in_sym      (word_data[95:48]),
    .label_valid (tile_label_valid[1]),
    .label_data  (tile_label_data[31:16]),
    .llr_valid   (llr_in_valid[1]),
    .llr_format  (llr_in_format[1]),
    .llr_data    (llr_in_data[127:64])
  );

  dmap_tile u_tile_2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[23:16]),
    .in_sym      (word_data[143:96]),
    .label_valid (tile_label_valid[2]),
    .label_data  (tile_label_data[47:32]),
    .llr_valid   (llr_in_valid[2]),
    .llr_format  (llr_in_format[2]),
    .llr_data    (llr_in_data[191:128])
  );

  dmap_tile u_tile_3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[31:24]),
    .in_sym      (word_data[191:144]),
    .label_valid (tile_label_valid[3]),
    .label_data  (tile_label_data[63:48]),
    .llr_valid   (llr_in_valid[3]),
    .llr_format  (llr_in_format[3]),
    .llr_data    (llr_in_data[255:192])
  );

  dmap_tile u_tile_4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[39:32]),
    .in_sym      (word_data[239:192]),
    .label_valid (tile_label_valid[4]),
    .label_data  (tile_label_data[79:64]),
    .llr_valid   (llr_in_valid[4]),
    .llr_format  (llr_in_format[4]),
    .llr_data    (llr_in_data[319:256])
  );

  dmap_tile u_tile_5 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[47:40]),
    .in_sym      (word_data[287:240]),
    .label_valid (tile_label_valid[5]),
    .label_data  (tile_label_data[95:80]),
    .llr_valid   (llr_in_valid[5]),
    .llr_format  (llr_in_format[5]),
    .llr_data    (llr_in_data[383:320])
  );

  dmap_tile u_tile_6 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[55:48]),
    .in_sym      (word_data[335:288]),
    .label_valid (tile_label_valid[6]),
    .label_data  (tile_label_data[111:96]),
    .llr_valid   (llr_in_valid[6]),
    .llr_format  (llr_in_format[6]),
    .llr_data    (llr_in_data[447:384])
  );

  dmap_tile u_tile_7 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (),
    .in_valid    (word_valid),
    .in_format   (word_format),
    .in_scale    (scales[63:56]),
    .in_sym      (word_data[383:336]),
    .label_valid (tile_label_valid[7]),
    .label_data  (tile_label_data[127:112]),
    .llr_valid   (llr_in_valid[7]),
    .llr_format  (llr_in_format[7]),
    .llr_data    (llr_in_data[511:448])
  );

  // ==========================================================================
  // Label port
  // ==========================================================================

  dmap_label_port u_label_port (
    .clk              (clk),
    .rst              (output_reset),
    .scan_en          (scan_en),
    .tile_label_valid (tile_label_valid),
    .tile_label_data  (tile_label_data),
    .label_valid      (label_valid),
    .label_data       (label_data)
  );

  // ==========================================================================
  // LLR packer
  // ==========================================================================

  logic        status_clear;
  logic        overflow;
  logic [15:0] drops;

  dmap_packer u_packer (
    .clk           (clk),
    .rst           (output_reset),
    .scan_en       (scan_en),
    .llr_in_valid  (llr_in_valid),
    .llr_in_format (llr_in_format),
    .llr_in_data   (llr_in_data),
    .llr_gap       (llr_gap),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .status_clear  (status_clear),
    .overflow      (overflow),
    .drops         (drops)
  );

  // ==========================================================================
  // Register ring and commit
  // ==========================================================================

  logic         request;
  logic         acknowledge;
  logic [16:0]  snapshot;
  logic [143:0] shadow_slots;
  logic [3:0]   shadow_count;
  logic [63:0]  shadow_scales;
  logic         shadow_clear;

  dmap_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_reset     (rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .shadow_slots   (shadow_slots),
    .shadow_count   (shadow_count),
    .shadow_scales  (shadow_scales),
    .shadow_clear   (shadow_clear)
  );

  dmap_commit_core u_commit (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ring_reset_seen (ring_reset_seen),
    .request         (request),
    .shadow_slots    (shadow_slots),
    .shadow_count    (shadow_count),
    .shadow_scales   (shadow_scales),
    .shadow_clear    (shadow_clear),
    .overflow        (overflow),
    .drops           (drops),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .status_clear    (status_clear),
    .pending_slots   (pending_slots),
    .pending_count   (pending_count),
    .scales          (scales)
  );

endmodule
