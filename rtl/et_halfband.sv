// Half-band interpolation by two with a constant latency for spacings of 2 and 3.
module et_halfband
  import et_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [MAGNITUDE_WIDTH-1:0] in_magnitude,
  output logic                       out_valid,
  output logic [SAMPLE_WIDTH-1:0]    out_envelope,
  output logic                       out_first,        // even output of a burst's first sample
  output logic                       out_last,         // odd output of a burst's last sample
  output logic                       busy
);

  localparam int ARRIVALS = 10;                         // cycles of arrival history
  localparam int HISTORY = 5;                           // magnitudes kept, newest first
  localparam int OPERAND_WIDTH = MAGNITUDE_WIDTH + 5;   // signed, holds 9 (m1 + m2) - (m0 + m3)
  localparam int PRODUCT_WIDTH = OPERAND_WIDTH + 14;    // signed, holds the operand times C
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - 22;

  typedef logic signed [OPERAND_WIDTH-1:0] operand_t;
  typedef logic signed [PRODUCT_WIDTH-1:0] product_t;

  function automatic operand_t widen(input logic [MAGNITUDE_WIDTH-1:0] magnitude);
    return operand_t'({1'b0, magnitude});
  endfunction

  // C = 9949 = 2^13 + 2^11 - 2^8 - 2^5 - 2^2 + 1, rounded half up and shifted by 22.
  function automatic logic signed [ROUNDED_WIDTH-1:0] scale(input operand_t operand);
    product_t term;
    term = product_t'(operand);
    return ROUNDED_WIDTH'(((term <<< 13) + (term <<< 11) - (term <<< 8) - (term <<< 5) - (term <<< 2) + term + (product_t'(1) <<< 21)) >>> 22);
  endfunction

  // ARRIVAL HISTORY
  // arrival_q[k] is set when a sample came in k cycles ago. Sample j is
  // loaded for its even output when it reaches 6 and for its odd output at 7,
  // by which time both later samples of its burst are in the history.
  logic [ARRIVALS:1] arrival_q;
  logic              out_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_q <= '0;
    end else begin
      arrival_q <= {arrival_q[ARRIVALS-1:1], in_valid};
    end
  end

  // MAGNITUDE HISTORY
  logic                       history_clk;
  logic [MAGNITUDE_WIDTH-1:0] history_q [HISTORY];

  et_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_q[0] <= in_magnitude;
    for (int k = 1; k < HISTORY; k++) begin
      history_q[k] <= history_q[k-1];
    end
  end

  // BURST MEMBERSHIP OF THE NEIGHBOURS
  // Seen from the odd load, the previous sample of the burst came 9 or 10
  // cycles ago and the next one 4 or 5, because the spacing is 2 or 3.
  logic       previous_in_burst;
  logic       next_in_burst;
  logic       after_next_in_burst;
  logic [1:0] even_position;
  logic [1:0] odd_position;

  assign previous_in_burst = arrival_q[9] | arrival_q[10];
  assign next_in_burst = arrival_q[4] | arrival_q[5];
  assign after_next_in_burst = (arrival_q[5] & (arrival_q[2] | arrival_q[3])) | (arrival_q[4] & (arrival_q[1] | arrival_q[2]));

  // Samples that arrived after the one being loaded sit ahead of it.
  assign even_position = 2'(arrival_q[1]) + 2'(arrival_q[2]) + 2'(arrival_q[3]) + 2'(arrival_q[4]) + 2'(arrival_q[5]);
  assign odd_position = even_position + 2'(arrival_q[6]);

  // OPERAND SELECT
  logic [MAGNITUDE_WIDTH-1:0] even_center;
  logic [MAGNITUDE_WIDTH-1:0] center;
  logic [MAGNITUDE_WIDTH-1:0] older;
  logic [MAGNITUDE_WIDTH-1:0] newer;
  logic [MAGNITUDE_WIDTH-1:0] newest;

  always_comb begin
    case (even_position)
      2'd0:    even_center = history_q[0];
      2'd1:    even_center = history_q[1];
      default: even_center = history_q[2];
    endcase
  end

  always_comb begin
    case (odd_position)
      2'd0: begin
        center = history_q[0];
        older = history_q[1];
        newer = '0;
        newest = '0;
      end
      2'd1: begin
        center = history_q[1];
        older = history_q[2];
        newer = history_q[0];
        newest = '0;
      end
      2'd2: begin
        center = history_q[2];
        older = history_q[3];
        newer = history_q[1];
        newest = history_q[0];
      end
      default: begin
        center = history_q[3];
        older = history_q[4];
        newer = history_q[2];
        newest = history_q[1];
      end
    endcase
  end

  // PRE-ADD
  logic [MAGNITUDE_WIDTH-1:0] m0;
  logic [MAGNITUDE_WIDTH-1:0] m2;
  logic [MAGNITUDE_WIDTH-1:0] m3;
  operand_t                   near_sum;
  operand_t                   far_sum;
  operand_t                   odd_operand;
  operand_t                   even_operand;

  assign m0 = previous_in_burst ? older : '0;
  assign m2 = next_in_burst ? newer : '0;
  assign m3 = after_next_in_burst ? newest : '0;

  assign near_sum = widen(center) + widen(m2);
  assign far_sum = widen(m0) + widen(m3);
  assign odd_operand = (near_sum <<< 3) + near_sum - far_sum;
  assign even_operand = widen(even_center) <<< 4;

  logic     operand_clk;
  operand_t operand_q;

  et_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (arrival_q[6] | arrival_q[7]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (arrival_q[7]) begin
      operand_q <= odd_operand;
    end else begin
      operand_q <= even_operand;
    end
  end

  // CONSTANT MULTIPLY, ROUND AND SATURATE
  logic signed [ROUNDED_WIDTH-1:0] rounded;
  logic [SAMPLE_WIDTH-1:0]         saturated;
  logic                            envelope_clk;

  assign rounded = scale(operand_q);

  // The largest odd operand, 18 times the largest magnitude, rounds to
  // 52,132, so only the clamp at zero is built.
  always_comb begin
    if (rounded < 0) begin
      saturated = '0;
    end else begin
      saturated = rounded[SAMPLE_WIDTH-1:0];
    end
  end

  et_clock_gate u_gate_envelope (
    .clk         (clk),
    .enable      (arrival_q[7] | arrival_q[8]),
    .test_enable (scan_en),
    .gated_clk   (envelope_clk)
  );

  always_ff @(posedge envelope_clk) begin
    out_envelope <= saturated;
  end

  // OUTPUT FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid_q <= arrival_q[7] | arrival_q[8];
      out_first <= arrival_q[7] & ~previous_in_burst;
      out_last <= arrival_q[8] & ~(arrival_q[5] | arrival_q[6]);
    end
  end

  assign out_valid = out_valid_q;
  assign busy = |arrival_q | out_valid_q;

endmodule
