# ============================================================================
# revision_d_bench.patch    Revision D identification values in the benches
# ============================================================================

diff --git a/tb/bist_tb.sv b/tb/bist_tb.sv
index afcfcfa..c8f5627 100644
--- a/tb/bist_tb.sv
+++ b/tb/bist_tb.sv
@@ -12,9 +12,11 @@ module bist_tb;
   localparam int      MARCH_CYCLES = 4 * 10 * 1024;
   localparam int      MACROS       = 10;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1B5E_C0C3;
+  localparam logic [31:0] ID_VALUE     = 32'h4D52_0400;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4B5E_C0C3;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
   localparam logic [3:0]  IR_MBIST     = 4'b1000;
+  localparam logic [15:0] ID           = 16'h0000;
   localparam logic [15:0] STATUS       = 16'h0008;
 
   // --------------------------------------------------------------------------
@@ -194,6 +196,7 @@ module bist_tb;
   initial begin
     logic [31:0] captured;
     logic        enabled;
+    logic [31:0] identification;
     logic [31:0] status;
     logic        acknowledged;
     logic [23:0] result;
@@ -215,6 +218,12 @@ module bist_tb;
       error($sformatf("instruction register captured 4'b%04b", captured[3:0]));
     end
 
+    // Identification over the ring
+    ring_access(1'b0, ID, 32'h0, identification, acknowledged);
+    if (!acknowledged || identification !== ID_VALUE) begin
+      error($sformatf("ID read 32'h%08h, acknowledged %0b", identification, acknowledged));
+    end
+
     // State before the run, with grid_lost cleared so that the run must set it
     ring_access(1'b1, STATUS, 32'h1, status, acknowledged);
     if (!acknowledged) begin
diff --git a/tb/maltase_rect_tb.sv b/tb/maltase_rect_tb.sv
index d1e5ebc..b60e98f 100644
--- a/tb/maltase_rect_tb.sv
+++ b/tb/maltase_rect_tb.sv
@@ -21,8 +21,8 @@ module maltase_rect_tb;
   localparam logic [15:0] ADDRESS_GRID_LEFT  = 16'h1000;
   localparam logic [15:0] ADDRESS_GRID_RIGHT = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4D520100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1B5EC0C3;
+  localparam logic [31:0] ID_VALUE     = 32'h4D520400;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4B5EC0C3;
 
   localparam int GRID_LOST      = 0;
   localparam int UNPAIRED_LEFT  = 1;
