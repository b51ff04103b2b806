// Scan shift bench: random bits into every chain of a netlist, each cycle's scan_out printed.
`timescale 1ns/1ps
module tb_scan_shift;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          cycles;

  // Both clocks at 100 MHz. The chains never mix clocks, so the two may share their edges.
  always #5.0 clk = ~clk;
  always #5.0 axi_clk = ~axi_clk;

  // Every port but the scan ports is held still, as the tester does in shift.
  memmingen_et dut (
    .clk(clk),
    .rst_n(1'b0),
    .iq_valid(1'b0),
    .iq_i(16'h0),
    .iq_q(16'h0),
    .cmd_valid(),
    .cmd_data(),
    .sense_valid(1'b0),
    .sense_data(12'h0),
    .axi_clk(axi_clk),
    .axi_rst_n(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(16'h0),
    .s_axi_awprot(3'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(16'h0),
    .s_axi_arprot(3'h0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Each falling edge prints the bits that the last rising edge shifted out, then drives the next ones in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("no +cycles=N given");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
