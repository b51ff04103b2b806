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
endmodule
