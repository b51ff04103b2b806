// AXI4-Lite slave with a four-phase handshake into the core domain and a watchdog.
module et_axi_bridge
  import et_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        scan_en,
  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // handshake to the core domain, all from flops
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        core_acknowledge,                // asynchronous
  input  logic [31:0] core_read_data,                  // held while the acknowledge is high
  input  logic        core_error,
  input  logic        core_reset,                      // core reset flop, asynchronous here
  // interrupt
  input  logic        irq_level,                       // asynchronous
  output logic        irq
);
endmodule
