diff --git a/rtl/et_capture.sv b/rtl/et_capture.sv
--- a/rtl/et_capture.sv
+++ b/rtl/et_capture.sv
@@ -301,6 +301,7 @@ module et_capture
   for (genvar bank = 0; bank < 4; bank++) begin : u_env_ram
     et_sram_256x64 u_ram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (env_enable_q[bank]),
       .write      (env_ram_write_q),
       .address    (env_row_q),
@@ -312,6 +313,7 @@ module et_capture
   for (genvar bank = 0; bank < 4; bank++) begin : u_sense_ram
     et_sram_256x64 u_ram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (sense_enable_q[bank]),
       .write      (sense_ram_write_q),
       .address    (sense_row_q),
diff --git a/rtl/et_sram_256x64.sv b/rtl/et_sram_256x64.sv
--- a/rtl/et_sram_256x64.sv
+++ b/rtl/et_sram_256x64.sv
@@ -1,6 +1,7 @@
-// 256x64 single-port SRAM wrapper.
+// 256x64 single-port SRAM wrapper with its clock gated by the enable.
 module et_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,19 @@ module et_sram_256x64 (
   output logic [63:0] read_data        // the cycle after an enabled read
 );
 
+  logic macro_clk;
+
+  // The macro charges its clock energy on every edge whatever ce_in does, so an idle cycle gets
+  // no edge. enable is a flop output, and the macro sees an edge exactly when ce_in is high.
+  et_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
