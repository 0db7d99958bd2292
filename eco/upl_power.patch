--- rtl/upl_power.sv
+++ rtl/upl_power.sv
@@ -1,6 +1,7 @@
 module upl_power (
   input  logic       clk_core,
   input  logic       rst,
+  input  logic       rst_core_n,
   input  logic       test_mode,
   input  logic       scan_en,
   input  logic       clamp_en,
@@ -123,6 +124,8 @@
   // test mode opens the clamps after these registers and not at their input,
   // because they are scan flops and would switch the clamps on the chains
   // during shift
-  assign clamp_n = ~lane_clamp | {8{test_mode}};
+  // rst_core_n also closes the clamps at once, as it stops the lane clocks, so that a lane
+  // stopped in mid-operation does not go on showing its last outputs
+  assign clamp_n = (~lane_clamp & {8{rst_core_n}}) | {8{test_mode}};
 
 endmodule
