// Envelope magnitude by a vectoring CORDIC, two micro-rotations a cycle.
module et_cordic
  import et_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [IQ_WIDTH-1:0]        in_i,
  input  logic [IQ_WIDTH-1:0]        in_q,
  output logic                       out_valid,
  output logic [MAGNITUDE_WIDTH-1:0] out_magnitude,
  output logic                       busy              // a valid sample is inside
);

  localparam int STAGES = 5;                            // rotation stages after the swap
  localparam int WIDE = MAGNITUDE_WIDTH + 1;

  typedef logic signed [WIDE-1:0] wide_t;

  // One micro-rotation towards y = 0, from the old x and y. Both stay
  // within their 21 bits, so the narrowing is exact.
  function automatic logic [MAGNITUDE_WIDTH-1:0] rotate_x(input wide_t x, input wide_t y, input int shift);
    if (y >= 0) begin
      return MAGNITUDE_WIDTH'(x + (y >>> shift));
    end
    return MAGNITUDE_WIDTH'(x - (y >>> shift));
  endfunction

  function automatic logic [MAGNITUDE_WIDTH-1:0] rotate_y(input wide_t x, input wide_t y, input int shift);
    if (y >= 0) begin
      return MAGNITUDE_WIDTH'(y - (x >>> shift));
    end
    return MAGNITUDE_WIDTH'(y + (x >>> shift));
  endfunction

  function automatic wide_t widen_x(input logic [MAGNITUDE_WIDTH-1:0] x);
    return wide_t'({1'b0, x});
  endfunction

  function automatic wide_t widen_y(input logic [MAGNITUDE_WIDTH-1:0] y);
    return wide_t'({y[MAGNITUDE_WIDTH-1], y});
  endfunction

  logic [STAGES:0]            valid_q;
  logic [MAGNITUDE_WIDTH-1:0] x_stage [STAGES+1];
  logic [MAGNITUDE_WIDTH-1:0] y_stage [STAGES];         // signed

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:0], in_valid};
    end
  end

  // ABSOLUTE VALUE AND OCTANT SWAP
  logic [IQ_WIDTH-1:0]        abs_i;
  logic [IQ_WIDTH-1:0]        abs_q;
  logic [MAGNITUDE_WIDTH-1:0] scaled_i;
  logic [MAGNITUDE_WIDTH-1:0] scaled_q;
  logic                       swap_clk;
  logic [MAGNITUDE_WIDTH-1:0] swap_x_q;
  logic [MAGNITUDE_WIDTH-1:0] swap_y_q;

  // -32768 gives 32768, which still fits the unsigned 16 bits.
  assign abs_i = in_i[IQ_WIDTH-1] ? IQ_WIDTH'(-in_i) : in_i;
  assign abs_q = in_q[IQ_WIDTH-1] ? IQ_WIDTH'(-in_q) : in_q;
  assign scaled_i = {1'b0, abs_i, 4'b0000};
  assign scaled_q = {1'b0, abs_q, 4'b0000};

  et_clock_gate u_gate_swap (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (abs_q > abs_i) begin
      swap_x_q <= scaled_q;
      swap_y_q <= scaled_i;
    end else begin
      swap_x_q <= scaled_i;
      swap_y_q <= scaled_q;
    end
  end

  assign x_stage[0] = swap_x_q;
  assign y_stage[0] = swap_y_q;

  // MICRO-ROTATIONS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                       stage_clk;
    logic [MAGNITUDE_WIDTH-1:0] first_x;
    logic [MAGNITUDE_WIDTH-1:0] first_y;
    logic [MAGNITUDE_WIDTH-1:0] x_q;

    assign first_x = rotate_x(widen_x(x_stage[stage]), widen_y(y_stage[stage]), 2 * stage);
    assign first_y = rotate_y(widen_x(x_stage[stage]), widen_y(y_stage[stage]), 2 * stage);

    et_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      x_q <= rotate_x(widen_x(first_x), widen_y(first_y), 2 * stage + 1);
    end

    assign x_stage[stage+1] = x_q;

    // The last stage needs no y.
    if (stage < STAGES - 1) begin : g_y
      logic [MAGNITUDE_WIDTH-1:0] y_q;

      always_ff @(posedge stage_clk) begin
        y_q <= rotate_y(widen_x(first_x), widen_y(first_y), 2 * stage + 1);
      end

      assign y_stage[stage+1] = y_q;
    end
  end

  // OUTPUTS
  assign out_valid = valid_q[STAGES];
  assign out_magnitude = x_stage[STAGES];
  assign busy = |valid_q;

endmodule
