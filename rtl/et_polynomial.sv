// Memory polynomial with the active coefficient bank.
module et_polynomial
  import et_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [NCOEF*SAMPLE_WIDTH-1:0] in_terms,
  input  logic                          swap,              // load the bank from swap_coefficients
  input  logic [NCOEF*COEF_WIDTH-1:0]   swap_coefficients,
  output logic [NCOEF*COEF_WIDTH-1:0]   active_coefficients,
  output logic                          out_valid,
  output logic [SAMPLE_WIDTH-1:0]       out_target,
  output logic                          busy
);

  // SIZES
  // growth of the sum over one product, enough for NCOEF products and the rounding term
  function automatic int guard_bits();
    int bits;
    bits = 0;
    for (int b = 0; b < 8; b++) begin
      if ((1 << b) < NCOEF + 1)
        bits = b + 1;
    end
    return bits;
  endfunction

  localparam int FRACTION = 16;                            // coefficient fraction bits
  localparam int DIGITS = COEF_WIDTH / 2;                  // radix-4 digits of a coefficient
  localparam int ROW_WIDTH = SAMPLE_WIDTH + 1;             // term times 0, 1 or 2
  localparam int SUM_WIDTH = COEF_WIDTH + SAMPLE_WIDTH + guard_bits();
  localparam int FIRST_HEIGHT = 13;                        // rows per column at the first register
  localparam int SECOND_HEIGHT = 2;                        // rows per column at the second register

  // PARTIAL PRODUCT LAYOUT
  // Digit row j holds the 17 bits of (term * |digit|) xor negative from column 2j, the negative bit
  // itself in column 2j and the inverted negative bit in column 2j + 17. The constant that completes
  // the sign extension is added at the end with the rounding term.
  function automatic int row_bits(input int digit, input int column);
    int bits;
    bits = 0;
    if (column >= 2 * digit && column < 2 * digit + ROW_WIDTH)
      bits = bits + 1;
    if (column == 2 * digit)
      bits = bits + 1;
    if (column == 2 * digit + ROW_WIDTH)
      bits = bits + 1;
    return bits;
  endfunction

  // first slot of a digit row in a column, the products stacked in index order
  function automatic int first_slot(input int coefficient, input int digit, input int column);
    int slot;
    slot = 0;
    for (int j = 0; j < DIGITS; j++) begin
      slot = slot + coefficient * row_bits(j, column);
      if (j < digit)
        slot = slot + row_bits(j, column);
    end
    return slot;
  endfunction

  function automatic int tallest_column();
    int tallest;
    tallest = 0;
    for (int column = 0; column < SUM_WIDTH; column++) begin
      if (first_slot(NCOEF, 0, column) > tallest)
        tallest = first_slot(NCOEF, 0, column);
    end
    return tallest;
  endfunction

  localparam int TALLEST = tallest_column();

  // REDUCTION PLAN
  // Dadda limit of a level: 2, 3, 4, 6, 9, 13, 19, 28, 42, 63, 94, ... taken from the first one below
  // the tallest column down to 2.
  function automatic int level_limit(input int level);
    int limits [32];
    int count;
    limits[0] = 2;
    count = 0;
    for (int i = 1; i < 32; i++)
      limits[i] = limits[i - 1] * 3 / 2;
    for (int i = 0; i < 32; i++) begin
      if (limits[i] < TALLEST)
        count = count + 1;
    end
    if (level < count)
      return limits[count - 1 - level];
    return 2;
  endfunction

  localparam int PLAN_LEVELS = 16;                         // bound on the depth of the tree
  localparam int FIELD = 8;                                // bits of one plan entry
  localparam int PLAN_HEIGHT = 0;
  localparam int PLAN_FULL = 1;
  localparam int PLAN_HALF = 2;

  // Height, full adders and half adders of every column at every level, packed into one vector so
  // the plan is worked out once. A column takes the carries of its lower neighbour from the same
  // level, and the carry out of the top column is dropped (modulo 2^SUM_WIDTH).
  function automatic logic [PLAN_LEVELS*SUM_WIDTH*3*FIELD-1:0] build_plan();
    logic [PLAN_LEVELS*SUM_WIDTH*3*FIELD-1:0] result;
    int height [SUM_WIDTH];
    int limit;
    int need;
    int full;
    int half;
    int carry;
    int base;
    for (int c = 0; c < SUM_WIDTH; c++)
      height[c] = first_slot(NCOEF, 0, c);
    for (int l = 0; l < PLAN_LEVELS; l++) begin
      limit = level_limit(l);
      carry = 0;
      for (int c = 0; c < SUM_WIDTH; c++) begin
        need = height[c] + carry - limit;
        if (need < 0)
          need = 0;
        full = need / 2;
        if (full > height[c] / 3)
          full = height[c] / 3;
        half = need - 2 * full;
        if (half > (height[c] - 3 * full) / 2)
          half = (height[c] - 3 * full) / 2;
        base = (l * SUM_WIDTH + c) * 3 * FIELD;
        result[base + PLAN_HEIGHT * FIELD +: FIELD] = FIELD'(height[c]);
        result[base + PLAN_FULL * FIELD +: FIELD] = FIELD'(full);
        result[base + PLAN_HALF * FIELD +: FIELD] = FIELD'(half);
        height[c] = height[c] - 2 * full - half + carry;
        carry = full + half;
      end
    end
    return result;
  endfunction

  localparam logic [PLAN_LEVELS*SUM_WIDTH*3*FIELD-1:0] PLAN = build_plan();

  function automatic int plan(input int level, input int column, input int quantity);
    return int'(PLAN[((level * SUM_WIDTH + column) * 3 + quantity) * FIELD +: FIELD]);
  endfunction

  // first level whose columns hold at most `rows` bits
  function automatic int levels_to(input int rows);
    int levels;
    int tallest;
    levels = PLAN_LEVELS - 1;
    for (int l = PLAN_LEVELS - 1; l >= 0; l--) begin
      tallest = 0;
      for (int c = 0; c < SUM_WIDTH; c++) begin
        if (plan(l, c, PLAN_HEIGHT) > tallest)
          tallest = plan(l, c, PLAN_HEIGHT);
      end
      if (tallest <= rows)
        levels = l;
    end
    return levels;
  endfunction

  localparam int FIRST_LEVEL = levels_to(FIRST_HEIGHT);
  localparam int SECOND_LEVEL = levels_to(SECOND_HEIGHT);
  localparam int LEVELS = levels_to(2);

  // Sign extension of every digit row and the rounding term, as one constant
  function automatic logic [SUM_WIDTH-1:0] correction();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(1) << (FRACTION - 1);
    for (int n = 0; n < NCOEF; n++) begin
      for (int j = 0; j < DIGITS; j++)
        value = value - (SUM_WIDTH'(1) << (2 * j + ROW_WIDTH));
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] CORRECTION = correction();

  // COEFFICIENT BANK
  // The bank is held as radix-4 digits, so the multipliers take them straight from flops. Each digit
  // keeps the top bit of its triple as the negative flag, which turns the triple 111 into a negative
  // zero. The sign correction still gives 0 for it, and the flags let the coefficient be read back.
  localparam logic [NCOEF*COEF_WIDTH-1:0] IDENTITY = (NCOEF * COEF_WIDTH)'(1) << FRACTION;

  logic                          bank_clk;
  logic [NCOEF*COEF_WIDTH-1:0]   bank_d;
  logic [NCOEF*DIGITS-1:0]       digit_one_d;              // digit is +1 or -1
  logic [NCOEF*DIGITS-1:0]       digit_two_d;              // digit is +2 or -2
  logic [NCOEF*DIGITS-1:0]       digit_negative_d;         // top bit of the triple
  logic [NCOEF*DIGITS-1:0]       digit_one_q;
  logic [NCOEF*DIGITS-1:0]       digit_two_q;
  logic [NCOEF*DIGITS-1:0]       digit_negative_q;

  assign bank_d = reset ? IDENTITY : swap_coefficients;

  for (genvar n = 0; n < NCOEF; n++) begin : recode
    logic [COEF_WIDTH:0] padded;
    assign padded = {bank_d[n * COEF_WIDTH +: COEF_WIDTH], 1'b0};
    for (genvar j = 0; j < DIGITS; j++) begin : digit
      logic high;
      logic middle;
      logic low;
      assign high = padded[2 * j + 2];
      assign middle = padded[2 * j + 1];
      assign low = padded[2 * j];
      assign digit_one_d[n * DIGITS + j] = middle ^ low;
      assign digit_two_d[n * DIGITS + j] = (high & ~middle & ~low) | (~high & middle & low);
      assign digit_negative_d[n * DIGITS + j] = high;
    end
  end

  et_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (swap | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    digit_one_q <= digit_one_d;
    digit_two_q <= digit_two_d;
    digit_negative_q <= digit_negative_d;
  end

  // coefficients read back from the digits
  for (genvar n = 0; n < NCOEF; n++) begin : read_back
    for (genvar j = 0; j < DIGITS; j++) begin : digit
      localparam int INDEX = n * DIGITS + j;
      assign active_coefficients[n * COEF_WIDTH + 2 * j + 1] = digit_negative_q[INDEX];
      if (j == 0) begin : lowest
        assign active_coefficients[n * COEF_WIDTH] = digit_one_q[INDEX];
      end else begin : upper
        assign active_coefficients[n * COEF_WIDTH + 2 * j] = digit_one_q[INDEX] ^ digit_negative_q[INDEX - 1];
      end
    end
  end

  // PIPELINE CONTROL
  logic first_valid_q;
  logic second_valid_q;
  logic first_clk;
  logic second_clk;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid_q <= in_valid;
      second_valid_q <= first_valid_q;
      out_valid <= second_valid_q;
    end
  end

  assign busy = first_valid_q | second_valid_q | out_valid;

  et_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  et_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid_q),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  et_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (second_valid_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // COMPRESSOR TREE
  // Level 0 holds the partial products. Every later level holds the outputs of the compressors of
  // the level before, each column listing the carries from below first, then its own sums, then the
  // bits that passed untouched. Two levels are registered.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [TALLEST-1:0] bits [SUM_WIDTH];

    if (l == 0) begin : products
      for (genvar n = 0; n < NCOEF; n++) begin : product
        logic [SAMPLE_WIDTH+1:0] term;                     // bit i + 1 is term bit i
        assign term = {1'b0, in_terms[n * SAMPLE_WIDTH +: SAMPLE_WIDTH], 1'b0};
        for (genvar j = 0; j < DIGITS; j++) begin : row
          localparam int INDEX = n * DIGITS + j;
          for (genvar i = 0; i < ROW_WIDTH; i++) begin : multiple
            logic magnitude;
            assign magnitude = (digit_one_q[INDEX] & term[i + 1]) | (digit_two_q[INDEX] & term[i]);
            assign bits[2 * j + i][first_slot(n, j, 2 * j + i)] = magnitude ^ digit_negative_q[INDEX];
          end
          assign bits[2 * j][first_slot(n, j, 2 * j) + 1] = digit_negative_q[INDEX];
          assign bits[2 * j + ROW_WIDTH][first_slot(n, j, 2 * j + ROW_WIDTH)] = ~digit_negative_q[INDEX];
        end
      end
    end else begin : compress
      logic [TALLEST-1:0] reduced [SUM_WIDTH];

      for (genvar c = 0; c < SUM_WIDTH; c++) begin : column
        localparam int HEIGHT = plan(l - 1, c, PLAN_HEIGHT);
        localparam int FULL = plan(l - 1, c, PLAN_FULL);
        localparam int HALF = plan(l - 1, c, PLAN_HALF);
        localparam int CARRY_IN = c == 0 ? 0 : plan(l - 1, c - 1, PLAN_FULL) + plan(l - 1, c - 1, PLAN_HALF);
        localparam int USED = 3 * FULL + 2 * HALF;
        localparam int NEW_HEIGHT = plan(l, c, PLAN_HEIGHT);

        for (genvar k = 0; k < FULL; k++) begin : full_adder
          logic a;
          logic b;
          logic d;
          assign a = level[l - 1].bits[c][3 * k];
          assign b = level[l - 1].bits[c][3 * k + 1];
          assign d = level[l - 1].bits[c][3 * k + 2];
          assign reduced[c][CARRY_IN + k] = a ^ b ^ d;
          if (c + 1 < SUM_WIDTH) begin : carry
            assign reduced[c + 1][k] = (a & b) | (a & d) | (b & d);
          end
        end

        for (genvar k = 0; k < HALF; k++) begin : half_adder
          logic a;
          logic b;
          assign a = level[l - 1].bits[c][3 * FULL + 2 * k];
          assign b = level[l - 1].bits[c][3 * FULL + 2 * k + 1];
          assign reduced[c][CARRY_IN + FULL + k] = a ^ b;
          if (c + 1 < SUM_WIDTH) begin : carry
            assign reduced[c + 1][FULL + k] = a & b;
          end
        end

        if (HEIGHT > USED) begin : kept
          assign reduced[c][CARRY_IN + FULL + HALF +: HEIGHT - USED] = level[l - 1].bits[c][USED +: HEIGHT - USED];
        end

        if (NEW_HEIGHT > 0 && l == FIRST_LEVEL) begin : first
          logic [NEW_HEIGHT-1:0] bits_q;
          always_ff @(posedge first_clk)
            bits_q <= reduced[c][NEW_HEIGHT-1:0];
          assign bits[c][NEW_HEIGHT-1:0] = bits_q;
        end else if (NEW_HEIGHT > 0 && l == SECOND_LEVEL) begin : second
          logic [NEW_HEIGHT-1:0] bits_q;
          always_ff @(posedge second_clk)
            bits_q <= reduced[c][NEW_HEIGHT-1:0];
          assign bits[c][NEW_HEIGHT-1:0] = bits_q;
        end else if (NEW_HEIGHT > 0) begin : direct
          assign bits[c][NEW_HEIGHT-1:0] = reduced[c][NEW_HEIGHT-1:0];
        end
      end
    end
  end

  // FINAL ADD
  logic [SUM_WIDTH-1:0] sum_row;
  logic [SUM_WIDTH-1:0] carry_row;
  logic [SUM_WIDTH-1:0] total;
  logic [SAMPLE_WIDTH-1:0] target_d;

  for (genvar c = 0; c < SUM_WIDTH; c++) begin : rows
    localparam int HEIGHT = plan(LEVELS, c, PLAN_HEIGHT);
    if (HEIGHT > 0) begin : sum_bit
      assign sum_row[c] = level[LEVELS].bits[c][0];
    end else begin : sum_zero
      assign sum_row[c] = 1'b0;
    end
    if (HEIGHT > 1) begin : carry_bit
      assign carry_row[c] = level[LEVELS].bits[c][1];
    end else begin : carry_zero
      assign carry_row[c] = 1'b0;
    end
  end

  assign total = sum_row + carry_row + CORRECTION;

  // ROUND AND SATURATE
  always_comb begin
    if (total[SUM_WIDTH-1])
      target_d = '0;
    else if (|total[SUM_WIDTH-2:FRACTION+SAMPLE_WIDTH])
      target_d = '1;
    else
      target_d = total[FRACTION +: SAMPLE_WIDTH];
  end

  always_ff @(posedge output_clk)
    out_target <= target_d;

endmodule
