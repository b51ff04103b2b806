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
endmodule
