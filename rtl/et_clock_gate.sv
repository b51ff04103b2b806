// Integrated clock gate of the kit, test enable on scan_en.
module et_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
