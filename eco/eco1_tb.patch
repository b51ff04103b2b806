diff --git a/tb/models/fakeram_256x64.v b/tb/models/fakeram_256x64.v
--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -1,4 +1,74 @@
 // Simulation model of the 256x64 single-port SRAM macro.
+package capture_clock_check;
+
+  // The functional testbench copies its core clock here and arms the check. The package is declared in the
+  // model's file because the sign-off compiles the macro models ahead of the RTL and the bench. Counts are
+  // kept by bank, envelope banks 0 to 3 and then sense banks 0 to 3.
+  bit     armed = 1'b0;
+  bit     core_clock = 1'b0;
+  longint cycles [8];                  // core cycles checked
+  longint accesses [8];                // of which with ce_in high
+  longint clocked [8];                 // of which with an edge at clk
+  longint any_clocked;                 // core cycles in which any bank was clocked
+  longint last_any;
+  string  errors [$];
+
+  function automatic void clear();
+    for (int bank = 0; bank < 8; bank++) begin
+      cycles[bank] = 0;
+      accesses[bank] = 0;
+      clocked[bank] = 0;
+    end
+    any_clocked = 0;
+    last_any = 0;
+    errors.delete();
+  endfunction
+
+  // A flattened netlist keeps the RTL's instance names inside its own
+  function automatic int bank_index(input string path);
+    int first = -1;
+    byte character;
+    for (int i = 0; i < path.len(); i++) begin
+      character = path.getc(i);
+      if (first < 0 && path.substr(i, i + 6) == "env_ram")
+        first = 0;
+      else if (first < 0 && path.substr(i, i + 8) == "sense_ram")
+        first = 4;
+      else if (first >= 0 && character >= "0" && character <= "3")
+        return first + int'(character - "0");
+    end
+    return -1;
+  endfunction
+
+  // Returns what is wrong with the cycle, or nothing
+  function automatic string observe(input int bank, input logic access, input int on_time, input int off_time);
+    if (bank < 0)
+      return "";
+    cycles[bank]++;
+    if (access === 1'b1)
+      accesses[bank]++;
+    if (on_time + off_time > 0) begin
+      clocked[bank]++;
+      if (last_any != cycles[bank]) begin
+        last_any = cycles[bank];
+        any_clocked++;
+      end
+    end
+    if (access !== 1'b0 && access !== 1'b1)
+      return $sformatf("ce_in %b at the core clock edge", access);
+    if (off_time > 0)
+      return "edge at clk away from the core clock edge";
+    if (access && on_time == 0)
+      return "no edge at clk for an enabled access";
+    if (!access && on_time > 0)
+      return "edge at clk with ce_in low";
+    if (on_time > 1)
+      return $sformatf("%0d edges at clk in one core cycle", on_time);
+    return "";
+  endfunction
+
+endpackage
+
 module fakeram_256x64 (
   rd_out,
   addr_in,
@@ -25,4 +95,41 @@ module fakeram_256x64 (
       rd_out <= memory[addr_in];
   end
 
+  // CLOCK CHECK
+  // ce_in is taken at the core clock's rising edge, as the macro takes it, and the cycle is judged at the
+  // falling edge. The simulation has no delays, so an edge at clk must come at the core clock's rising edge.
+  string   path;
+  int      bank;
+  logic    access;
+  realtime core_edge;
+  realtime clk_edges [$];
+  int      on_time;
+  string   problem;
+
+  initial begin
+    path = $sformatf("%m");
+    bank = capture_clock_check::bank_index(path);
+  end
+
+  always @(posedge capture_clock_check::core_clock) begin
+    access = ce_in;
+    core_edge = $realtime;
+  end
+
+  always @(posedge clk)
+    clk_edges.push_back($realtime);
+
+  always @(negedge capture_clock_check::core_clock) begin
+    if (capture_clock_check::armed) begin
+      on_time = 0;
+      foreach (clk_edges[n])
+        if (clk_edges[n] == core_edge)
+          on_time++;
+      problem = capture_clock_check::observe(bank, access, on_time, clk_edges.size() - on_time);
+      if (problem != "")
+        capture_clock_check::errors.push_back($sformatf("%s: %s, cycle from %0.3f ns", path, problem, core_edge));
+    end
+    clk_edges.delete();
+  end
+
 endmodule
diff --git a/tb/tb_capture_clock.svh b/tb/tb_capture_clock.svh
new file mode 100644
--- /dev/null
+++ b/tb/tb_capture_clock.svh
@@ -0,0 +1,67 @@
+  // CAPTURE SRAM CLOCKS
+  // Each capture SRAM model checks its clock pin against ce_in in every core cycle once the check is armed,
+  // after the first reset. The models see the core clock through their package.
+  localparam string CAPTURE_RAM_NAME [8] = '{"envelope_ram_0", "envelope_ram_1", "envelope_ram_2", "envelope_ram_3",
+                                            "sense_ram_0", "sense_ram_1", "sense_ram_2", "sense_ram_3"};
+
+  always @(clk)
+    capture_clock_check::core_clock = clk;
+
+  always @(posedge clk)
+    while (capture_clock_check::errors.size() > 0)
+      fail(capture_clock_check::errors.pop_front());
+
+  // Armed at the first rising edge after the call. A flag rather than a fork, since the sign-off's
+  // coverage build of the simulator fails to compile a fork inside a task.
+  bit capture_clock_arm_pending = 1'b0;
+
+  always @(posedge clk)
+    if (capture_clock_arm_pending) begin
+      capture_clock_check::clear();
+      capture_clock_check::armed = 1'b1;
+      capture_clock_arm_pending = 1'b0;
+    end
+
+  task automatic arm_capture_clock_check();
+    capture_clock_arm_pending = 1'b1;
+  endtask
+
+  // Share of core cycles in which each capture SRAM, and any of them, is clocked. The sign-off takes a
+  // figure from the workload's run, so the share of any is also printed under the run's own name.
+  task automatic report_capture_clocks();
+    longint cycles;
+    longint accesses;
+    real share;
+
+    if (!capture_clock_check::armed) begin
+      fail("capture clock check: never armed");
+      return;
+    end
+    while (capture_clock_check::errors.size() > 0)
+      fail(capture_clock_check::errors.pop_front());
+    cycles = 0;
+    accesses = 0;
+    for (int bank = 0; bank < 8; bank++) begin
+      if (capture_clock_check::cycles[bank] > cycles)
+        cycles = capture_clock_check::cycles[bank];
+      accesses += capture_clock_check::accesses[bank];
+    end
+    for (int bank = 0; bank < 8; bank++)
+      if (capture_clock_check::cycles[bank] == 0 || capture_clock_check::cycles[bank] != cycles) begin
+        fail($sformatf("capture clock check: %s checked %0d of %0d core cycles", CAPTURE_RAM_NAME[bank],
+                       capture_clock_check::cycles[bank], cycles));
+        return;
+      end
+    for (int bank = 0; bank < 8; bank++)
+      $display("FIGURE %s_clock_share %0.6f", CAPTURE_RAM_NAME[bank],
+               real'(capture_clock_check::clocked[bank]) / real'(cycles));
+    share = real'(capture_clock_check::any_clocked) / real'(cycles);
+    $display("FIGURE capture_ram_clock_share %0.6f", share);
+    $display("FIGURE %s_capture_ram_clock_share %0.6f", test_name, share);
+    note($sformatf("capture clock check: %0d core cycles, %0d enabled accesses over the eight SRAMs", cycles,
+                   accesses));
+
+    // Runs that capture or read a capture back must have checked enabled accesses
+    if (test_name inside {"training", "training_cut", "training_phase", "axi", "resets"} && accesses == 0)
+      fail("capture clock check: no enabled access to a capture SRAM was checked");
+  endtask
diff --git a/tb/tb_memmingen_et.sv b/tb/tb_memmingen_et.sv
--- a/tb/tb_memmingen_et.sv
+++ b/tb/tb_memmingen_et.sv
@@ -71,6 +71,7 @@ module tb_memmingen_et;
   task automatic finish_bench();
     if (finishing)
       forever @(posedge axi_clk);
+    report_capture_clocks();
     finishing = 1'b1;
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -98,6 +99,7 @@ module tb_memmingen_et;
   `include "tb_test_axi.svh"
   `include "tb_test_reset.svh"
   `include "tb_test_datapath.svh"
+  `include "tb_capture_clock.svh"
 
   // CYCLE COUNTERS
   always @(posedge clk) core_cycle = core_cycle + 1;
@@ -176,6 +178,7 @@ module tb_memmingen_et;
     // Every run starts with both resets at their minimum length, from whatever state the simulator chose.
     reset_both(16, 8);
     wait_bridge_ready("after the first reset");
+    arm_capture_clock_check();
 
     test_started = 1'b1;
     wait (test_ended);
