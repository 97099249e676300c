// ============================================================================
// dmap_feeder.sv : symbol port registers and slot sequencer
// ============================================================================

module dmap_feeder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sym_valid,
  input  logic [383:0] sym_data,
  input  logic         slot_strobe,
  input  logic [143:0] pending_slots,
  input  logic [3:0]   pending_count,
  output logic         word_valid,
  output logic         word_format,
  output logic [383:0] word_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      strobe     <= 1'b0;
    end else begin
      word_valid <= sym_valid;
      strobe     <= sym_valid & slot_strobe;
    end
  end

  // One gate per tile column keeps each gated clock beside its pins
  for (genvar column = 0; column < 8; column++) begin : g_column
    logic        data_clock;
    logic [47:0] symbols;

    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (sym_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      symbols <= sym_data[48*column+47:48*column];
    end

    assign word_data[48*column+47:48*column] = symbols;
  end

  // ==========================================================================
  // Slot of the word in the port register
  // ==========================================================================

  // The entry of the current slot is kept in registers (slot_format,
  // slot_length, slot_last) and loaded one word ahead, so the word's format
  // and the end of its slot come without a table look-up.
  logic [143:0] active_slots;
  logic [3:0]   active_count;
  logic [3:0]   slot;
  logic [7:0]   word;
  logic         restart;
  logic         slot_format;
  logic [7:0]   slot_length;
  logic         slot_last;

  logic         pattern_start;
  logic [3:0]   slot_now;
  logic [7:0]   word_now;
  logic [7:0]   length_now;
  logic         last_now;
  logic         slot_done;
  logic         pattern_done;

  assign pattern_start = restart | strobe;
  assign slot_now      = pattern_start ? 4'd0 : slot;
  assign word_now      = pattern_start ? 8'd0 : word;
  assign length_now    = pattern_start ? pending_slots[7:0] : slot_length;
  assign last_now      = pattern_start ? (pending_count == 4'd0) : slot_last;
  assign slot_done     = (word_now == length_now);
  assign pattern_done  = slot_done & last_now;

  assign word_format = pattern_start ? pending_slots[8] : slot_format;

  // ==========================================================================
  // Sequencer position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot    <= 4'd0;
      word    <= 8'd0;
      restart <= 1'b1;
    end else if (word_valid) begin
      slot    <= pattern_done ? 4'd0 : slot_now + {3'd0, slot_done};
      word    <= slot_done ? 8'd0 : word_now + 8'd1;
      restart <= pattern_done;
    end
  end

  // ==========================================================================
  // Entry of the current slot
  // ==========================================================================

  // After the last slot the next word is a pattern start and takes its
  // entry from the pending table, so the entry loaded then is not used.
  logic [3:0] following_slot;
  logic [8:0] following_entry;
  logic       following_last;
  logic       entry_load;
  logic       entry_clock;

  assign following_slot  = slot + 4'd1;
  assign following_entry = pattern_start ? pending_slots[17:9] : active_slots[9*following_slot +: 9];
  assign following_last  = pattern_start ? (pending_count == 4'd1) : (following_slot == active_count);
  assign entry_load      = word_valid & (slot_done | pattern_start);

  dmap_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (slot_done) begin
      slot_format <= following_entry[8];
      slot_length <= following_entry[7:0];
      slot_last   <= following_last;
    end else begin
      slot_format <= pending_slots[8];
      slot_length <= pending_slots[7:0];
      slot_last   <= (pending_count == 4'd0);
    end
  end

  // ==========================================================================
  // Active slot table
  // ==========================================================================

  // Every reset makes the next word a pattern start, which loads the table
  // before any word reads it, so the table needs no reset of its own.
  logic table_load;
  logic table_clock;

  assign table_load = word_valid & pattern_start;

  dmap_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    active_slots <= pending_slots;
    active_count <= pending_count;
  end

endmodule
