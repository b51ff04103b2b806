// Basis terms x, x^2, x^3 and their tap line.
module et_basis
  import et_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [SAMPLE_WIDTH-1:0]       in_x,
  input  logic                          in_first,
  output logic                          out_valid,
  output logic [NCOEF*SAMPLE_WIDTH-1:0] out_terms,     // p_k[n-m] at index (k-1)*TAPS + m
  output logic                          busy
);

  // SIZES
  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int SHIFT = SAMPLE_WIDTH - 1;                 // Q1.15 times Q1.15 back to Q1.15
  localparam logic [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) << (SHIFT - 1);
  localparam int SQUARE = 0;                               // tree of x * x
  localparam int CUBE = 1;                                 // tree of p2 * x

  // PARTIAL PRODUCT LAYOUT
  // The square folds x_i x_j + x_j x_i into one bit a column higher, so column 2i holds x_i and
  // column i + j + 1 holds x_i x_j for i < j. The cube tree is a plain array, x_i p2_j in column i + j.
  function automatic int square_slot(input int i, input int j);
    int column;
    int slot;
    column = i + j + 1;
    slot = i;
    if (column % 2 == 0 && column / 2 < SAMPLE_WIDTH)
      slot = slot + 1;
    if (column > SAMPLE_WIDTH)
      slot = slot - (column - SAMPLE_WIDTH);
    return slot;
  endfunction

  function automatic int cube_slot(input int i, input int j);
    int slot;
    slot = i;
    if (i + j > SAMPLE_WIDTH - 1)
      slot = slot - (i + j - (SAMPLE_WIDTH - 1));
    return slot;
  endfunction

  function automatic int initial_height(input int tree, input int column);
    int height;
    height = 0;
    for (int i = 0; i < SAMPLE_WIDTH; i++) begin
      for (int j = 0; j < SAMPLE_WIDTH; j++) begin
        if (tree == SQUARE && i == j && column == 2 * i)
          height = height + 1;
        if (tree == SQUARE && i < j && column == i + j + 1)
          height = height + 1;
        if (tree == CUBE && column == i + j)
          height = height + 1;
      end
    end
    return height;
  endfunction

  function automatic int tallest_column(input int tree);
    int tallest;
    tallest = 0;
    for (int column = 0; column < PRODUCT_WIDTH; column++) begin
      if (initial_height(tree, column) > tallest)
        tallest = initial_height(tree, column);
    end
    return tallest;
  endfunction

  localparam int TALLEST = tallest_column(CUBE);           // the square folds to about half

  // REDUCTION PLAN
  // Dadda limit of a level: 2, 3, 4, 6, 9, 13, ... taken from the first one below the tallest
  // column down to 2.
  function automatic int level_limit(input int tallest, input int level);
    int limits [16];
    int count;
    limits[0] = 2;
    count = 0;
    for (int i = 1; i < 16; i++)
      limits[i] = limits[i - 1] * 3 / 2;
    for (int i = 0; i < 16; i++) begin
      if (limits[i] < tallest)
        count = count + 1;
    end
    if (level < count)
      return limits[count - 1 - level];
    return 2;
  endfunction

  localparam int PLAN_LEVELS = 8;                          // bound on the depth of a tree
  localparam int FIELD = 8;                                // bits of one plan entry
  localparam int PLAN_HEIGHT = 0;
  localparam int PLAN_FULL = 1;
  localparam int PLAN_HALF = 2;

  // Height, full adders and half adders of every column at every level, packed into one vector so
  // the plan is worked out once. A column takes the carries of its lower neighbour from the same
  // level, and the carry out of the top column is dropped, since neither product reaches 2^32.
  function automatic logic [PLAN_LEVELS*PRODUCT_WIDTH*3*FIELD-1:0] build_plan(input int tree);
    logic [PLAN_LEVELS*PRODUCT_WIDTH*3*FIELD-1:0] result;
    int height [PRODUCT_WIDTH];
    int limit;
    int need;
    int full;
    int half;
    int carry;
    int base;
    for (int c = 0; c < PRODUCT_WIDTH; c++)
      height[c] = initial_height(tree, c);
    for (int l = 0; l < PLAN_LEVELS; l++) begin
      limit = level_limit(tallest_column(tree), l);
      carry = 0;
      for (int c = 0; c < PRODUCT_WIDTH; c++) begin
        need = height[c] + carry - limit;
        if (need < 0)
          need = 0;
        full = need / 2;
        if (full > height[c] / 3)
          full = height[c] / 3;
        half = need - 2 * full;
        if (half > (height[c] - 3 * full) / 2)
          half = (height[c] - 3 * full) / 2;
        base = (l * PRODUCT_WIDTH + c) * 3 * FIELD;
        result[base + PLAN_HEIGHT * FIELD +: FIELD] = FIELD'(height[c]);
        result[base + PLAN_FULL * FIELD +: FIELD] = FIELD'(full);
        result[base + PLAN_HALF * FIELD +: FIELD] = FIELD'(half);
        height[c] = height[c] - 2 * full - half + carry;
        carry = full + half;
      end
    end
    return result;
  endfunction

  localparam logic [PLAN_LEVELS*PRODUCT_WIDTH*3*FIELD-1:0] SQUARE_PLAN = build_plan(SQUARE);
  localparam logic [PLAN_LEVELS*PRODUCT_WIDTH*3*FIELD-1:0] CUBE_PLAN = build_plan(CUBE);

  function automatic int plan(input int tree, input int level, input int column, input int quantity);
    if (tree == SQUARE)
      return int'(SQUARE_PLAN[((level * PRODUCT_WIDTH + column) * 3 + quantity) * FIELD +: FIELD]);
    return int'(CUBE_PLAN[((level * PRODUCT_WIDTH + column) * 3 + quantity) * FIELD +: FIELD]);
  endfunction

  // first level at which no column holds more than two bits
  function automatic int level_count(input int tree);
    int levels;
    int tallest;
    levels = PLAN_LEVELS - 1;
    for (int l = PLAN_LEVELS - 1; l >= 0; l--) begin
      tallest = 0;
      for (int c = 0; c < PRODUCT_WIDTH; c++) begin
        if (plan(tree, l, c, PLAN_HEIGHT) > tallest)
          tallest = plan(tree, l, c, PLAN_HEIGHT);
      end
      if (tallest <= 2)
        levels = l;
    end
    return levels;
  endfunction

  // PIPELINE CONTROL
  logic square_valid_q;
  logic p2_valid_q;
  logic cube_valid_q;
  logic square_clk;
  logic p2_clk;
  logic cube_clk;
  logic tap_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      cube_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      square_valid_q <= in_valid;
      p2_valid_q <= square_valid_q;
      cube_valid_q <= p2_valid_q;
      out_valid <= cube_valid_q;
    end
  end

  assign busy = square_valid_q | p2_valid_q | cube_valid_q | out_valid;

  et_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  et_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (square_valid_q),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  et_clock_gate u_cube_gate (
    .clk         (clk),
    .enable      (p2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (cube_clk)
  );

  et_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (cube_valid_q),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // SAMPLE ALONGSIDE THE PRODUCTS
  logic [SAMPLE_WIDTH-1:0] x_square_q;
  logic                    first_square_q;
  logic [SAMPLE_WIDTH-1:0] x_p2_q;
  logic [SAMPLE_WIDTH-1:0] p2_q;
  logic                    first_p2_q;
  logic [SAMPLE_WIDTH-1:0] x_cube_q;
  logic [SAMPLE_WIDTH-1:0] p2_cube_q;
  logic                    first_cube_q;

  always_ff @(posedge square_clk) begin
    x_square_q <= in_x;
    first_square_q <= in_first;
  end

  always_ff @(posedge p2_clk) begin
    x_p2_q <= x_square_q;
    first_p2_q <= first_square_q;
  end

  always_ff @(posedge cube_clk) begin
    x_cube_q <= x_p2_q;
    p2_cube_q <= p2_q;
    first_cube_q <= first_p2_q;
  end

  // COMPRESSOR TREES
  // Level 0 holds the partial products. Every later level holds the outputs of the compressors of
  // the level before, each column listing the carries from below first, then its own sums, then the
  // bits that passed untouched. The last level is registered as a sum row and a carry row.
  for (genvar t = SQUARE; t <= CUBE; t++) begin : tree
    localparam int LEVELS = level_count(t);
    logic [PRODUCT_WIDTH-1:0] sum_row;
    logic [PRODUCT_WIDTH-1:0] carry_row;

    for (genvar l = 0; l <= LEVELS; l++) begin : level
      logic [TALLEST-1:0] bits [PRODUCT_WIDTH];

      if (l == 0 && t == SQUARE) begin : square
        for (genvar i = 0; i < SAMPLE_WIDTH; i++) begin : row
          assign bits[2 * i][0] = in_x[i];
          for (genvar j = i + 1; j < SAMPLE_WIDTH; j++) begin : pair
            assign bits[i + j + 1][square_slot(i, j)] = in_x[i] & in_x[j];
          end
        end
      end else if (l == 0) begin : cube
        for (genvar i = 0; i < SAMPLE_WIDTH; i++) begin : row
          for (genvar j = 0; j < SAMPLE_WIDTH; j++) begin : pair
            assign bits[i + j][cube_slot(i, j)] = p2_q[i] & x_p2_q[j];
          end
        end
      end else begin : compress
        for (genvar c = 0; c < PRODUCT_WIDTH; c++) begin : column
          localparam int HEIGHT = plan(t, l - 1, c, PLAN_HEIGHT);
          localparam int FULL = plan(t, l - 1, c, PLAN_FULL);
          localparam int HALF = plan(t, l - 1, c, PLAN_HALF);
          localparam int CARRY_IN = c == 0 ? 0 : plan(t, l - 1, c - 1, PLAN_FULL) + plan(t, l - 1, c - 1, PLAN_HALF);
          localparam int USED = 3 * FULL + 2 * HALF;

          for (genvar k = 0; k < FULL; k++) begin : full_adder
            logic a;
            logic b;
            logic d;
            assign a = level[l - 1].bits[c][3 * k];
            assign b = level[l - 1].bits[c][3 * k + 1];
            assign d = level[l - 1].bits[c][3 * k + 2];
            assign bits[c][CARRY_IN + k] = a ^ b ^ d;
            if (c + 1 < PRODUCT_WIDTH) begin : carry
              assign bits[c + 1][k] = (a & b) | (a & d) | (b & d);
            end
          end

          for (genvar k = 0; k < HALF; k++) begin : half_adder
            logic a;
            logic b;
            assign a = level[l - 1].bits[c][3 * FULL + 2 * k];
            assign b = level[l - 1].bits[c][3 * FULL + 2 * k + 1];
            assign bits[c][CARRY_IN + FULL + k] = a ^ b;
            if (c + 1 < PRODUCT_WIDTH) begin : carry
              assign bits[c + 1][FULL + k] = a & b;
            end
          end

          if (HEIGHT > USED) begin : kept
            assign bits[c][CARRY_IN + FULL + HALF +: HEIGHT - USED] = level[l - 1].bits[c][USED +: HEIGHT - USED];
          end
        end
      end
    end

    // Only the columns that hold bits are registered.
    for (genvar c = 0; c < PRODUCT_WIDTH; c++) begin : row_register
      localparam int HEIGHT = plan(t, LEVELS, c, PLAN_HEIGHT);
      if (HEIGHT > 0) begin : stored
        logic [HEIGHT-1:0] bits_q;
        if (t == SQUARE) begin : square
          always_ff @(posedge square_clk)
            bits_q <= level[LEVELS].bits[c][HEIGHT-1:0];
        end else begin : cube
          always_ff @(posedge cube_clk)
            bits_q <= level[LEVELS].bits[c][HEIGHT-1:0];
        end
        assign sum_row[c] = bits_q[0];
        if (HEIGHT > 1) begin : carry
          assign carry_row[c] = bits_q[1];
        end else begin : no_carry
          assign carry_row[c] = 1'b0;
        end
      end else begin : empty
        assign sum_row[c] = 1'b0;
        assign carry_row[c] = 1'b0;
      end
    end
  end

  // ROUND AND SATURATE
  // Neither product with its rounding term reaches 2^32, so bit 31 alone flags a result above 65535.
  logic [PRODUCT_WIDTH-1:0] square_total;
  logic [PRODUCT_WIDTH-1:0] cube_total;
  logic [SAMPLE_WIDTH-1:0]  p3;

  assign square_total = tree[SQUARE].sum_row + tree[SQUARE].carry_row + ROUND;
  assign cube_total = tree[CUBE].sum_row + tree[CUBE].carry_row + ROUND;
  assign p3 = cube_total[PRODUCT_WIDTH-1] ? '1 : cube_total[SHIFT +: SAMPLE_WIDTH];

  always_ff @(posedge p2_clk)
    p2_q <= square_total[PRODUCT_WIDTH-1] ? '1 : square_total[SHIFT +: SAMPLE_WIDTH];

  // TAP LINE
  // A sample that starts a burst clears the older entries, so no term reaches back into the previous burst.
  always_ff @(posedge tap_clk) begin
    out_terms[0 * TAPS * SAMPLE_WIDTH +: SAMPLE_WIDTH] <= x_cube_q;
    out_terms[1 * TAPS * SAMPLE_WIDTH +: SAMPLE_WIDTH] <= p2_cube_q;
    out_terms[2 * TAPS * SAMPLE_WIDTH +: SAMPLE_WIDTH] <= p3;
    for (int k = 0; k < 3; k++) begin
      for (int m = 1; m < TAPS; m++) begin
        if (first_cube_q)
          out_terms[(k * TAPS + m) * SAMPLE_WIDTH +: SAMPLE_WIDTH] <= '0;
        else
          out_terms[(k * TAPS + m) * SAMPLE_WIDTH +: SAMPLE_WIDTH] <= out_terms[(k * TAPS + m - 1) * SAMPLE_WIDTH +: SAMPLE_WIDTH];
      end
    end
  end

endmodule
