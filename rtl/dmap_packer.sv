// ============================================================================
// dmap_packer.sv : LLR gearboxes, SRAM FIFO and beat port
// ============================================================================

module dmap_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   llr_in_valid,
  input  logic [7:0]   llr_in_format,
  input  logic [511:0] llr_in_data,
  input  logic         llr_gap,
  output logic         llr_valid,
  output logic [511:0] llr_data,
  input  logic         status_clear,
  output logic         overflow,
  output logic [15:0]  drops
);

  localparam int COLUMNS = 8;
  localparam int AHEAD   = 4;

  // ==========================================================================
  // Gearboxes
  // ==========================================================================

  logic [15:0]  slice_valid;
  logic [511:0] slice;
  logic         set_valid;

  // The tiles run in lockstep, so each position takes the valid and format
  // of its own tile, and no enable crosses the band from one tile.
  for (genvar position = 0; position < 16; position++) begin : g_position
    dmap_gearbox u_gearbox (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (llr_in_valid[position / 2]),
      .in_format (llr_in_format[position / 2]),
      .in_data   (llr_in_data[32*position+31:32*position]),
      .out_valid (slice_valid[position]),
      .out_data  (slice[32*position+31:32*position])
    );
  end

  // Every position sees the same formats, so their slices complete together.
  // A position in the middle of the band is taken, beside the controller.
  assign set_valid = slice_valid[8];

  // ==========================================================================
  // Access phase
  // ==========================================================================

  // phase low: the SRAM-facing registers loaded at the next edge write A and
  // read B. phase high: they write B and read A.
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [8:0] fill;
  logic [7:0] write_word;
  logic       skid_valid;
  logic [6:0] skid_address;
  logic       write_aligned;
  logic       accept;
  logic       drop;
  logic       skid_load;
  logic       write_valid;
  logic [6:0] write_address;

  assign drop   = set_valid & fill[8];
  assign accept = set_valid & ~fill[8];

  // A word whose SRAM is not writable at the next access waits one cycle in
  // the skid. The SRAMs alternate, so every later word of the same burst
  // also passes the skid, and a direct write never meets a skid write.
  assign skid_load     = accept & ~write_aligned;
  assign write_valid   = (accept & write_aligned) | skid_valid;
  assign write_address = write_aligned ? write_word[7:1] : skid_address;

  // write_aligned is high when the SRAM of the next word to write is in its
  // write phase at the next access (write_word[0] == phase). It is kept as a
  // register so the write decision does not wait for the fan-out of phase.
  // It toggles with phase and holds when a word is accepted, because the
  // SRAMs of consecutive words alternate.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word    <= 8'd0;
      write_aligned <= 1'b1;
      skid_valid    <= 1'b0;
    end else begin
      write_word    <= write_word + {7'd0, accept};
      write_aligned <= ~(write_aligned ^ accept);
      skid_valid    <= skid_load;
    end
  end

  logic skid_address_clock;

  dmap_clock_gate u_skid_address_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_address_clock)
  );

  always_ff @(posedge skid_address_clock) begin
    skid_address <= write_word[7:1];
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [7:0] read_word;
  logic [8:0] written;
  logic       read_aligned;
  logic       gap_pin;
  logic       gap_hold;
  logic [2:0] buffered;
  logic [1:0] buffer_tail;
  logic       read_issued;
  logic       read_arriving;
  logic       readable;
  logic       space;
  logic       issue;
  logic       beat;

  // llr_gap sampled at edge n forbids the beat driven from edge n+2
  always_ff @(posedge clk) begin
    gap_pin  <= llr_gap;
    gap_hold <= gap_pin;
  end

  // written counts the words at the SRAM-facing registers or in an SRAM
  // that are not yet read, which is fill less a word in the skid. A word at
  // the SRAM-facing registers is written before any read decided now
  // reaches the SRAM.
  assign readable = (written != 9'd0);

  // No beat leaves at the edge where reset takes hold, so llr_data keeps
  // the last beat that was driven.
  assign beat = (buffered != 3'd0) & ~gap_hold & ~rst;

  // A read decided in cycle c is at the SRAM pins from edge c+1, on rd_out
  // from c+2 and in the read-ahead buffer from c+3, so it can leave with the
  // beat of edge c+4. A place is reserved when the read is decided, and the
  // place that this cycle's beat frees counts as free. With a backlog a
  // missed read costs two read cycles, because the next word waits for its
  // SRAM's read phase. Four places per column cover that, so every cycle
  // that llr_gap allows carries a beat and a gap costs exactly one beat.
  assign space = ({1'b0, buffered} + {3'd0, read_issued} + {3'd0, read_arriving} < 4'(AHEAD)) | beat;
  assign issue = readable & read_aligned & space;

  // read_aligned is high when the SRAM of the next word to read is in its
  // read phase at the next access (read_word[0] != phase), kept in the same
  // way as write_aligned.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill          <= 9'd0;
      read_word     <= 8'd0;
      written       <= 9'd0;
      read_aligned  <= 1'b0;
      read_issued   <= 1'b0;
      read_arriving <= 1'b0;
      buffered      <= 3'd0;
      buffer_tail   <= 2'd0;
      llr_valid     <= 1'b0;
    end else begin
      fill          <= (accept == issue) ? fill : accept ? fill + 9'd1 : fill - 9'd1;
      read_word     <= read_word + {7'd0, issue};
      written       <= (write_valid == issue) ? written : write_valid ? written + 9'd1 : written - 9'd1;
      read_aligned  <= ~(read_aligned ^ issue);
      read_issued   <= issue;
      read_arriving <= read_issued;
      buffered      <= buffered + {2'd0, read_arriving} - {2'd0, beat};
      buffer_tail   <= buffer_tail + {1'b0, read_arriving};
      llr_valid     <= beat;
    end
  end

  // ==========================================================================
  // Overflow and drop counter
  // ==========================================================================

  // A drop in the cycle of status_clear counts after the clear
  logic [15:0] drops_counted;

  assign drops_counted = drops + {15'd0, drop & ~&drops};

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      drops    <= 16'd0;
    end else begin
      overflow <= (overflow & ~status_clear) | drop;
      drops    <= status_clear ? {15'd0, drop} : drops_counted;
    end
  end

  // ==========================================================================
  // SRAM access controls
  // ==========================================================================

  logic access_a;
  logic access_b;

  assign access_a = phase ? issue : write_valid;
  assign access_b = phase ? write_valid : issue;

  // ==========================================================================
  // Tile columns
  // ==========================================================================

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [63:0] column_slice;
    logic [63:0] skid;
    logic [63:0] write_data;
    logic        enable_a;
    logic        enable_b;
    logic        write_a;
    logic        write_b;
    logic [6:0]  address_a;
    logic [6:0]  address_b;
    logic [63:0] read_a;
    logic [63:0] read_b;
    logic [AHEAD-1:0][63:0] buffer;
    logic [63:0] beat_data;

    assign column_slice = slice[64*column+63:64*column];

    // Skid
    logic column_skid_clock;

    dmap_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (column_skid_clock)
    );

    always_ff @(posedge column_skid_clock) begin
      skid <= column_slice;
    end

    // SRAM-facing registers
    logic write_clock;

    dmap_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_valid),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    // A write while write_aligned is high is always direct, and one while it
    // is low always comes from the skid. Every column keeps its own copy of
    // write_aligned for the 64 data multiplexers, so that fan-out stays in
    // the column.
    logic column_aligned;

    always_ff @(posedge clk) begin
      if (rst) begin
        column_aligned <= 1'b1;
      end else begin
        column_aligned <= ~(column_aligned ^ accept);
      end
    end

    // A and B never write at the same edge, so they share the data register
    always_ff @(posedge write_clock) begin
      write_data <= column_aligned ? column_slice : skid;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_a <= 1'b0;
        enable_b <= 1'b0;
      end else begin
        enable_a <= access_a;
        enable_b <= access_b;
      end
    end

    // access_a and access_b reach the far columns late in the cycle, so the
    // address registers take them as a load enable and not through a clock
    // gate, whose enable would have to settle earlier.
    always_ff @(posedge clk) begin
      if (access_a) begin
        write_a   <= ~phase;
        address_a <= phase ? read_word[7:1] : write_address;
      end
      if (access_b) begin
        write_b   <= phase;
        address_b <= phase ? write_address : read_word[7:1];
      end
    end

    // SRAMs
    dmap_sram_128x64 u_sram_a (
      .clk   (clk),
      .ce    (enable_a),
      .we    (write_a),
      .addr  (address_a),
      .wdata (write_data),
      .rdata (read_a)
    );

    dmap_sram_128x64 u_sram_b (
      .clk   (clk),
      .ce    (enable_b),
      .we    (write_b),
      .addr  (address_b),
      .wdata (write_data),
      .rdata (read_b)
    );

    // Read-ahead buffer
    // Word w lands in place w mod 4, so even places take A and odd places B
    logic [1:0][63:0] read_words;

    assign read_words = {read_b, read_a};

    for (genvar place = 0; place < AHEAD; place++) begin : g_place
      logic        place_clock;
      logic [63:0] place_word;

      dmap_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_arriving & (buffer_tail == 2'(place))),
        .test_enable (scan_en),
        .gated_clk   (place_clock)
      );

      always_ff @(posedge place_clock) begin
        place_word <= read_words[place%2];
      end

      assign buffer[place] = place_word;
    end

    // Beat port register
    // Every column keeps its own copy of the head pointer, so the 64
    // read-out multiplexers of a column are driven from beside them and not
    // from one register across the band.
    logic [1:0] head;
    logic       beat_clock;

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= 2'd0;
      end else begin
        head <= head + {1'b0, beat};
      end
    end

    dmap_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_data <= buffer[head];
    end

    assign llr_data[64*column+63:64*column] = beat_data;
  end

endmodule
