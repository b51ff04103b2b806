// Slew-rate limiter on the supply command.
module et_slew_limiter
  import et_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [SAMPLE_WIDTH-1:0] in_target,
  input  logic [15:0]             slew_up,
  input  logic [15:0]             slew_down,
  output logic                    out_valid,
  output logic [SAMPLE_WIDTH-1:0] out_command,         // command_q
  output logic                    out_clamp,
  output logic                    busy
);

  logic                    command_clk;
  logic [SAMPLE_WIDTH-1:0] command_q;
  logic                    clamp_q;
  logic [SAMPLE_WIDTH+1:0] rise_excess;                // target - command - slew_up - 1
  logic [SAMPLE_WIDTH+1:0] fall_excess;                // command - slew_down - target - 1
  logic                    too_high;
  logic                    too_low;
  logic [SAMPLE_WIDTH-1:0] up_limit;
  logic [SAMPLE_WIDTH-1:0] down_limit;
  logic [SAMPLE_WIDTH-1:0] command_d;

  // LIMIT TESTS
  // Each test is one three-operand sum whose sign decides, so it does not wait for the limit itself.
  assign rise_excess = {2'b00, in_target} + ~{2'b00, command_q} + ~{2'b00, slew_up} + 1'b1;
  assign fall_excess = {2'b00, command_q} + ~{2'b00, slew_down} + ~{2'b00, in_target} + 1'b1;
  assign too_high = ~rise_excess[SAMPLE_WIDTH+1];
  assign too_low = ~fall_excess[SAMPLE_WIDTH+1];

  // A limit is only chosen when the target lies beyond it, so it cannot wrap.
  assign up_limit = command_q + slew_up;
  assign down_limit = command_q - slew_down;

  always_comb begin
    if (too_high)
      command_d = up_limit;
    else if (too_low)
      command_d = down_limit;
    else
      command_d = in_target;
  end

  // COMMAND REGISTER
  et_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      command_q <= '0;
      clamp_q <= 1'b0;
    end else begin
      command_q <= command_d;
      clamp_q <= too_high | too_low;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  assign out_command = command_q;
  assign out_clamp = clamp_q;
  assign busy = out_valid;

endmodule
