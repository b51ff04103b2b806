// Four-state reset check: no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module tb_four_state;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        iq_valid = 1'b0;
  logic [15:0] iq_i = 16'hxxxx;
  logic [15:0] iq_q = 16'hxxxx;
  logic        sense_valid = 1'b0;
  logic [11:0] sense_data = 12'hxxx;
  logic        s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = 16'hxxxx;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'hxxxx_xxxx;
  logic [3:0]  s_axi_wstrb = 4'hx;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = 16'hxxxx;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'hxxxx;

  logic        cmd_valid;
  logic [15:0] cmd_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [15:0] scan_out;

  int errors = 0;

  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  memmingen_et dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_valid(iq_valid),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .sense_valid(sense_valid),
    .sense_data(sense_data),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  function automatic bit control_unknown();
    return $isunknown({cmd_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                       s_axi_arready, s_axi_rvalid, irq});
  endfunction

  // Both resets at their minimum length (16 clk and 8 axi_clk cycles), data inputs left unknown.
  initial begin
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
    #0.1 axi_rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if (control_unknown()) begin
        errors++;
        if (errors <= 5)
          $display("unknown control output at %0t: cmd_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b",
                   $time, cmd_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
      end
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
