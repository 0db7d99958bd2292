--- rtl/upl_top.sv
+++ rtl/upl_top.sv
@@ -234,6 +234,7 @@
   upl_power u_power (
     .clk_core        (clk_core),
     .rst             (core_rst),
+    .rst_core_n      (rst_core_n),
     .test_mode       (test_mode),
     .scan_en         (scan_en),
     .clamp_en        (clamp_en),
@@ -247,6 +248,14 @@
     .ready           (ready_core)
   );
 
+  // rst_core_n rises only after the synchronized reset has cleared every lane clock enable, so
+  // its rising edge never opens a lane clock gate and its timing there does not matter
+  always @(posedge rst_core_n) begin
+    if (test_mode === 1'b0) begin
+      assert (lane_clock_on == '0);
+    end
+  end
+
   // scan chains 0 to 7 pass each lane in turn, and the hclk chains are stitched later
   assign scan_chain[0]  = scan_in[7:0];
   assign scan_out[7:0]  = scan_chain[8];
@@ -301,10 +310,12 @@
     logic [47:0] errors_count;
     logic        errors_wrap;
 
-    // lane clock, stopped while LANE_RST is set, and running in test mode for scan
+    // lane clock, stopped while LANE_RST is set or rst_core_n is low, and running in test mode
+    // for scan. rst_core_n holds the gate off without a clock edge, because the enable register
+    // is cleared only by the synchronized reset and comes up at random at power-on.
     upl_clock_gate u_lane_clock_gate (
       .clk         (clk_core),
-      .enable      (lane_clock_on[k]),
+      .enable      (lane_clock_on[k] & rst_core_n),
       .test_enable (test_mode),
       .gated_clk   (lane_clk)
     );
