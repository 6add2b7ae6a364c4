diff --git a/rtl/csi_cov_store.sv b/rtl/csi_cov_store.sv
--- a/rtl/csi_cov_store.sv
+++ b/rtl/csi_cov_store.sv
@@ -3,10 +3,7 @@
 module csi_cov_store (
   input  logic         clk,
   input  logic         rst,
-  // The store has no clock gate; the port is kept for the common unit pins
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         scan_en,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // Accumulator port
   input  logic         acc_rd_req,
@@ -142,6 +139,7 @@ module csi_cov_store (
   // Set A
   csi_sram_256x64 u_bank_0 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[0]),
     .write (bank_write[0]),
     .addr  (bank_addr[0]),
@@ -151,6 +149,7 @@ module csi_cov_store (
 
   csi_sram_256x64 u_bank_1 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[1]),
     .write (bank_write[1]),
     .addr  (bank_addr[1]),
@@ -160,6 +159,7 @@ module csi_cov_store (
 
   csi_sram_256x64 u_bank_2 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[2]),
     .write (bank_write[2]),
     .addr  (bank_addr[2]),
@@ -169,6 +169,7 @@ module csi_cov_store (
 
   csi_sram_256x64 u_bank_3 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[3]),
     .write (bank_write[3]),
     .addr  (bank_addr[3]),
@@ -179,6 +180,7 @@ module csi_cov_store (
   // Set B
   csi_sram_256x64 u_bank_4 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[4]),
     .write (bank_write[4]),
     .addr  (bank_addr[4]),
@@ -188,6 +190,7 @@ module csi_cov_store (
 
   csi_sram_256x64 u_bank_5 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[5]),
     .write (bank_write[5]),
     .addr  (bank_addr[5]),
@@ -197,6 +200,7 @@ module csi_cov_store (
 
   csi_sram_256x64 u_bank_6 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[6]),
     .write (bank_write[6]),
     .addr  (bank_addr[6]),
@@ -206,6 +210,7 @@ module csi_cov_store (
 
   csi_sram_256x64 u_bank_7 (
     .clk   (clk),
+    .scan_en (scan_en),
     .req   (bank_req[7]),
     .write (bank_write[7]),
     .addr  (bank_addr[7]),
diff --git a/rtl/csi_sram_256x64.sv b/rtl/csi_sram_256x64.sv
--- a/rtl/csi_sram_256x64.sv
+++ b/rtl/csi_sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module csi_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        req,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -13,6 +14,7 @@ module csi_sram_256x64 (
   logic        write_q;
   logic [7:0]  addr_q;
   logic [63:0] wdata_q;
+  logic        ram_clk;
 
   // Register the request beside the macro
   always_ff @(posedge clk) begin
@@ -22,8 +24,18 @@ module csi_sram_256x64 (
     wdata_q <= wdata;
   end
 
+  // Clock the macro only in a cycle that accesses it. Its enable is the request that the
+  // macro samples at that edge, and it is not forced on in reset, since the macro holds no
+  // reset state.
+  csi_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (req_q),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (req_q),
     .we_in   (write_q),
     .addr_in (addr_q),
