`timescale 1ns/1ps

module tb_memmingen_et;
  import et_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;                    // core clock period, from +period_ns
  logic clk;
  logic axi_clk;
  logic core_clock_on;               // the watchdog test stops the core clock with this
  logic rst_n;
  logic axi_rst_n;
  longint core_cycle;
  longint axi_cycle;

  // PORTS
  logic        iq_valid;
  logic [15:0] iq_i;
  logic [15:0] iq_q;
  logic        cmd_valid;
  logic [15:0] cmd_data;
  logic        sense_valid;
  logic [11:0] sense_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  memmingen_et dut (.*);

  // RESULT KEEPING
  string test_name;
  int error_count;

  bit finishing = 1'b0;

  task automatic fail(input string message);
    if (finishing)
      return;
    error_count++;
    if (error_count <= 60)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    else if (error_count == 61)
      $display("ERROR further messages suppressed");
  endtask

  task automatic note(input string message);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endtask

  // The calling process stops here, so nothing is printed after the verdict.
  task automatic finish_bench();
    if (finishing)
      forever @(posedge axi_clk);
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish(0);
    forever @(posedge axi_clk);
  endtask

  function automatic string access_name(input bit is_read);
    if (is_read)
      return "read";
    return "write";
  endfunction

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  `include "tb_axi.svh"
  `include "tb_stream.svh"
  `include "tb_test_forward.svh"
  `include "tb_test_axi.svh"
  `include "tb_test_reset.svh"
  `include "tb_test_datapath.svh"

  // CYCLE COUNTERS
  always @(posedge clk) core_cycle = core_cycle + 1;
  always @(posedge axi_clk) axi_cycle = axi_cycle + 1;

  // MAIN
  real run_limit_cycles;               // bench watchdog, in core clock periods
  bit test_started = 1'b0;
  bit test_ended = 1'b0;

  initial begin : main
    clk = 1'b0;
    axi_clk = 1'b0;
    core_clock_on = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycle = 0;
    axi_cycle = 0;
    error_count = 0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awprot = 3'b000;
    s_axi_arprot = 3'b000;
    drive_stream_idle();
    axi_master_idle();
    monitors_idle();

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    case_root = "tests/cases/";
    void'($value$plusargs("cases=%s", case_root));
    test_name = "none";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_bench();
    end

    // The AXI clock runs at twice the core period with an odd phase, so the two never share an edge.
    fork
      forever begin
        #(period_ns / 2.0);
        if (core_clock_on)
          clk = ~clk;
        else
          clk = 1'b0;
      end
      begin
        #(period_ns * 0.37);
        forever begin
          #(period_ns);
          axi_clk = ~axi_clk;
        end
      end
    join_none

    case (test_name)
      "workload": run_limit_cycles = 300_000.0;
      "training": run_limit_cycles = 400_000.0;
      "training_cut": run_limit_cycles = 300_000.0;
      "training_phase": run_limit_cycles = 200_000.0;
      "axi": run_limit_cycles = 400_000.0;
      "spacing": run_limit_cycles = 100_000.0;
      "resets": run_limit_cycles = 600_000.0;
      "watchdog": run_limit_cycles = 300_000.0;
      "datapath": run_limit_cycles = 300_000.0;
      default: run_limit_cycles = 10_000.0;
    endcase
    fork
      begin
        #(run_limit_cycles * period_ns);
        fail($sformatf("bench watchdog: test still running after %0.0f ns", run_limit_cycles * period_ns));
        finish_bench();
      end
    join_none

    // Every run starts with both resets at their minimum length, from whatever state the simulator chose.
    reset_both(16, 8);
    wait_bridge_ready("after the first reset");

    test_started = 1'b1;
    wait (test_ended);
    repeat (20) @(negedge axi_clk);
    finish_bench();
  end

  // TESTS
  // Each test is its own process, which keeps the simulator's generated code in pieces of moderate size.
  initial begin : workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin : training
    wait (test_started);
    if (test_name inside {"training", "training_cut", "training_phase"}) begin
      test_training(test_name);
      test_ended = 1'b1;
    end
  end

  initial begin : axi
    wait (test_started);
    if (test_name == "axi") begin
      test_axi();
      test_ended = 1'b1;
    end
  end

  initial begin : spacing
    wait (test_started);
    if (test_name == "spacing") begin
      test_spacing();
      test_ended = 1'b1;
    end
  end

  initial begin : resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_ended = 1'b1;
    end
  end

  initial begin : watchdog
    wait (test_started);
    if (test_name == "watchdog") begin
      test_watchdog();
      test_ended = 1'b1;
    end
  end

  initial begin : datapath
    wait (test_started);
    if (test_name == "datapath") begin
      test_datapath();
      test_ended = 1'b1;
    end
  end

  initial begin : unknown_test
    wait (test_started);
    if (!(test_name inside {"workload", "training", "training_cut", "training_phase", "axi", "spacing", "resets",
                         "watchdog", "datapath"})) begin
      fail({"unknown test ", test_name});
      test_ended = 1'b1;
    end
  end

endmodule
