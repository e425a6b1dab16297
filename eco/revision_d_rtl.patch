# ============================================================================
# revision_d_rtl.patch    Revision D identification values in the RTL
# ============================================================================

diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 6351e27..4a42ff2 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -18,7 +18,7 @@ module jtag_tap (
     input  logic [9:0] bist_macro_fail
 );
 
-    localparam logic [31:0] IDCODE_VALUE = 32'h1B5E_C0C3;
+    localparam logic [31:0] IDCODE_VALUE = 32'h4B5E_C0C3;
     localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
     localparam logic [3:0]  IR_IDCODE    = 4'b0001;
     localparam logic [3:0]  IR_MBIST     = 4'b1000;
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 1cf42c4..ecac9c2 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -46,7 +46,7 @@ module ring_node (
     input  logic        bist_fail
 );
 
-    localparam logic [31:0] ID_VALUE       = 32'h4D52_0100;
+    localparam logic [31:0] ID_VALUE       = 32'h4D52_0400;
     localparam logic [9:0]  HEIGHT_DEFAULT = 10'd800;
     localparam int          EVENT_COUNT    = 10;
 
