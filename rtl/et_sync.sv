// Two-flop synchronizer for one bit.
module et_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
