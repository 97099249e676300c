// ============================================================================
// dmap_tb.sv : self-checking top-level testbench of dmap_top
// ============================================================================

module dmap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmap_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real DRIVE_DELAY     = 0.1;
  localparam real SAMPLE_DELAY    = 0.05;
  localparam real TEST_DELAY      = 0.2;
  localparam real RING_PERIOD     = 5.0;
  localparam real RING_SAMPLE     = 0.2;
  localparam real RING_FIRST_EDGE = 1.713;

  localparam int RING_LATENCY   = 9;
  localparam int ERROR_LIMIT    = 12;
  localparam int WATCHDOG_EDGES = 20000;

  // A slice set is taken as waiting in the FIFO once this many cycles have
  // passed since the word that completed it was accepted. Past that, a cycle
  // that no gap forbids must carry a beat.
  localparam int BEAT_WAIT_LIMIT = 32;

  localparam int NODE_SLOTS  = 0;
  localparam int ADDR_COUNT  = 16;
  localparam int ADDR_COMMIT = 17;
  localparam int ADDR_STATUS = 18;
  localparam int ADDR_DROPS  = 19;

  // Loop bounds are variables so that Verilator keeps the loops instead of
  // unrolling them into one very long process
  int positions     = 16;
  int tiles         = 8;
  int slice_llrs    = 8;
  int slot_limit    = 16;
  int address_limit = 32;
  int access_count  = 16;

  string test_name  = "workload";
  int    seed       = 1;
  real   clk_period = 0.941;
  real   clk_high   = 0.470;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  int core_edge = 0;
  int ring_edge = 0;

  function automatic void set_core_period(real period);
    clk_period = period;
    clk_high   = real'($rtoi(clk_period * 500.0)) / 1000.0;
  endfunction

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.941;
    set_core_period(clk_period);
    forever begin
      #(clk_period - clk_high);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // Started off the core clock's grid so that the two edges seldom meet
  initial begin : ring_clock
    #(RING_FIRST_EDGE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n         = 1'b0;
  logic         sym_valid     = 1'b0;
  logic [383:0] sym_data      = '0;
  logic         slot_strobe   = 1'b0;
  logic         label_valid;
  logic [127:0] label_data;
  logic         llr_valid;
  logic [511:0] llr_data;
  logic         llr_gap       = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  dmap_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .slot_strobe    (slot_strobe),
    .label_valid    (label_valid),
    .label_data     (label_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_gap        (llr_gap),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;

  // The time step runs on after $finish, so later errors of that step
  // are counted but not printed
  function automatic void fail(string message);
    error_count++;
    if (error_count > ERROR_LIMIT) return;
    $display("ERROR clk edge %0d, ring edge %0d: %s", core_edge, ring_edge, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (core_edge > WATCHDOG_EDGES) begin
        $display("ERROR watchdog: test %s still running at clk edge %0d", test_name, core_edge);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  symbol_source source = new;

  function automatic logic [31:0] next_random();
    return source.next();
  endfunction

  function automatic int random_range(int low, int high);
    return source.range(low, high);
  endfunction

  function automatic logic [383:0] random_word();
    return source.word();
  endfunction

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  // Queue elements are unpacked structs, because Verilator 5.046 loses a
  // packed value wider than 64 bits popped from a queue in a timed process
  typedef struct {
    logic         valid;
    logic         strobe;
    logic [383:0] data;
  } word_t;

  word_t word_queue [$];

  bit traffic_on      = 1'b0;
  bit strobe_request  = 1'b0;
  bit reset_level     = 1'b0;
  bit test_mode_level = 1'b0;
  bit gap_hold        = 1'b0;
  int gap_period      = 0;
  int gap_phase       = 0;

  // Every core input changes a little after a rising edge of clk
  initial begin : core_driver
    word_t word;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n     = reset_level;
      test_mode = test_mode_level;

      if (word_queue.size() != 0) begin
        word        = word_queue.pop_front();
        sym_valid   = word.valid;
        slot_strobe = word.strobe;
        sym_data    = word.data;
      end else if (traffic_on) begin
        sym_valid      = 1'b1;
        slot_strobe    = strobe_request;
        sym_data       = random_word();
        strobe_request = 1'b0;
      end else begin
        sym_valid   = 1'b0;
        slot_strobe = 1'b0;
        sym_data    = random_word();
      end

      if (gap_hold) begin
        llr_gap = 1'b1;
      end else if (gap_period > 0) begin
        gap_phase = (gap_phase + 1) % gap_period;
        llr_gap   = (gap_phase == 0);
      end else begin
        llr_gap = 1'b0;
      end
    end
  end

  function automatic void queue_word(logic [383:0] data, bit strobe = 1'b0);
    word_t word;
    word.valid  = 1'b1;
    word.strobe = strobe;
    word.data   = data;
    word_queue.push_back(word);
  endfunction

  function automatic void queue_bubble(bit strobe = 1'b0);
    word_t word;
    word.valid  = 1'b0;
    word.strobe = strobe;
    word.data   = random_word();
    word_queue.push_back(word);
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(TEST_DELAY);
  endtask

  // ==========================================================================
  // Ring stimulus
  // ==========================================================================

  typedef enum logic [1:0] {
    RING_WORD,
    RING_BUBBLE,
    RING_RESET_LOW,
    RING_RESET_HIGH
  } ring_kind_t;

  typedef struct {
    ring_kind_t  kind;
    logic        strict;
    logic [31:0] data;
    logic [31:0] id;
  } ring_request_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] other;
    logic        has_other;
    logic        commit_read;
    logic [31:0] id;
    int          sampled;
  } ring_expect_t;

  ring_request_t ring_queue [$];
  ring_expect_t  ring_expect [int];
  logic [31:0]   ring_result [int];
  bit            ring_lost [int];

  int ring_next_id     = 0;
  int ring_high_edges  = 0;
  bit ring_reset_level = 1'b0;

  // Ring inputs change between ring_clk edges
  initial begin : ring_driver
    ring_request_t request;
    forever begin
      @(negedge ring_clk);
      if (ring_queue.size() != 0) begin
        request = ring_queue.pop_front();
      end else begin
        request.kind   = RING_BUBBLE;
        request.strict = 1'b0;
        request.data   = '0;
        request.id     = '0;
      end

      if (request.kind == RING_RESET_LOW) ring_reset_level = 1'b0;
      if (request.kind == RING_RESET_HIGH) ring_reset_level = 1'b1;
      ring_rst_n      = ring_reset_level;
      ring_high_edges = ring_reset_level ? ring_high_edges + 1 : 0;

      if (request.kind == RING_WORD) begin
        ring_in_valid = 1'b1;
        ring_in_data  = request.data;
        if (ring_high_edges >= 5) begin
          ring_apply(request.data, request.strict, int'(request.id), ring_edge + 1 + RING_LATENCY);
        end else begin
          ring_lost[int'(request.id)] = 1'b1;
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = next_random();
      end
    end
  end

  function automatic int ring_push(ring_kind_t kind, logic [31:0] data, bit strict);
    ring_request_t request;
    int            id;
    id             = ring_next_id;
    ring_next_id   = ring_next_id + 1;
    request.kind   = kind;
    request.strict = strict;
    request.data   = data;
    request.id     = 32'(id);
    ring_queue.push_back(request);
    return id;
  endfunction

  // Reserved bits are random in every word, since they must pass unchanged
  function automatic logic [31:0] ring_word(bit write, int node, int address, int data);
    logic [31:0] word;
    word        = '0;
    word[29]    = write;
    word[28:25] = 4'(node);
    word[24:21] = 4'(next_random());
    word[20:16] = 5'(address);
    word[15:0]  = 16'(data);
    return word;
  endfunction

  function automatic int ring_send(logic [31:0] word, bit strict = 1'b0);
    return ring_push(RING_WORD, word, strict);
  endfunction

  function automatic void ring_write(int node, int address, int data);
    void'(ring_send(ring_word(1'b1, node, address, data)));
  endfunction

  function automatic void ring_bubbles(int count);
    for (int i = 0; i < count; i++) begin
      void'(ring_push(RING_BUBBLE, '0, 1'b0));
    end
  endfunction

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(RING_SAMPLE * 2.0);
  endtask

  task automatic ring_wait_result(int id, output logic [31:0] word);
    int cycles;
    cycles = 0;
    while (!ring_result.exists(id) && !ring_lost.exists(id)) begin
      ring_cycles(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("ring word %0d never returned", id));
        break;
      end
    end
    word = ring_result.exists(id) ? ring_result[id] : 32'h0;
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] data, input bit strict = 1'b0);
    logic [31:0] word;
    int          id;
    id = ring_send(ring_word(1'b0, node, address, int'(next_random())), strict);
    ring_wait_result(id, word);
    data = word[15:0];
  endtask

  task automatic ring_wait_idle();
    int cycles;
    cycles = 0;
    while (ring_queue.size() != 0 || ring_expect.size() != 0) begin
      ring_cycles(1);
      cycles++;
      if (cycles > 2000) begin
        fail("ring never went idle");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Ring shadows and status, as software sees them
  logic [15:0][8:0] shadow_slots  = '0;
  logic [3:0]       shadow_count  = '0;
  logic [7:0][7:0]  shadow_scales = '0;
  logic             status_flag   = 1'b0;
  logic [15:0]      status_drops  = '0;

  // Open commit and the values it took
  bit               commit_open   = 1'b0;
  bit               commit_clear  = 1'b0;
  logic [15:0][8:0] commit_slots  = '0;
  logic [3:0]       commit_count  = '0;
  logic [7:0][7:0]  commit_scales = '0;

  // Core configuration in use
  logic [7:0][7:0]  scale_use     = '0;
  logic [15:0][8:0] pending_slots = '0;
  logic [3:0]       pending_count = '0;
  logic [15:0][8:0] active_slots  = '0;
  logic [3:0]       active_count  = '0;

  // Slot sequencer
  int slot_index       = 0;
  int slot_word        = 0;
  bit at_pattern_start = 1'b1;
  int pattern_starts   = 0;

  // Overflow flag and drop counter of the core
  bit overflow_flag = 1'b0;
  int drop_count    = 0;

  // Words of one tile accepted during a commit, by the scale they used.
  // Back-to-back commits with a slow core clock open the next commit before
  // the LLRs of the last are checked, so each commit keeps its own record.
  localparam int COMMIT_WINDOWS = 16;

  int commit_window = 0;
  int old_scale_last [COMMIT_WINDOWS][8];
  int new_scale_first [COMMIT_WINDOWS][8];

  function automatic void config_power_on();
    shadow_slots  = '0;
    shadow_count  = '0;
    shadow_scales = '0;
    status_flag   = 1'b0;
    status_drops  = '0;
    commit_open   = 1'b0;
    scale_use     = '0;
    pending_slots = '0;
    pending_count = '0;
    active_slots  = '0;
    active_count  = '0;
    overflow_flag = 1'b0;
    drop_count    = 0;
  endfunction

  function automatic void open_commit(bit clear);
    commit_open   = 1'b1;
    commit_clear  = clear;
    commit_slots  = shadow_slots;
    commit_count  = shadow_count;
    commit_scales = shadow_scales;
    commit_window = (commit_window + 1) % COMMIT_WINDOWS;
    for (int t = 0; t < tiles; t++) begin
      old_scale_last[commit_window][t]  = -1;
      new_scale_first[commit_window][t] = 1 << 30;
    end
  endfunction

  // A read of COMMIT that returns 0 saw the commit closed at node 0 within
  // two ring edges of being sampled, so every word accepted after that uses
  // the new configuration.
  function automatic void close_commit(int sampled_edge);
    realtime closed_time;
    int      first_word;
    closed_time = RING_FIRST_EDGE + RING_PERIOD * real'(sampled_edge + 1);
    first_word  = word_times.size();
    while (first_word > 0 && word_times[first_word - 1] > closed_time) first_word--;
    for (int k = 0; k < positions; k++) begin
      for (int i = stream[k].size() - 1; i >= 0 && int'(stream[k][i].word) >= first_word; i--) begin
        stream[k][i].old_llr = stream[k][i].new_llr;
      end
    end
    commit_open   = 1'b0;
    scale_use     = commit_scales;
    pending_slots = commit_slots;
    pending_count = commit_count;
    status_flag   = overflow_flag;
    status_drops  = (drop_count > 65535) ? 16'hffff : 16'(drop_count);
    if (commit_clear) begin
      overflow_flag = 1'b0;
      drop_count    = 0;
    end
  endfunction

  // Expected response of one word, in the order the words pass node 0
  function automatic void ring_apply(logic [31:0] word, bit strict, int id, int out_edge);
    ring_expect_t response;
    logic [3:0]   node;
    logic [4:0]   address;
    bit           write;
    logic [15:0]  snapshot_drops;

    node    = word[28:25];
    address = word[20:16];
    write   = word[29];

    response.value       = word;
    response.other       = word;
    response.has_other   = 1'b0;
    response.commit_read = 1'b0;
    response.id          = 32'(id);
    response.sampled     = out_edge - RING_LATENCY;

    if (!word[31] && node <= 4'd8) begin
      response.value[31] = 1'b1;
      response.other[31] = 1'b1;

      if (node == 4'd0 && write) begin
        if (address < 5'd16 || address == 5'(ADDR_COUNT) || address == 5'(ADDR_COMMIT)) begin
          if (commit_open) begin
            response.value[30] = 1'b1;
          end else if (address < 5'd16) begin
            shadow_slots[address[3:0]] = word[8:0];
          end else if (address == 5'(ADDR_COUNT)) begin
            shadow_count = word[3:0];
          end else begin
            open_commit(word[0]);
          end
        end
      end else if (node == 4'd0) begin
        case (address)
          5'(ADDR_COUNT):  response.value[15:0] = {12'h0, shadow_count};
          5'(ADDR_COMMIT): response.value[15:0] = {15'h0, commit_open};
          5'(ADDR_STATUS): response.value[15:0] = {15'h0, status_flag};
          5'(ADDR_DROPS):  response.value[15:0] = status_drops;
          default:         response.value[15:0] = (address < 5'd16) ? 16'(shadow_slots[address[3:0]]) : 16'h0;
        endcase

        // Values that change when the open commit closes
        snapshot_drops = (drop_count > 65535) ? 16'hffff : 16'(drop_count);
        response.other = response.value;
        if (commit_open && address == 5'(ADDR_COMMIT)) begin
          response.commit_read = 1'b1;
          response.has_other   = !strict;
          response.other[15:0] = 16'h0;
        end
        if (commit_open && address == 5'(ADDR_STATUS)) begin
          response.has_other   = 1'b1;
          response.other[15:0] = {15'h0, overflow_flag};
        end
        if (commit_open && address == 5'(ADDR_DROPS)) begin
          response.has_other   = 1'b1;
          response.other[15:0] = snapshot_drops;
        end
      end else if (address == 5'd0 && write) begin
        if (commit_open) response.value[30] = 1'b1;
        else shadow_scales[node - 4'd1] = word[7:0];
      end else if (address == 5'd0) begin
        response.value[15:0] = {8'h0, shadow_scales[node - 4'd1]};
      end else if (!write) begin
        response.value[15:0] = 16'h0;
      end
    end

    if (ring_expect.exists(out_edge)) fail("bench: two ring words due at one edge");
    ring_expect[out_edge] = response;
  endfunction

  // ==========================================================================
  // Slot sequencer model
  // ==========================================================================

  // Slots past the count are never used
  function automatic bit same_table(logic [15:0][8:0] slots, logic [3:0] count,
                                    logic [15:0][8:0] other_slots, logic [3:0] other_count);
    if (count != other_count) return 1'b0;
    for (int s = 0; s <= int'(count); s++) begin
      if (slots[s] != other_slots[s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit sequencer_step(bit strobe);
    bit format;
    if (at_pattern_start || strobe) begin
      if (commit_open && !same_table(commit_slots, commit_count, pending_slots, pending_count)) begin
        fail("bench: a pattern starts while a commit that changes the slot table is open");
      end
      active_slots     = pending_slots;
      active_count     = pending_count;
      slot_index       = 0;
      slot_word        = 0;
      at_pattern_start = 1'b0;
      pattern_starts++;
    end

    format = active_slots[slot_index][8];
    slot_word++;
    if (slot_word == int'(active_slots[slot_index][7:0]) + 1) begin
      slot_word = 0;
      if (slot_index == int'(active_count)) begin
        slot_index       = 0;
        at_pattern_start = 1'b1;
      end else begin
        slot_index++;
      end
    end
    return format;
  endfunction

  // ==========================================================================
  // Core scoreboard
  // ==========================================================================

  typedef struct packed {
    logic [31:0] word;
    logic [3:0]  tile;
    logic [3:0]  window;
    logic [3:0]  old_llr;
    logic [3:0]  new_llr;
  } llr_entry_t;

  // LLR streams of the 16 positions and the slice sets they complete
  llr_entry_t stream [16][$];
  int         set_edges [$];
  int         partial_count = 0;
  int         sets_taken    = 0;

  // Labels due, by edge
  logic [127:0] label_expect [int];
  int           label_word [int];

  // Words not yet fully checked, and when each was accepted
  int      word_count = 0;
  realtime word_times [$];
  int      word_remaining [int];
  bit      word_in_figure [int];

  // Reset tracking. Outputs are judged from the first release of rst_n,
  // because from a random start the reset chain needs edges of its own.
  bit rst_previous     = 1'b1;
  int reset_clear_edge = -1;
  int accept_from      = 1 << 30;
  bit core_held        = 1'b1;
  bit checks_live      = 1'b0;

  // Output history
  logic [127:0] last_label = '0;
  bit           label_seen = 1'b0;
  logic [511:0] last_beat  = '0;
  bit           beat_seen  = 1'b0;
  bit           gap_history [8];

  // Run controls and counters
  bit overflow_mode   = 1'b0;
  int drop_runs       = 0;
  int drop_first      = -1;
  int drops_seen      = 0;
  int beats_seen      = 0;
  int latency_min     = 1 << 30;
  int latency_max     = 0;
  int label_count     = 0;
  int open_choices    = 0;

  // Throughput figure
  bit figure_active   = 1'b0;
  int figure_target   = 0;
  int figure_words    = 0;
  int figure_first    = -1;
  int figure_last     = -1;
  int figure_symbols  = 0;

  function automatic void word_progress(int word, int count);
    if (!word_remaining.exists(word)) return;
    word_remaining[word] = word_remaining[word] - count;
    if (word_remaining[word] == 0) begin
      if (word_in_figure.exists(word)) figure_symbols += 16;
      word_remaining.delete(word);
      word_in_figure.delete(word);
    end
  endfunction

  function automatic void clear_streams();
    for (int k = 0; k < positions; k++) begin
      stream[k].delete();
    end
    set_edges.delete();
    partial_count = 0;
  endfunction

  // One LLR against the old and new scale of its tile
  function automatic void check_llr(llr_entry_t entry, logic [3:0] seen, int position, int index);
    int tile;
    int word;
    int window;
    tile   = int'(entry.tile);
    word   = int'(entry.word);
    window = int'(entry.window);
    if (entry.old_llr != entry.new_llr) open_choices++;
    if (seen == entry.old_llr && (entry.old_llr == entry.new_llr || word < new_scale_first[window][tile])) begin
      if (entry.old_llr != entry.new_llr && word > old_scale_last[window][tile]) old_scale_last[window][tile] = word;
    end else if (seen == entry.new_llr && word > old_scale_last[window][tile]) begin
      if (word < new_scale_first[window][tile]) new_scale_first[window][tile] = word;
    end else begin
      fail($sformatf("position %0d slice LLR %0d (word %0d, tile %0d): expected %0d%s, seen %0d",
                     position, index, word, tile, $signed(entry.old_llr),
                     (entry.old_llr == entry.new_llr) ? "" : $sformatf(" or %0d", $signed(entry.new_llr)),
                     $signed(seen)));
    end
    word_progress(word, 1);
  endfunction

  function automatic bit set_matches(int index);
    for (int k = 0; k < positions; k++) begin
      for (int j = 0; j < slice_llrs; j++) begin
        if (stream[k][8*index + j].old_llr != llr_data[32*k + 4*j +: 4]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void take_set(bit check);
    llr_entry_t entry;
    int         latency;
    latency = core_edge - set_edges[0];
    if (check && latency < latency_min) latency_min = latency;
    if (check && latency > latency_max) latency_max = latency;
    for (int k = 0; k < positions; k++) begin
      for (int j = 0; j < slice_llrs; j++) begin
        entry = stream[k].pop_front();
        if (check) check_llr(entry, llr_data[32*k + 4*j +: 4], k, j);
      end
    end
    void'(set_edges.pop_front());
    sets_taken++;
  endfunction

  // With overflow the beats are a subsequence of the sets, lost alike in all positions
  function automatic void take_overflow_beat();
    int found;
    found = -1;
    for (int i = 0; i < set_edges.size() && found < 0; i++) begin
      if (set_matches(i)) found = i;
    end
    if (found < 0) begin
      fail($sformatf("beat %0d matches no waiting slice set in all 16 positions", beats_seen));
      take_set(1'b1);
      return;
    end
    if (found > 0) begin
      if (drop_first < 0) drop_first = sets_taken;
      drop_runs++;
      drops_seen    += found;
      drop_count    += found;
      overflow_flag  = 1'b1;
      $display("NOTE slice sets %0d to %0d lost, %0d sets", sets_taken, sets_taken + found - 1, found);
    end
    for (int i = 0; i < found; i++) begin
      take_set(1'b0);
    end
    take_set(1'b1);
  endfunction

  function automatic void accept_word(logic [383:0] data, bit strobe);
    bit           format;
    int           word;
    int           count;
    int           tile;
    logic [23:0]  symbol;
    logic [127:0] labels;
    logic [31:0]  old_word;
    logic [31:0]  new_word;
    llr_entry_t   entry;

    format = sequencer_step(strobe);
    word   = word_count;
    word_count++;
    word_times.push_back($realtime);
    count  = llr_count(format);

    for (int k = 0; k < positions; k++) begin
      symbol = data[24*k +: 24];
      tile   = k / 2;
      labels[8*k +: 8] = label(symbol, format);
      old_word = llr_word(symbol, format, int'(scale_use[tile]));
      new_word = commit_open ? llr_word(symbol, format, int'(commit_scales[tile])) : old_word;
      for (int i = 0; i < count; i++) begin
        entry.word    = 32'(word);
        entry.tile    = 4'(tile);
        entry.window  = 4'(commit_window);
        entry.old_llr = old_word[4*i +: 4];
        entry.new_llr = new_word[4*i +: 4];
        stream[k].push_back(entry);
      end
    end
    label_expect[core_edge + 5] = labels;
    label_word[core_edge + 5]   = word;
    word_remaining[word]        = 16 * count + 1;

    partial_count += count;
    while (partial_count >= 8) begin
      partial_count -= 8;
      set_edges.push_back(core_edge);
    end

    if (figure_active) begin
      word_in_figure[word] = 1'b1;
      if (figure_first < 0) figure_first = core_edge;
      figure_last = core_edge;
      figure_words++;
      if (figure_words == figure_target) figure_active = 1'b0;
    end
  endfunction

  function automatic string label_difference(logic [127:0] expected, logic [127:0] seen);
    for (int k = 0; k < positions; k++) begin
      if (expected[8*k +: 8] != seen[8*k +: 8]) begin
        return $sformatf("position %0d expected %02h seen %02h", k, expected[8*k +: 8], seen[8*k +: 8]);
      end
    end
    return "";
  endfunction

  function automatic void check_outputs(bit forbidden);
    if (label_expect.exists(core_edge)) begin
      if (!label_valid) begin
        fail($sformatf("label_valid low where the labels of word %0d are due", label_word[core_edge]));
      end else if (label_data != label_expect[core_edge]) begin
        fail($sformatf("labels of word %0d: %s", label_word[core_edge],
                       label_difference(label_expect[core_edge], label_data)));
      end
      word_progress(label_word[core_edge], 1);
      label_count++;
      label_expect.delete(core_edge);
      label_word.delete(core_edge);
    end else if (label_valid) begin
      fail("label_valid high with no labels due");
    end
    if (label_valid) begin
      last_label = label_data;
      label_seen = 1'b1;
    end else if (label_seen && label_data != last_label) begin
      fail("label_data changed while label_valid was low");
    end

    if (llr_valid) begin
      if (forbidden) fail("beat in a cycle forbidden by llr_gap sampled two edges earlier");
      if (set_edges.size() == 0) fail("beat with no complete slice set waiting");
      else if (overflow_mode) take_overflow_beat();
      else take_set(1'b1);
      beats_seen++;
      last_beat = llr_data;
      beat_seen = 1'b1;
    end else begin
      if (beat_seen && llr_data != last_beat) fail("llr_data changed while llr_valid was low");
      if (!forbidden && !core_held && set_edges.size() != 0
          && set_edges[0] <= core_edge - BEAT_WAIT_LIMIT) begin
        fail($sformatf("no beat although slice set %0d has waited since edge %0d and no gap forbids it",
                       sets_taken, set_edges[0]));
      end
    end
  endfunction

  initial begin : core_monitor
    bit           rst_sample;
    bit           valid_sample;
    bit           strobe_sample;
    bit           gap_sample;
    bit           test_mode_sample;
    bit           forbidden;
    logic [383:0] data_sample;
    int           keys [$];

    for (int i = 0; i < 8; i++) begin
      gap_history[i] = 1'b0;
    end

    forever begin
      @(posedge clk);
      core_edge++;
      #(SAMPLE_DELAY);
      rst_sample       = rst_n;
      valid_sample     = sym_valid;
      strobe_sample    = slot_strobe;
      gap_sample       = llr_gap;
      test_mode_sample = test_mode;
      data_sample      = sym_data;

      // Reset edges K1, K3 and E1
      if (!rst_sample && rst_previous) begin
        core_held        = 1'b1;
        accept_from      = 1 << 30;
        reset_clear_edge = core_edge + 2;
        keys.delete();
        foreach (label_expect[key]) begin
          if (key >= core_edge + 2) keys.push_back(key);
        end
        foreach (keys[i]) begin
          label_expect.delete(keys[i]);
          label_word.delete(keys[i]);
        end
      end
      if (core_edge == reset_clear_edge) begin
        clear_streams();
        at_pattern_start = 1'b1;
        overflow_flag    = 1'b0;
        drop_count       = 0;
      end
      if (rst_sample && !rst_previous) begin
        accept_from = core_edge + (test_mode_sample ? 2 : 4);
        checks_live = 1'b1;
      end
      rst_previous = rst_sample;
      if (rst_sample && core_edge >= accept_from) core_held = 1'b0;

      // Outputs driven from this edge
      forbidden = (core_edge >= 2) && gap_history[(core_edge - 2) % 8];
      if (checks_live) check_outputs(forbidden);

      // Word sampled at this edge
      if (valid_sample && rst_sample && core_edge >= accept_from) begin
        accept_word(data_sample, strobe_sample);
      end
      gap_history[core_edge % 8] = gap_sample;
    end
  end

  // ==========================================================================
  // Ring scoreboard
  // ==========================================================================

  bit          ring_previous = 1'b1;
  bit          ring_live     = 1'b0;
  logic [31:0] last_ring     = '0;
  bit          ring_seen     = 1'b0;
  int          ring_words    = 0;

  function automatic void ring_reset_model();
    int keys [$];
    status_flag  = 1'b0;
    status_drops = '0;
    if (commit_open) begin
      commit_open = 1'b0;
      $display("NOTE ring reset abandons the open commit");
    end
    foreach (ring_expect[key]) begin
      if (key >= ring_edge + 2) keys.push_back(key);
    end
    foreach (keys[i]) begin
      ring_lost[int'(ring_expect[keys[i]].id)] = 1'b1;
      ring_expect.delete(keys[i]);
    end
  endfunction

  initial begin : ring_monitor
    bit           reset_sample;
    ring_expect_t response;
    forever begin
      @(posedge ring_clk);
      ring_edge++;
      #(RING_SAMPLE);
      reset_sample = ring_rst_n;

      if (!reset_sample && ring_previous) ring_reset_model();
      if (reset_sample && !ring_previous) ring_live = 1'b1;
      ring_previous = reset_sample;

      if (ring_live) begin
        if (ring_expect.exists(ring_edge)) begin
          response = ring_expect[ring_edge];
          ring_expect.delete(ring_edge);
          if (!ring_out_valid) begin
            fail($sformatf("ring word %0d did not leave %0d ring cycles after it was sent",
                           response.id, RING_LATENCY));
          end else if (ring_out_data != response.value
                       && !(response.has_other && ring_out_data == response.other)) begin
            fail($sformatf("ring word %0d: expected %08h%s, seen %08h", response.id, response.value,
                           response.has_other ? $sformatf(" or %08h", response.other) : "", ring_out_data));
          end
          ring_result[int'(response.id)] = ring_out_data;
          ring_words++;
          if (response.commit_read && commit_open && ring_out_valid && ring_out_data[0] == 1'b0) begin
            close_commit(response.sampled);
          end
        end else if (ring_out_valid) begin
          fail($sformatf("ring_out_valid high with no word due (data %08h)", ring_out_data));
        end
        if (ring_out_valid) begin
          last_ring = ring_out_data;
          ring_seen = 1'b1;
        end else if (ring_seen && ring_out_data != last_ring) begin
          fail("ring_out_data changed while ring_out_valid was low");
        end
      end
    end
  end

  // ==========================================================================
  // Configuration tasks
  // ==========================================================================

  int table_format [16];
  int table_length [16];
  int table_scale [8];

  function automatic void set_slot(int slot, int format, int length);
    table_format[slot] = format;
    table_length[slot] = length;
  endfunction

  function automatic void write_table(int count);
    for (int s = 0; s < count; s++) begin
      ring_write(NODE_SLOTS, s, (table_format[s] << 8) | (table_length[s] - 1));
    end
    ring_write(NODE_SLOTS, ADDR_COUNT, count - 1);
  endfunction

  function automatic void write_scales();
    for (int t = 0; t < tiles; t++) begin
      ring_write(t + 1, 0, table_scale[t]);
    end
  endfunction

  function automatic void commit_start(bit clear);
    ring_write(NODE_SLOTS, ADDR_COMMIT, clear ? 1 : 0);
  endfunction

  // Poll COMMIT until it reads 0
  task automatic commit_wait();
    logic [15:0] data;
    int          polls;
    polls = 0;
    ring_wait_idle();
    data = 16'h1;
    while (data[0] && polls < 100) begin
      ring_read(NODE_SLOTS, ADDR_COMMIT, data);
      polls++;
    end
    if (data[0]) fail("COMMIT still reads 1 after 100 polls");
  endtask

  task automatic commit_now(bit clear = 1'b0);
    commit_start(clear);
    commit_wait();
  endtask

  task automatic check_status(int flag, int drops);
    logic [15:0] data;
    ring_read(NODE_SLOTS, ADDR_STATUS, data);
    if (data != 16'(flag)) fail($sformatf("STATUS reads %0d, expected %0d", data, flag));
    ring_read(NODE_SLOTS, ADDR_DROPS, data);
    if (data != 16'(drops)) fail($sformatf("DROPS reads %0d, expected %0d", data, drops));
  endtask

  // Shadows that differ from the configuration in use and are not committed,
  // so that a load that a reset must not cause shows in labels and LLRs
  function automatic void write_decoys(int offset);
    ring_write(NODE_SLOTS, 0, 16'h100 + offset);
    ring_write(NODE_SLOTS, 1, 10);
    ring_write(NODE_SLOTS, 2, 16'h102);
    ring_write(NODE_SLOTS, ADDR_COUNT, 2);
    for (int t = 0; t < tiles; t++) begin
      ring_write(t + 1, 0, 17 * t + 5 + offset);
    end
  endfunction

  // Every register, checked against the model by the ring scoreboard
  task automatic read_all_registers();
    int          id;
    logic [31:0] word;
    for (int s = 0; s < slot_limit; s++) begin
      void'(ring_send(ring_word(1'b0, NODE_SLOTS, s, int'(next_random()))));
    end
    for (int a = ADDR_COUNT; a <= ADDR_DROPS; a++) begin
      void'(ring_send(ring_word(1'b0, NODE_SLOTS, a, int'(next_random()))));
    end
    for (int n = 1; n <= tiles; n++) begin
      id = ring_send(ring_word(1'b0, n, 0, int'(next_random())));
    end
    ring_wait_result(id, word);
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic power_up();
    config_power_on();
    ring_cycles(12);
    reset_level = 1'b1;
    void'(ring_push(RING_RESET_HIGH, '0, 1'b0));
    ring_cycles(6);
    core_wait(4);
  endtask

  task automatic wait_words(int count);
    int target;
    target = word_count + count;
    while (word_count < target) core_wait(1);
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1'b1;
    core_wait(cycles);
    traffic_on = 1'b0;
  endtask

  task automatic wait_drain();
    int cycles;
    cycles = 0;
    while (word_queue.size() != 0 || set_edges.size() != 0 || label_expect.size() != 0) begin
      core_wait(1);
      cycles++;
      if (cycles > 3000) begin
        fail($sformatf("%0d slice sets and %0d labels never left", set_edges.size(), label_expect.size()));
        break;
      end
    end
    core_wait(4);
  endtask

  task automatic wait_queue();
    while (word_queue.size() != 0) core_wait(1);
  endtask

  function automatic void reset_core(bit level);
    reset_level = level;
  endfunction

  // Both resets together for twelve ring cycles clear the configuration
  task automatic both_resets();
    ring_wait_idle();
    reset_level = 1'b0;
    void'(ring_push(RING_RESET_LOW, '0, 1'b0));
    ring_cycles(12);
    config_power_on();
    reset_level = 1'b1;
    void'(ring_push(RING_RESET_HIGH, '0, 1'b0));
    ring_cycles(6);
    core_wait(4);
  endtask

  // Ring reset pulse, then four idle ring cycles
  task automatic ring_reset_pulse(int cycles);
    void'(ring_push(RING_RESET_LOW, '0, 1'b0));
    ring_bubbles(cycles - 1);
    void'(ring_push(RING_RESET_HIGH, '0, 1'b0));
    ring_bubbles(4);
    ring_wait_idle();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    power_up();
    set_slot(0, 0, 13);
    set_slot(1, 1, 7);
    set_slot(2, 0, 21);
    set_slot(3, 1, 5);
    set_slot(4, 0, 3);
    write_table(5);
    table_scale = '{1, 3, 7, 16, 40, 64, 129, 255};
    write_scales();
    commit_now();

    // Every cycle valid, one gap in 16
    gap_period    = 16;
    figure_target = 2000;
    figure_active = 1'b1;
    traffic_on    = 1'b1;
    while (figure_active) core_wait(1);

    // Trailing words push the last partial slices out
    core_wait(24);
    traffic_on = 1'b0;
    wait_drain();
    gap_period = 0;

    if (figure_symbols != 16 * figure_words) begin
      fail($sformatf("%0d of %0d workload symbols were fully checked", figure_symbols, 16 * figure_words));
    end
    $display("FIGURE symbols_per_cycle %.2f", real'(figure_symbols) / real'(figure_last - figure_first + 1));
    $display("NOTE llr latency from last word to beat: %0d to %0d cycles", latency_min, latency_max);

    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: vectors
  // ==========================================================================

  task automatic test_vectors();
    int          file;
    int          format;
    int          scale;
    int          symbol;
    int          label_value;
    int          llrs;
    string       line;
    int          record_format [$];
    int          record_scale [$];
    int          record_symbol [$];
    int          by_scale [256][2][$];
    int          job_scale [$];
    int          job_pairs [$];
    int          order [$];
    int          batch_tile [8];
    int          pairs;
    int          record;
    int          sent;
    int          mismatches;
    logic [383:0] data;

    power_up();

    file = $fopen("tests/cases/lane_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/lane_vectors.hex cannot be read");
      return;
    end
    mismatches = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if (line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if ($sscanf(line, "%h %h %h %h %h", format, scale, symbol, label_value, llrs) != 5) begin
        fail($sformatf("unreadable vector line: %s", line));
        continue;
      end

      // The bench reference against the model's record
      if (label(24'(symbol), format[0]) != 8'(label_value)
          || llr_word(24'(symbol), format[0], scale) != 32'(llrs)
          || llr_word_search(24'(symbol), format[0], scale) != 32'(llrs)) begin
        mismatches++;
        fail($sformatf("bench reference disagrees with vector record: %s", line));
      end
      record_format.push_back(format);
      record_scale.push_back(scale);
      record_symbol.push_back(symbol);
    end
    $fclose(file);
    if (record_format.size() == 0) fail("tests/cases/lane_vectors.hex holds no records");
    $display("NOTE %0d vector records read, %0d disagree with the bench reference",
             record_format.size(), mismatches);

    // Records by scale and format, one tile serves one scale per batch
    for (int r = 0; r < record_format.size(); r++) begin
      by_scale[record_scale[r]][record_format[r]].push_back(r);
    end
    for (int s = 0; s < 256; s++) begin
      pairs = (by_scale[s][0].size() > by_scale[s][1].size()) ? by_scale[s][0].size() : by_scale[s][1].size();
      if (pairs != 0) begin
        job_scale.push_back(s);
        job_pairs.push_back((pairs + 1) / 2);
      end
    end
    for (int j = 0; j < job_scale.size(); j++) begin
      order.push_back(j);
    end
    order.rsort() with (job_pairs[item]);

    // SP and Gray words alternate, from a strobe at the start of each batch
    set_slot(0, 0, 1);
    set_slot(1, 1, 1);
    write_table(2);
    sent = 0;
    for (int batch = 0; batch * 8 < order.size(); batch++) begin
      pairs = 0;
      for (int t = 0; t < tiles; t++) begin
        batch_tile[t] = -1;
        table_scale[t] = random_range(0, 255);
      end
      for (int j = 0; j < 8 && batch * 8 + j < order.size(); j++) begin
        batch_tile[(j + batch) % 8] = order[batch * 8 + j];
        table_scale[(j + batch) % 8] = job_scale[order[batch * 8 + j]];
        if (job_pairs[order[batch * 8 + j]] > pairs) pairs = job_pairs[order[batch * 8 + j]];
      end
      write_scales();
      commit_now();

      for (int p = 0; p < pairs; p++) begin
        for (int f = 0; f < 2; f++) begin
          data = random_word();
          for (int t = 0; t < tiles; t++) begin
            for (int lane = 0; lane < 2; lane++) begin
              if (batch_tile[t] >= 0 && by_scale[job_scale[batch_tile[t]]][f].size() != 0) begin
                record = by_scale[job_scale[batch_tile[t]]][f].pop_front();
                data[24*(2*t + (lane + p) % 2) +: 24] = 24'(record_symbol[record]);
                sent++;
              end
            end
          end
          queue_word(data, p == 0 && f == 0);
        end
      end
      wait_queue();
      core_wait(8);
      if (active_count != 4'd1 || active_slots[0] != 9'h000 || active_slots[1] != 9'h100) begin
        fail("bench: the vector words did not alternate SP and Gray");
      end
    end
    wait_drain();
    if (sent != record_format.size()) begin
      fail($sformatf("%0d of %0d records were sent", sent, record_format.size()));
    end
    $display("NOTE %0d vector records sent through the top in %0d batches", sent, (order.size() + 7) / 8);
  endtask

  // ==========================================================================
  // Test: slots
  // ==========================================================================

  task automatic test_slots();
    int start;
    int lengths [16] = '{3, 1, 256, 2, 9, 1, 5, 12, 7, 1, 4, 10, 2, 6, 11, 3};
    int formats [16] = '{0, 1, 0, 1, 0, 0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0};

    power_up();
    for (int s = 0; s < slot_limit; s++) begin
      set_slot(s, formats[s], lengths[s]);
    end
    write_table(16);
    table_scale = '{9, 21, 50, 90, 2, 6, 13, 31};
    write_scales();
    commit_now();

    // Sixteen slots, one of 256 words, through one wrap
    start = pattern_starts;
    traffic_on = 1'b1;
    while (pattern_starts < start + 2) core_wait(1);
    wait_words(30);

    // New table committed mid-pattern takes over at the wrap. Its slot 2 is
    // Gray, so a switch inside the SP slot of 256 words shows at once.
    set_slot(0, 0, 3);
    set_slot(1, 1, 5);
    set_slot(2, 1, 6);
    set_slot(3, 0, 5);
    write_table(4);
    commit_now();
    if (slot_index != 2) fail("bench: the commit did not close inside slot 2");
    start = pattern_starts;
    while (pattern_starts < start + 1) core_wait(1);
    if (active_count != 4'd3) fail("bench: the new slot table did not take over");
    wait_words(40);
    traffic_on = 1'b0;
    wait_drain();

    // Strobe in the middle of a pattern
    queue_word(random_word(), 1'b1);
    repeat (7) queue_word(random_word());
    queue_word(random_word(), 1'b1);
    repeat (4) queue_word(random_word());

    // Strobe on the word of a wrap, then a wrap alone
    queue_word(random_word(), 1'b1);
    repeat (18) queue_word(random_word());
    queue_word(random_word(), 1'b1);
    repeat (24) queue_word(random_word());

    // Strobe without sym_valid and a bubble inside a slot
    queue_word(random_word(), 1'b1);
    repeat (4) queue_word(random_word());
    queue_bubble(1'b1);
    repeat (3) queue_word(random_word());
    queue_bubble(1'b0);
    repeat (9) queue_word(random_word());
    wait_queue();
    wait_drain();

    // Partial slices wait through pauses, never padded
    queue_word(random_word(), 1'b1);
    repeat (2) queue_word(random_word());
    wait_queue();
    core_wait(60);
    if (set_edges.size() != 0 || partial_count == 0) begin
      fail("bench: expected a partial slice and no set after three SP words");
    end
    queue_word(random_word());
    wait_queue();
    core_wait(60);
    queue_word(random_word());
    wait_queue();
    core_wait(60);
    repeat (20) queue_word(random_word());
    wait_queue();
    wait_drain();

    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: gaps
  // ==========================================================================

  // A backlog of 225 sets, some 15 of them still in the pipeline, leaves
  // about 35 free entries. If a gap cost two beats, SP traffic with a gap
  // every 10th cycle would gain 0.075 sets a cycle and equal SP and Gray
  // traffic with a gap every 16th cycle 0.0625, so the FIFO would overflow
  // within 600 cycles. Each phase runs 900 cycles, and the per-cycle beat
  // check already fails at the first lost beat.
  task automatic test_gaps();
    int start;

    power_up();
    for (int s = 0; s < 8; s++) begin
      set_slot(s, 0, 256);
    end
    write_table(8);
    table_scale = '{5, 11, 23, 47, 95, 150, 200, 255};
    write_scales();
    commit_now();

    // SP traffic, backlog, a gap every 10th cycle
    traffic_on = 1'b1;
    gap_hold   = 1'b1;
    while (set_edges.size() < 225) core_wait(1);
    gap_hold   = 1'b0;
    gap_period = 10;
    start      = core_edge;
    core_wait(300);

    // Equal SP and Gray slots, committed now, taken at a strobe
    set_slot(0, 0, 5);
    set_slot(1, 1, 5);
    write_table(2);
    commit_now();
    while (core_edge < start + 900) core_wait(1);
    if (set_edges.size() < 150) fail($sformatf("bench: backlog fell to %0d sets", set_edges.size()));

    // Gray and SP traffic, backlog, a gap every 16th cycle
    gap_period     = 0;
    gap_hold       = 1'b1;
    strobe_request = 1'b1;
    while (set_edges.size() < 225) core_wait(1);
    gap_hold   = 1'b0;
    gap_period = 16;
    core_wait(900);
    if (set_edges.size() < 150) fail($sformatf("bench: backlog fell to %0d sets", set_edges.size()));

    traffic_on = 1'b0;
    gap_period = 0;
    wait_drain();
    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: overflow
  // ==========================================================================

  task automatic overflow_episode();
    gap_hold = 1'b1;
    core_wait(4);
    overflow_mode = 1'b1;
    run_traffic(330);
    gap_hold = 1'b0;
    run_traffic(40);
    wait_drain();
    overflow_mode = 1'b0;
  endtask

  task automatic test_overflow();
    int lost;

    power_up();
    set_slot(0, 0, 6);
    set_slot(1, 1, 4);
    write_table(2);
    table_scale = '{7, 19, 33, 60, 99, 140, 181, 222};
    write_scales();
    commit_now();

    // The FIFO fills while llr_gap is held, later sets are lost
    overflow_episode();
    lost = drops_seen;
    $display("NOTE %0d slice sets kept before the first loss, %0d lost in %0d runs",
             drop_first, drops_seen, drop_runs);
    if (drops_seen == 0) fail("no slice set was lost although llr_gap was held for 330 words");
    if (drop_runs != 1) fail($sformatf("lost sets form %0d runs, expected one", drop_runs));
    if (drop_first < 256 || drop_first > 262) begin
      fail($sformatf("first loss after %0d sets, expected 256 in the FIFO plus read-ahead", drop_first));
    end

    // A second COMMIT with the clear bit is refused and clears nothing
    commit_start(1'b0);
    commit_start(1'b1);
    commit_wait();
    check_status(1, lost);
    commit_now(1'b0);
    check_status(1, lost);

    // The clearing commit reports the flag, the next reads 0
    commit_now(1'b1);
    check_status(1, lost);
    commit_now(1'b0);
    check_status(0, 0);

    // Ring reset clears STATUS and DROPS, a core reset clears the core's own
    drops_seen = 0;
    drop_runs  = 0;
    overflow_episode();
    lost = drops_seen;
    if (drops_seen == 0) fail("no slice set was lost in the second overflow");
    commit_now(1'b0);
    check_status(1, lost);
    ring_reset_pulse(6);
    check_status(0, 0);
    commit_now(1'b0);
    check_status(1, lost);
    reset_core(1'b0);
    core_wait(6);
    reset_core(1'b1);
    core_wait(8);
    commit_now(1'b0);
    check_status(0, 0);
    run_traffic(100);
    wait_drain();
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  task automatic test_core_reset();
    power_up();
    set_slot(0, 0, 5);
    set_slot(1, 1, 3);
    set_slot(2, 0, 9);
    write_table(3);
    table_scale = '{100, 3, 45, 100, 17, 250, 64, 9};
    write_scales();
    commit_now();
    write_decoys(0);

    // Reset alone in mid-traffic, words offered through the release
    traffic_on = 1'b1;
    gap_period = 16;
    core_wait(150);
    reset_core(1'b0);
    core_wait(6);
    reset_core(1'b1);
    core_wait(150);
    traffic_on = 1'b0;
    gap_period = 0;
    wait_drain();

    // Reset in an input gap after a partial SP slice
    queue_word(random_word(), 1'b1);
    repeat (2) queue_word(random_word());
    wait_queue();
    wait_drain();
    if (partial_count == 0) fail("bench: expected a partial slice before the reset");
    reset_core(1'b0);
    core_wait(5);
    reset_core(1'b1);
    core_wait(10);
    run_traffic(60);
    wait_drain();

    // The same with llr_gap high and a backlog in the FIFO
    gap_hold = 1'b1;
    queue_word(random_word(), 1'b1);
    repeat (19) queue_word(random_word());
    wait_queue();
    core_wait(30);
    reset_core(1'b0);
    core_wait(5);
    reset_core(1'b1);
    core_wait(12);
    queue_word(random_word());
    queue_word(random_word());
    wait_queue();
    core_wait(20);
    gap_hold = 1'b0;
    run_traffic(60);
    wait_drain();

    // With test_mode high the first word is taken at E3
    traffic_on = 1'b1;
    core_wait(20);
    reset_core(1'b0);
    core_wait(5);
    test_mode_level = 1'b1;
    core_wait(3);
    reset_core(1'b1);
    core_wait(12);

    // A reset of one cycle in test mode discards the same words and LLRs
    for (int pulse = 0; pulse < 6; pulse++) begin
      core_wait(30 + pulse);
      reset_core(1'b0);
      core_wait(1);
      reset_core(1'b1);
    end
    core_wait(30);
    test_mode_level = 1'b0;
    core_wait(40);

    // A commit opened during a core reset completes after it
    set_slot(0, 0, 5);
    set_slot(1, 1, 3);
    set_slot(2, 0, 9);
    write_table(3);
    table_scale[2] = 201;
    write_scales();
    ring_wait_idle();
    reset_core(1'b0);
    core_wait(4);
    commit_start(1'b0);
    for (int i = 0; i < 30; i++) begin
      void'(ring_send(ring_word(1'b0, NODE_SLOTS, ADDR_COMMIT, 0), 1'b1));
    end
    ring_wait_idle();
    reset_core(1'b1);
    commit_wait();
    core_wait(100);
    traffic_on = 1'b0;
    wait_drain();
    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: ring_reset
  // ==========================================================================

  task automatic test_ring_reset();
    int          first;
    int          second;
    logic [31:0] word;
    logic [15:0] data;

    power_up();
    set_slot(0, 0, 7);
    set_slot(1, 1, 9);
    write_table(2);
    table_scale = '{12, 34, 56, 78, 90, 123, 145, 167};
    write_scales();
    commit_now();
    traffic_on = 1'b1;
    gap_period = 16;
    write_decoys(0);
    core_wait(100);

    // After one commit: a reset pulse, then words at the fourth and fifth edges
    void'(ring_push(RING_RESET_LOW, '0, 1'b0));
    ring_bubbles(5);
    void'(ring_push(RING_RESET_HIGH, '0, 1'b0));
    ring_bubbles(2);
    first  = ring_send(ring_word(1'b0, 1, 0, 0));
    second = ring_send(ring_word(1'b0, 2, 0, 0));
    ring_wait_result(second, word);
    if (!ring_lost.exists(first)) fail("a ring word sampled at the fourth edge after a ring reset was taken");
    if (!ring_result.exists(second)) fail("the ring word sampled at the fifth edge after a ring reset was lost");
    read_all_registers();
    core_wait(150);

    // Second commit with the core idle, since it changes the slot table
    traffic_on = 1'b0;
    set_slot(0, 0, 3);
    set_slot(1, 1, 4);
    set_slot(2, 0, 6);
    write_table(3);
    table_scale = '{200, 180, 160, 140, 120, 100, 80, 60};
    write_scales();
    commit_now();
    traffic_on = 1'b1;
    write_decoys(1);
    core_wait(100);

    // After two commits
    ring_reset_pulse(6);
    read_all_registers();
    core_wait(150);

    // One new scale changes one tile
    write_table(3);
    write_scales();
    ring_write(6, 0, 7);
    commit_now();
    core_wait(150);

    // A ring reset while a commit is on its way abandons it
    ring_write(4, 0, 3);
    ring_wait_idle();
    commit_start(1'b0);
    ring_bubbles(1);
    ring_reset_pulse(6);
    ring_read(NODE_SLOTS, ADDR_COMMIT, data);
    ring_read(4, 0, data);
    ring_write(5, 0, 44);
    core_wait(150);
    commit_now();
    core_wait(150);

    traffic_on = 1'b0;
    gap_period = 0;
    wait_drain();
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  task automatic test_ring();
    logic [31:0] word;
    logic [15:0] data;
    int          id;

    power_up();
    set_slot(0, 0, 4);
    set_slot(1, 1, 6);
    set_slot(2, 0, 9);
    write_table(3);
    table_scale = '{3, 14, 15, 92, 65, 35, 89, 79};
    write_scales();
    commit_now();
    traffic_on = 1'b1;
    gap_period = 16;

    // Every register, random data with bits beyond each field
    for (int s = 0; s < slot_limit; s++) begin
      ring_write(NODE_SLOTS, s, int'(next_random()));
      ring_bubbles(random_range(0, 1));
    end
    ring_write(NODE_SLOTS, ADDR_COUNT, int'(next_random()));
    for (int n = 1; n <= tiles; n++) begin
      ring_write(n, 0, int'(next_random()));
      ring_bubbles(random_range(0, 1));
    end
    read_all_registers();

    // Read-only and unmapped addresses
    ring_write(NODE_SLOTS, ADDR_STATUS, int'(next_random()));
    ring_write(NODE_SLOTS, ADDR_DROPS, int'(next_random()));
    for (int a = 20; a < address_limit; a++) begin
      ring_write(NODE_SLOTS, a, int'(next_random()));
      void'(ring_send(ring_word(1'b0, NODE_SLOTS, a, int'(next_random()))));
    end
    for (int i = 0; i < access_count; i++) begin
      ring_write(random_range(1, 8), random_range(1, 31), int'(next_random()));
      void'(ring_send(ring_word(1'b0, random_range(1, 8), random_range(1, 31), int'(next_random()))));
      ring_bubbles(random_range(0, 2));
    end
    read_all_registers();

    // Words for no node and words already done pass unchanged
    for (int i = 0; i < access_count; i++) begin
      word = next_random();
      word[28:25] = 4'(random_range(9, 15));
      void'(ring_send(word));
      word = next_random();
      word[31] = 1'b1;
      word[28:25] = 4'(random_range(0, 8));
      word[20:16] = 5'(random_range(0, 17));
      void'(ring_send(word));
      ring_bubbles(random_range(0, 1));
    end
    read_all_registers();

    // Restore the slot table in use, so that only scales change
    set_slot(0, 0, 4);
    set_slot(1, 1, 6);
    set_slot(2, 0, 9);
    write_table(3);
    table_scale = '{30, 41, 52, 63, 74, 85, 96, 0};
    for (int t = 0; t < 7; t++) begin
      ring_write(t + 1, 0, table_scale[t]);
    end
    ring_wait_idle();

    // Write to node 8 in the cycle before COMMIT, refused words while open
    ring_write(8, 0, 107);
    commit_start(1'b0);
    ring_write(NODE_SLOTS, 0, 16'h1ff);
    ring_write(3, 0, 250);
    commit_start(1'b1);
    void'(ring_send(ring_word(1'b0, NODE_SLOTS, ADDR_COMMIT, 0), 1'b1));
    void'(ring_send(ring_word(1'b0, 8, 0, 0)));
    ring_write(NODE_SLOTS, ADDR_STATUS, 16'hffff);
    void'(ring_send(ring_word(1'b0, NODE_SLOTS, 0, 0)));
    commit_wait();
    core_wait(150);

    // Refused write retried after the poll
    ring_write(3, 0, 250);
    commit_now();
    core_wait(150);
    read_all_registers();

    traffic_on = 1'b0;
    gap_period = 0;
    wait_drain();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: power_up
  // ==========================================================================

  task automatic test_power_up();
    logic [383:0] data;
    int           sign;
    int           halves_up;
    int           halves_down;
    int           combination;

    // Default configuration after both resets
    power_up();
    read_all_registers();
    run_traffic(120);
    wait_drain();

    // Extreme inputs, scales 0 and 255
    set_slot(0, 0, 3);
    set_slot(1, 1, 2);
    write_table(2);
    table_scale = '{255, 0, 1, 3, 5, 7, 128, 255};
    write_scales();
    commit_now();
    for (int w = 0; w < 80; w++) begin
      for (int k = 0; k < positions; k++) begin
        combination = (w + k) % 16;
        data[24*k +: 24] = join_fields(combination[0] ? 31 : -32, combination[1] ? 31 : -32,
                                       combination[2] ? 31 : -32, combination[3] ? 31 : -32);
      end
      queue_word(data, w == 0);
    end
    wait_queue();

    // Rounding exactly at .5, both signs, in tiles with odd scales
    halves_up   = 0;
    halves_down = 0;
    for (int w = 0; w < 60; w++) begin
      data = random_word();
      for (int k = 4; k < 12; k++) begin
        data[24*k +: 24] = source.half_symbol(table_scale[k / 2], (w % 5) >= 3, sign);
        if (sign > 0) halves_up++;
        if (sign < 0) halves_down++;
      end
      queue_word(data, w == 0);
    end
    wait_queue();
    wait_drain();
    $display("NOTE %0d positive and %0d negative LLRs rounded from exactly .5", halves_up, halves_down);
    if (halves_up < 40 || halves_down < 40) fail("bench: too few LLRs exactly at .5");

    // Both resets again restore the default configuration
    both_resets();
    read_all_registers();
    run_traffic(120);
    wait_drain();
  endtask

  // ==========================================================================
  // Test: scales
  // ==========================================================================

  // Clamped differences -16 to +16 in units of 32, one bin each
  localparam int DIFFERENCE_BINS = 33;

  function automatic int difference_bin(int difference);
    if (difference < -16) return 0;
    if (difference > 16) return DIFFERENCE_BINS - 1;
    return difference + 16;
  endfunction

  // Tile t takes entry (commit + 3t) mod 20 of the list, so each commit
  // spreads the list over the tiles and every tile meets every entry once
  localparam int SCALE_COMMITS = 20;

  int scale_list [SCALE_COMMITS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 24, 63, 128, 255};

  function automatic void rotate_scales(int commit);
    for (int t = 0; t < tiles; t++) begin
      table_scale[t] = scale_list[(commit + 3 * t) % SCALE_COMMITS];
    end
  endfunction

  task automatic test_scales();
    logic [23:0]  pool [2][DIFFERENCE_BINS];
    bit           found [2][DIFFERENCE_BINS];
    int           difference [8];
    int           missing;
    int           bin;
    int           words;
    logic [23:0]  symbol;
    logic [383:0] data;

    power_up();

    // A symbol for every bin in both formats
    for (int f = 0; f < 2; f++) begin
      for (int b = 0; b < DIFFERENCE_BINS; b++) begin
        found[f][b] = 1'b0;
      end
    end
    missing = 2 * DIFFERENCE_BINS;
    for (int attempt = 0; attempt < 100000 && missing > 0; attempt++) begin
      symbol = source.symbol();
      for (int f = 0; f < 2; f++) begin
        bit_differences(symbol, f[0], difference);
        for (int i = 0; i < llr_count(f[0]); i++) begin
          bin = difference_bin(difference[i]);
          if (!found[f][bin]) begin
            found[f][bin] = 1'b1;
            pool[f][bin]  = symbol;
            missing--;
          end
        end
      end
    end
    if (missing != 0) fail($sformatf("bench: %0d difference bins have no symbol", missing));

    // SP and Gray words alternate from a strobe
    set_slot(0, 0, 1);
    set_slot(1, 1, 1);
    write_table(2);
    rotate_scales(0);
    write_scales();
    commit_now();

    // Two positions per tile and word, so every tile gets every bin
    words = (DIFFERENCE_BINS + 1) / 2;
    for (int commit = 0; commit < SCALE_COMMITS; commit++) begin
      for (int w = 0; w < words; w++) begin
        data = random_word();
        for (int k = 0; k < positions; k++) begin
          bin = (2 * w + k % 2 + commit + k / 2) % (2 * words);
          if (bin < DIFFERENCE_BINS) data[24*k +: 24] = pool[w % 2][bin];
        end
        queue_word(data, w == 0);
      end

      // The next scales go out as soon as this commit reads closed. The
      // words are taken long before the COMMIT behind the eight writes, so
      // each is checked against one scale only.
      if (commit + 1 < SCALE_COMMITS) begin
        rotate_scales(commit + 1);
        write_scales();
      end
      wait_queue();
      core_wait(1);
      if (commit_open) fail("bench: the next commit opened before the words of this one were taken");
      if (commit + 1 < SCALE_COMMITS) commit_now();
    end
    wait_drain();
    if (active_count != 4'd1 || active_slots[0] != 9'h000 || active_slots[1] != 9'h100) begin
      fail("bench: the scale words did not alternate SP and Gray");
    end
    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: commits
  // ==========================================================================

  function automatic void spread_scales(int first, int step);
    for (int t = 0; t < tiles; t++) begin
      table_scale[t] = (first + step * t) % 256;
    end
  endfunction

  // Small scales, then large ones, then a COMMIT with no new writes, each
  // sent as soon as the commit before it reads closed, or a few ring cycles
  // later
  task automatic back_to_back(int round, int spacing);
    spread_scales(2 + round, 1);
    write_scales();
    commit_now();
    ring_bubbles(spacing);
    spread_scales(250 - 3 * round, -23);
    write_scales();
    commit_now();
    ring_bubbles(spacing);
    commit_now();
  endtask

  // A core clock much slower than ring_clk keeps the acknowledge high for
  // many ring cycles after the request falls. A commit that closed before
  // the acknowledge fell would meet the old acknowledge with its request.
  localparam real SLOW_PERIOD = 200.3;

  task automatic test_commits();
    int  spacing [4] = '{0, 1, 3, 7};
    real period;

    power_up();
    set_slot(0, 0, 5);
    set_slot(1, 1, 3);
    write_table(2);
    spread_scales(40, 9);
    write_scales();
    commit_now();
    traffic_on = 1'b1;
    gap_period = 16;

    // Full speed
    for (int round = 0; round < 4; round++) begin
      back_to_back(round, spacing[round]);
      core_wait(40);
    end

    // Slow core clock
    period = clk_period;
    set_core_period(SLOW_PERIOD);
    for (int round = 0; round < 4; round++) begin
      back_to_back(round + 4, spacing[round]);
      core_wait(4);
    end
    set_core_period(period);
    core_wait(40);

    traffic_on = 1'b0;
    gap_period = 0;
    wait_drain();
    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Test: reset_race
  // ==========================================================================

  // A commit held over a core reset is answered at E20. The core sees a ring
  // reset at the third core edge after R2, but the request that the reset
  // withdraws changes on the ring's falling stage and reaches the core up to
  // half a ring period later. A lead from R2 to E18 between one core period
  // and that half period has the core see the ring reset first, while the
  // request that it must ignore is still high.
  localparam int RELEASE_TO_E18 = 18;

  task automatic held_commit(real lead, bit taken);
    realtime ring_start;
    realtime ring_reset_state;
    realtime release_edge;
    real     lead_placed;

    // Commit opened in a core reset
    ring_wait_idle();
    reset_core(1'b0);
    core_wait(4);
    commit_start(1'b0);
    ring_wait_idle();
    ring_cycles(4);

    // Release on the core edge that puts E18 nearest to R2 plus the lead
    @(posedge ring_clk);
    ring_start       = $realtime;
    ring_reset_state = ring_start + 6.0 * RING_PERIOD;
    do @(posedge clk);
    while ($realtime + RELEASE_TO_E18 * clk_period < ring_reset_state + lead - clk_period / 2.0);
    release_edge = $realtime;
    reset_core(1'b1);

    // Pushed at a rising edge, the reset goes low at the next falling edge
    while ($realtime < ring_start + 3.5 * RING_PERIOD) @(posedge ring_clk);
    ring_reset_pulse(6);

    lead_placed = release_edge + RELEASE_TO_E18 * clk_period - ring_reset_state;
    if (taken) $display("NOTE commit held over a core reset taken, E18 - R2 %.2f ns", lead_placed);
    else $display("NOTE commit held over a core reset abandoned, E18 - R2 %.2f ns", lead_placed);
    if (!taken && (lead_placed <= clk_period || lead_placed >= RING_PERIOD / 2.0)) begin
      fail($sformatf("bench: E18 - R2 is %.2f ns, outside the race", lead_placed));
    end
    if (taken) begin
      scale_use     = commit_scales;
      pending_slots = commit_slots;
      pending_count = commit_count;
    end
  endtask

  task automatic test_reset_race();
    power_up();

    // Seen before the answer, the ring reset abandons the commit
    write_decoys(2);
    held_commit((clk_period + RING_PERIOD / 2.0) / 2.0, 1'b0);
    read_all_registers();
    run_traffic(100);
    wait_drain();

    // Asserted after the answer, it leaves the load in place
    held_commit(-(RING_PERIOD + 3.0 * clk_period), 1'b1);
    read_all_registers();
    run_traffic(100);
    wait_drain();

    commit_now();
    check_status(0, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    source.seed(seed);
    for (int w = 0; w < COMMIT_WINDOWS; w++) begin
      for (int t = 0; t < tiles; t++) begin
        old_scale_last[w][t]  = -1;
        new_scale_first[w][t] = 1 << 30;
      end
    end
    $display("NOTE test %s, seed %0d, clk period %.3f ns, ring_clk period %.3f ns",
             test_name, seed, clk_period, RING_PERIOD);

    case (test_name)
      "workload":    test_workload();
      "vectors":     test_vectors();
      "slots":       test_slots();
      "gaps":        test_gaps();
      "overflow":    test_overflow();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "ring":        test_ring();
      "power_up":    test_power_up();
      "scales":      test_scales();
      "commits":     test_commits();
      "reset_race":  test_reset_race();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    ring_wait_idle();
    core_wait(8);
    if (label_count == 0 || beats_seen == 0) fail("no labels or no beats were checked");
    $display("NOTE %0d labels, %0d beats and %0d ring words checked", label_count, beats_seen, ring_words);
    $display("NOTE %0d LLRs checked against both the old and the new scale of an open commit", open_choices);
    $display("FIGURE cycles %0d", core_edge);
    if (error_count != 0) begin
      $display("BENCH FAIL after %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
