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
endmodule
