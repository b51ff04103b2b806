// Reset synchronizer: an active-low port reset in, an active-high synchronous reset out.
module et_reset_sync (
  input  logic clk,
  input  logic reset_n,                // asynchronous, from the port
  output logic reset                   // synchronous, from a flop
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= reset_n;
    reset <= ~meta_q;
  end

endmodule
