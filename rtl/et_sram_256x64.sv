// 256x64 single-port SRAM wrapper.
module et_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data        // the cycle after an enabled read
);
endmodule
