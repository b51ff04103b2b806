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
endmodule
