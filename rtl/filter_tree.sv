// Products of the filter window summed exactly in a carry-save tree and one final adder.
module filter_tree #(
  parameter int TAPS = 25
) (
  input  logic                                           clk,
  input  logic                                           scan_en,
  input  logic                                           advance,
  input  logic [TAPS-1:0][sc_pkg::PIXEL_BITS-1:0]        pixels,
  input  logic [TAPS-1:0][sc_pkg::COEF_BITS-1:0]         coefficients,
  input  logic [22:0]                                    rounding,
  output logic [23:0]                                    sum
);

  import sc_pkg::PIXEL_BITS;
  import sc_pkg::COEF_BITS;

  localparam int COLUMNS = 24;
  localparam int PRODUCT_COLUMNS = PIXEL_BITS + COEF_BITS - 1;

  // Levels before the register cut, each one full adder deep
  localparam int CUT_LEVELS = 8;

  typedef logic [COLUMNS-1:0][7:0] column_counts;

  typedef struct packed {
    column_counts full;
    column_counts half;
  } adder_counts;

  // The coefficient sign bit weighs -2^5, so its row enters inverted, which leaves
  // 2^5 - 2^17 per product to add back. The sum is taken modulo 2^24, which holds every
  // sum exactly. These constant bits join the tree after the product register, so that
  // no flop holds one.
  localparam logic [COLUMNS-1:0] CORRECTION = COLUMNS'(TAPS * ((1 << (COEF_BITS - 1)) - (1 << PRODUCT_COLUMNS)));

  // LAYOUT OF THE BIT MATRIX
  // Each level holds its bits column by column in one vector, column 0 first.
  function automatic int first_row(int column);
    return column > PIXEL_BITS - 1 ? column - (PIXEL_BITS - 1) : 0;
  endfunction

  function automatic int product_bits(int column);
    int last_row;
    last_row = column < COEF_BITS - 1 ? column : COEF_BITS - 1;
    return column < PRODUCT_COLUMNS ? last_row - first_row(column) + 1 : 0;
  endfunction

  function automatic int offset(column_counts heights, int column);
    int position;
    position = 0;
    for (int index = 0; index < column; index++) begin
      position += int'(heights[index]);
    end
    return position;
  endfunction

  function automatic int tallest(column_counts heights);
    int height;
    height = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      height = int'(heights[column]) > height ? int'(heights[column]) : height;
    end
    return height;
  endfunction

  // Largest number of the sequence 2, 3, 4, 6, 9, 13, ... below the height
  function automatic int dadda_target(int height);
    int target;
    target = 2;
    for (int step = 0; step < 16; step++) begin
      if (target * 3 / 2 < height) begin
        target = target * 3 / 2;
      end
    end
    return target;
  endfunction

  function automatic column_counts product_heights();
    column_counts heights;
    for (int column = 0; column < COLUMNS; column++) begin
      heights[column] = 8'(TAPS * product_bits(column) + (column < COLUMNS - 1 ? 1 : 0));
    end
    return heights;
  endfunction

  // Levels up to the cut use every full adder they can. Later levels reduce only as far
  // as the next target height, which saves half adders.
  function automatic adder_counts plan(column_counts heights, int level);
    adder_counts counts;
    int target;
    int carries;
    int excess;
    counts = '0;
    target = dadda_target(tallest(heights));
    carries = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (level < CUT_LEVELS) begin
        counts.full[column] = 8'(int'(heights[column]) / 3);
      end else begin
        excess = int'(heights[column]) + carries - target;
        if (excess > 0) begin
          counts.full[column] = 8'(excess / 2);
          counts.half[column] = 8'(excess % 2);
        end
        carries = excess > 0 ? excess / 2 + excess % 2 : 0;
      end
    end
    return counts;
  endfunction

  function automatic column_counts reduce(column_counts heights, int level);
    adder_counts counts;
    column_counts next;
    int height;
    counts = plan(heights, level);
    for (int column = 0; column < COLUMNS; column++) begin
      height = int'(heights[column]) - 2 * int'(counts.full[column]) - int'(counts.half[column]);
      if (column > 0) begin
        height += int'(counts.full[column - 1]) + int'(counts.half[column - 1]);
      end
      next[column] = 8'(height);
    end
    return next;
  endfunction

  function automatic column_counts with_correction(column_counts heights);
    column_counts corrected;
    for (int column = 0; column < COLUMNS; column++) begin
      corrected[column] = heights[column] + 8'(CORRECTION[column]);
    end
    return corrected;
  endfunction

  // Heights of the bits that a level passes on, after the register at the cut
  function automatic column_counts heights_at(int level);
    column_counts heights;
    heights = product_heights();
    for (int step = 0; step < level; step++) begin
      heights = reduce(heights, step);
      if (step == CUT_LEVELS - 1) begin
        heights = with_correction(heights);
      end
    end
    return heights;
  endfunction

  function automatic int level_count();
    column_counts heights;
    int levels;
    heights = product_heights();
    levels = 0;
    for (int step = 0; step < 32; step++) begin
      if (tallest(heights) > 2) begin
        heights = reduce(heights, step);
        levels++;
      end
      if (step == CUT_LEVELS - 1) begin
        heights = with_correction(heights);
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam column_counts HEIGHTS = level == 0 ? product_heights() : reduce(heights_at(level - 1), level - 1);
    localparam column_counts RESULT_HEIGHTS = heights_at(level);
    localparam int BITS = offset(HEIGHTS, COLUMNS);
    localparam int RESULT_BITS = offset(RESULT_HEIGHTS, COLUMNS);

    wire [BITS-1:0]        bits;
    wire [RESULT_BITS-1:0] result;

    if (level == 0) begin : g_products
      // Partial products: row r of tap t is coefficient bit r times the pixel, at weight 2^r
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        for (genvar row = 0; row < COEF_BITS; row++) begin : g_row
          for (genvar pixel_bit = 0; pixel_bit < PIXEL_BITS; pixel_bit++) begin : g_bit
            localparam int COLUMN = row + pixel_bit;
            localparam int POSITION = offset(HEIGHTS, COLUMN) + tap * product_bits(COLUMN) + row - first_row(COLUMN);

            if (row == COEF_BITS - 1) begin : g_sign
              assign bits[POSITION] = ~(coefficients[tap][row] & pixels[tap][pixel_bit]);
            end else begin : g_magnitude
              assign bits[POSITION] = coefficients[tap][row] & pixels[tap][pixel_bit];
            end
          end
        end
      end

      // Rounding bit of the shift
      for (genvar column = 0; column < COLUMNS - 1; column++) begin : g_rounding
        assign bits[offset(HEIGHTS, column) + TAPS * product_bits(column)] = rounding[column];
      end
    end else begin : g_adders
      // Column j gives its full adder sums, its half adder sums, the carries of
      // column j-1 and its unused bits, in that order.
      localparam column_counts SOURCE_HEIGHTS = heights_at(level - 1);
      localparam adder_counts COUNTS = plan(SOURCE_HEIGHTS, level - 1);

      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int SOURCE = offset(SOURCE_HEIGHTS, column);
        localparam int TARGET = offset(HEIGHTS, column);
        localparam int FULL = int'(COUNTS.full[column]);
        localparam int HALF = int'(COUNTS.half[column]);
        localparam int CARRIES = column > 0 ? int'(COUNTS.full[column - 1]) + int'(COUNTS.half[column - 1]) : 0;
        localparam int PASSED = int'(SOURCE_HEIGHTS[column]) - 3 * FULL - 2 * HALF;
        localparam int CARRY_TARGET = column < COLUMNS - 1 ? offset(HEIGHTS, column + 1) + int'(COUNTS.full[column + 1]) + int'(COUNTS.half[column + 1]) : 0;

        for (genvar index = 0; index < FULL; index++) begin : g_full_adder
          wire first = g_level[level - 1].result[SOURCE + 3 * index];
          wire second = g_level[level - 1].result[SOURCE + 3 * index + 1];
          wire third = g_level[level - 1].result[SOURCE + 3 * index + 2];

          assign bits[TARGET + index] = first ^ second ^ third;

          // Carries out of the top column are dropped
          if (column < COLUMNS - 1) begin : g_carry
            assign bits[CARRY_TARGET + index] = (first & second) | (third & (first ^ second));
          end
        end

        for (genvar index = 0; index < HALF; index++) begin : g_half_adder
          wire first = g_level[level - 1].result[SOURCE + 3 * FULL + 2 * index];
          wire second = g_level[level - 1].result[SOURCE + 3 * FULL + 2 * index + 1];

          assign bits[TARGET + FULL + index] = first ^ second;

          if (column < COLUMNS - 1) begin : g_carry
            assign bits[CARRY_TARGET + FULL + index] = first & second;
          end
        end

        for (genvar index = 0; index < PASSED; index++) begin : g_passed
          assign bits[TARGET + FULL + HALF + CARRIES + index] = g_level[level - 1].result[SOURCE + 3 * FULL + 2 * HALF + index];
        end
      end
    end

    // PRODUCT REGISTER
    // Each column continues with its correction bit, if it has one, ahead of the held bits.
    if (level == CUT_LEVELS) begin : g_cut
      logic [BITS-1:0] held;

      always_ff @(posedge advance_clk) begin
        held <= bits;
      end

      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int SOURCE = offset(HEIGHTS, column);
        localparam int TARGET = offset(RESULT_HEIGHTS, column);
        localparam int CORRECTED = int'(CORRECTION[column]);

        if (CORRECTED == 1) begin : g_correction
          assign result[TARGET] = 1'b1;
        end

        for (genvar index = 0; index < int'(HEIGHTS[column]); index++) begin : g_held
          assign result[TARGET + CORRECTED + index] = held[SOURCE + index];
        end
      end
    end else begin : g_direct
      assign result = bits;
    end
  end

  // FINAL ADDER
  localparam column_counts LAST_HEIGHTS = heights_at(LEVELS);

  logic [COLUMNS-1:0] augend;
  logic [COLUMNS-1:0] addend;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    localparam int POSITION = offset(LAST_HEIGHTS, column);

    if (LAST_HEIGHTS[column] > 0) begin : g_augend
      assign augend[column] = g_level[LEVELS].result[POSITION];
    end else begin : g_no_augend
      assign augend[column] = 1'b0;
    end

    if (LAST_HEIGHTS[column] > 1) begin : g_addend
      assign addend[column] = g_level[LEVELS].result[POSITION + 1];
    end else begin : g_no_addend
      assign addend[column] = 1'b0;
    end
  end

  always_ff @(posedge advance_clk) begin
    sum <= augend + addend;
  end

endmodule
