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
endmodule
