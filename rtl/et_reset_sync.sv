// Reset synchronizer: an active-low port reset in, an active-high synchronous reset out.
module et_reset_sync (
  input  logic clk,
  input  logic reset_n,                // asynchronous, from the port
  output logic reset                   // synchronous, from a flop
);
endmodule
