// ============================================================================
// dmap_ref_pkg.sv : reference arithmetic and stimulus for the testbench
// ============================================================================

package dmap_ref_pkg;

  localparam bit FORMAT_SP   = 1'b0;
  localparam bit FORMAT_GRAY = 1'b1;

  localparam int LLR_LIMIT = 7;

  // ==========================================================================
  // Fields and levels
  // ==========================================================================

  function automatic int field(logic [23:0] symbol, int dimension);
    logic [5:0] bits;
    bits = symbol[6*dimension +: 6];
    return int'($signed(bits));
  endfunction

  function automatic logic [23:0] join_fields(int xi, int xq, int yi, int yq);
    logic [23:0] symbol;
    symbol[5:0]   = 6'(xi);
    symbol[11:6]  = 6'(xq);
    symbol[17:12] = 6'(yi);
    symbol[23:18] = 6'(yq);
    return symbol;
  endfunction

  function automatic int square(int value);
    return value * value;
  endfunction

  function automatic int minimum(int first, int second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [1:0] gray_code(int level);
    case (level)
      -24:     return 2'b00;
      -8:      return 2'b01;
      8:       return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic int code_level(logic [1:0] code);
    case (code)
      2'b00:   return -24;
      2'b01:   return -8;
      2'b11:   return 8;
      default: return 24;
    endcase
  endfunction

  function automatic int hard_level(int value);
    if (value < -16) return -24;
    if (value < 0) return -8;
    if (value < 16) return 8;
    return 24;
  endfunction

  function automatic int neighbour_level(int value, int level);
    if (level == -24) return -8;
    if (level == 24) return 8;
    if (level == -8) return (value < -8) ? -24 : 8;
    return (value < 8) ? -8 : 24;
  endfunction

  // ==========================================================================
  // Constrained label
  // ==========================================================================

  function automatic logic [7:0] label(logic [23:0] symbol, bit format);
    /*verilator no_inline_task*/
    logic [7:0] result;
    int         value;
    int         level;
    int         neighbour;
    int         penalty;
    int         best_penalty;
    int         best_level;
    int         moved;

    for (int j = 0; j < 4; j++) begin
      result[2*j +: 2] = gray_code(hard_level(field(symbol, j)));
    end
    if (format == FORMAT_GRAY || ^result == 1'b0) return result;

    // Least penalty moves, the lowest dimension on a tie
    best_penalty = 1 << 30;
    best_level   = 0;
    moved        = 0;
    for (int j = 0; j < 4; j++) begin
      value     = field(symbol, j);
      level     = hard_level(value);
      neighbour = neighbour_level(value, level);
      penalty   = square(value - neighbour) - square(value - level);
      if (penalty < best_penalty) begin
        best_penalty = penalty;
        best_level   = neighbour;
        moved        = j;
      end
    end
    result[2*moved +: 2] = gray_code(best_level);
    return result;
  endfunction

  // ==========================================================================
  // Bit distances
  // ==========================================================================

  // Levels of one parity whose code has the given bit
  function automatic int even_level(int position, bit value);
    return value ? 8 : -24;
  endfunction

  function automatic int odd_level(int position, bit value);
    if (position == 0) return value ? -8 : 24;
    return value ? 24 : -8;
  endfunction

  function automatic void bit_distances(input logic [23:0] symbol, input bit format,
                                        output int distance0 [8], output int distance1 [8]);
    /*verilator no_inline_task*/
    int value [4];
    int even [4];
    int odd [4];
    int polarization_even [2];
    int polarization_odd [2];
    int dimension;
    int partner;
    int other;
    int rest_even;
    int rest_odd;
    int best [2];

    for (int j = 0; j < 4; j++) begin
      value[j] = field(symbol, j);
      even[j]  = minimum(square(value[j] + 24), square(value[j] - 8));
      odd[j]   = minimum(square(value[j] + 8), square(value[j] - 24));
    end

    for (int p = 0; p < 2; p++) begin
      polarization_even[p] = minimum(even[2*p] + even[2*p+1], odd[2*p] + odd[2*p+1]);
      polarization_odd[p]  = minimum(even[2*p] + odd[2*p+1], odd[2*p] + even[2*p+1]);
    end

    for (int i = 0; i < 8; i++) begin
      dimension = i / 2;
      partner   = dimension ^ 1;
      other     = 1 - dimension / 2;
      rest_even = minimum(even[partner] + polarization_even[other], odd[partner] + polarization_odd[other]);
      rest_odd  = minimum(even[partner] + polarization_odd[other], odd[partner] + polarization_even[other]);
      if (format == FORMAT_GRAY) begin
        rest_even = minimum(rest_even, rest_odd);
        rest_odd  = rest_even;
      end
      for (int b = 0; b < 2; b++) begin
        best[b] = minimum(square(value[dimension] - even_level(i % 2, b[0])) + rest_even,
                          square(value[dimension] - odd_level(i % 2, b[0])) + rest_odd);
      end
      distance0[i] = best[0];
      distance1[i] = best[1];
    end
  endfunction

  // Search over every valid point, used to cross-check the decomposition
  function automatic void bit_distances_search(input logic [23:0] symbol, input bit format,
                                               output int distance0 [8], output int distance1 [8]);
    /*verilator no_inline_task*/
    int         distance;
    logic [7:0] point;

    for (int i = 0; i < 8; i++) begin
      distance0[i] = 1 << 30;
      distance1[i] = 1 << 30;
    end
    for (int code = 0; code < 256; code++) begin
      point = 8'(code);
      if (format == FORMAT_SP && ^point == 1'b1) continue;
      distance = 0;
      for (int j = 0; j < 4; j++) begin
        distance += square(field(symbol, j) - code_level(point[2*j +: 2]));
      end
      for (int i = 0; i < 8; i++) begin
        if (point[i]) distance1[i] = minimum(distance1[i], distance);
        else distance0[i] = minimum(distance0[i], distance);
      end
    end
  endfunction

  // D1 - D0 of every bit in units of 32, which is exact because the levels
  // are 16 apart
  function automatic void bit_differences(input logic [23:0] symbol, input bit format,
                                          output int difference [8]);
    /*verilator no_inline_task*/
    int distance0 [8];
    int distance1 [8];
    bit_distances(symbol, format, distance0, distance1);
    for (int i = 0; i < 8; i++) begin
      difference[i] = (distance1[i] - distance0[i]) / 32;
    end
  endfunction

  // ==========================================================================
  // Scaling, rounding and saturation
  // ==========================================================================

  function automatic int llr_value(int scale, int difference);
    int product;
    int magnitude;
    int result;
    product   = scale * difference;
    magnitude = ((product < 0 ? -product : product) + 32) >>> 6;
    result    = (product < 0) ? -magnitude : magnitude;
    if (result > LLR_LIMIT) result = LLR_LIMIT;
    if (result < -LLR_LIMIT) result = -LLR_LIMIT;
    return result;
  endfunction

  // LLR i in bits 4i+3:4i, LLR 7 is 0 for SP
  function automatic logic [31:0] llr_word(logic [23:0] symbol, bit format, int scale);
    /*verilator no_inline_task*/
    int          distance0 [8];
    int          distance1 [8];
    logic [31:0] word;
    bit_distances(symbol, format, distance0, distance1);
    word = '0;
    for (int i = 0; i < (format == FORMAT_SP ? 7 : 8); i++) begin
      word[4*i +: 4] = 4'(llr_value(scale, distance1[i] - distance0[i]));
    end
    return word;
  endfunction

  function automatic logic [31:0] llr_word_search(logic [23:0] symbol, bit format, int scale);
    /*verilator no_inline_task*/
    int          distance0 [8];
    int          distance1 [8];
    logic [31:0] word;
    bit_distances_search(symbol, format, distance0, distance1);
    word = '0;
    for (int i = 0; i < (format == FORMAT_SP ? 7 : 8); i++) begin
      word[4*i +: 4] = 4'(llr_value(scale, distance1[i] - distance0[i]));
    end
    return word;
  endfunction

  function automatic int llr_count(bit format);
    return (format == FORMAT_SP) ? 7 : 8;
  endfunction

  // ==========================================================================
  // Random stimulus
  // ==========================================================================

  // The bench keeps its own generator, so a run repeats for a given seed
  // whatever the simulator does to $urandom.
  class symbol_source;

    logic [31:0] state = 32'h2545_f491;

    function void seed(int value);
      state = 32'(value) * 32'h9e37_79b9 + 32'h2545_f491;
      if (state == 32'h0) state = 32'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    // Uniform values, noisy constellation levels and decision edges
    function int value();
      int choice;
      int result;
      choice = range(0, 7);
      if (choice < 3) return range(-32, 31);
      if (choice < 7) begin
        result = 16 * range(0, 3) - 24 + range(-9, 9);
        if (result > 31) result = 31;
        if (result < -32) result = -32;
        return result;
      end
      case (range(0, 11))
        0:       return -32;
        1:       return -17;
        2:       return -16;
        3:       return -15;
        4:       return -9;
        5:       return -8;
        6:       return -7;
        7:       return -1;
        8:       return 0;
        9:       return 7;
        10:      return 8;
        default: return 31;
      endcase
    endfunction

    function logic [23:0] symbol();
      int xi;
      int xq;
      int yi;
      int yq;
      xi = value();
      xq = value();
      yi = value();
      yq = value();
      return join_fields(xi, xq, yi, yq);
    endfunction

    function logic [383:0] word();
      logic [383:0] result;
      for (int k = 0; k < 16; k++) begin
        result[24*k +: 24] = symbol();
      end
      return result;
    endfunction

    // A symbol for which some LLR lands exactly on .5 below saturation
    function logic [23:0] half_symbol(int scale, bit format, output int sign);
      logic [23:0] result;
      int          distance0 [8];
      int          distance1 [8];
      int          product;
      sign = 0;
      result = '0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        result = join_fields(range(-20, 20), range(-20, 20), range(-20, 20), range(-20, 20));
        bit_distances(result, format, distance0, distance1);
        for (int i = 0; i < llr_count(format); i++) begin
          product = scale * (distance1[i] - distance0[i]);
          if ((product % 64 == 32 || product % 64 == -32) && product < 416 && product > -416) begin
            sign = (product > 0) ? 1 : -1;
            return result;
          end
        end
      end
      return result;
    endfunction

  endclass

endpackage
