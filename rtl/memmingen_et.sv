// Envelope-tracking path with adaptive supply predistortion for one transmit chain.
module memmingen_et
  import et_pkg::*;
(
  // CORE CLOCK
  input  logic        clk,
  input  logic        rst_n,
  // I/Q STREAM
  input  logic        iq_valid,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  // SUPPLY COMMAND
  output logic        cmd_valid,
  output logic [15:0] cmd_data,
  // SUPPLY SENSE
  input  logic        sense_valid,
  input  logic [11:0] sense_data,
  // AXI4-LITE
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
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
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
endmodule
