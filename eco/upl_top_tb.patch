--- tb/upl_top_tb.sv
+++ tb/upl_top_tb.sv
@@ -249,6 +249,7 @@
   longint lane_edges [LANES];
   longint stray_edges [LANES];
   int power_on_edges [LANES];
+  bit lanes_unpowered = 1'b1;
   longint lane_rst_cycles;
   longint test_mode_cycles;
   int clamp_openings;
@@ -260,19 +261,49 @@
     test_mode_cycles = test_mode ? 0 : test_mode_cycles + 1;
   end
 
+`ifdef LANE_NETLIST
+  // The netlist keeps the lane instances and the clamp gates under escaped names. The clamp
+  // enable is read at the first gate of each lane's clamp.
+  assign lane_clock[0] = dut.\g_lane[0].u_lane .clk_core;
+  assign lane_clock[1] = dut.\g_lane[1].u_lane .clk_core;
+  assign lane_clock[2] = dut.\g_lane[2].u_lane .clk_core;
+  assign lane_clock[3] = dut.\g_lane[3].u_lane .clk_core;
+  assign lane_clock[4] = dut.\g_lane[4].u_lane .clk_core;
+  assign lane_clock[5] = dut.\g_lane[5].u_lane .clk_core;
+  assign lane_clock[6] = dut.\g_lane[6].u_lane .clk_core;
+  assign lane_clock[7] = dut.\g_lane[7].u_lane .clk_core;
+  assign lane_reset_n[0] = dut.\g_lane[0].u_lane .rst_n;
+  assign lane_reset_n[1] = dut.\g_lane[1].u_lane .rst_n;
+  assign lane_reset_n[2] = dut.\g_lane[2].u_lane .rst_n;
+  assign lane_reset_n[3] = dut.\g_lane[3].u_lane .rst_n;
+  assign lane_reset_n[4] = dut.\g_lane[4].u_lane .rst_n;
+  assign lane_reset_n[5] = dut.\g_lane[5].u_lane .rst_n;
+  assign lane_reset_n[6] = dut.\g_lane[6].u_lane .rst_n;
+  assign lane_reset_n[7] = dut.\g_lane[7].u_lane .rst_n;
+  assign lane_clamp_n[0] = dut.\g_lane[0].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[1] = dut.\g_lane[1].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[2] = dut.\g_lane[2].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[3] = dut.\g_lane[3].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[4] = dut.\g_lane[4].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[5] = dut.\g_lane[5].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[6] = dut.\g_lane[6].u_clamp.g_bit[0].u_and .B;
+  assign lane_clamp_n[7] = dut.\g_lane[7].u_clamp.g_bit[0].u_and .B;
+`endif
+
   for (genvar k = 0; k < LANES; k++) begin : g_probe
+`ifndef LANE_NETLIST
     assign lane_clock[k] = dut.g_lane[k].u_lane.clk_core;
     assign lane_reset_n[k] = dut.g_lane[k].u_lane.rst_n;
     assign lane_clamp_n[k] = dut.g_lane[k].u_clamp.clamp_n;
+`endif
 
-    // reset hold in lane clock edges, counted again when the clock starts after a stop. Before the
-    // first core reset has acted, from a random start, up to three edges are allowed.
+    // reset hold in lane clock edges, counted again when the clock starts after a stop. From
+    // power-on until the bench begins to power the lanes up, every edge is a failure.
     always @(posedge lane_clock[k]) begin
-      if (cycle <= 12) begin
+      if (lanes_unpowered) begin
         power_on_edges[k]++;
-        if (power_on_edges[k] == 4) begin
-          fail($sformatf("lane %0d: more than three clock edges at power-on with both resets low", k));
-        end
+        fail($sformatf("lane %0d: clock edge %0d at power-on, before the lanes were powered up", k,
+                       power_on_edges[k]));
       end else begin
         lane_edges[k]++;
         if ($realtime - last_lane_edge[k] > 1.5 * period_ns) begin
@@ -334,6 +365,20 @@
     counts = lane_edges;
   endtask
 
+  // the power-on window closes as the bench begins to power the lanes up
+  task automatic end_power_on();
+    int total;
+    if (!lanes_unpowered) begin
+      return;
+    end
+    lanes_unpowered = 1'b0;
+    total = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      total += power_on_edges[lane];
+    end
+    $display("FIGURE power_on_lane_edges %0d", total);
+  endtask
+
   task automatic report_probes();
     $display("lane probes: %0d clamp openings checked, the shortest after a reset hold of %0d lane clock edges",
              clamp_openings, shortest_hold);
@@ -351,10 +396,85 @@
     end
   endtask
 
+  task automatic end_power_on();
+  endtask
+
   task automatic report_probes();
   endtask
 `endif
 
+  // Release 1.1's own figure, at the top's ports (review finding G2): after each fall of rst_core_n,
+  // the clk_core rising edges that still see a lane's pb_err_valid, pb_err or pb_lock away from 0.
+  // The clamps now close as rst_core_n falls, without a clock edge. Falls are counted from the
+  // first release of rst_core_n on, and each is listed with its phase after the last clk_core rise
+  // and the number of lanes that the bench holds to be checking at the fall.
+  bit core_reset_released;
+  bit clear_pending;
+  real core_reset_fall;
+  real last_core_rise;
+  int checking_at_fall;
+  int clear_edges;
+  int clear_most;
+  int clear_falls;
+  int clear_falls_checking;
+  string clear_list;
+
+  always @(posedge rst_core_n) begin
+    core_reset_released = 1'b1;
+  end
+
+  always @(negedge rst_core_n) begin
+    if (core_reset_released) begin
+      if (clear_pending && clear_edges > clear_most) begin
+        clear_most = clear_edges;
+      end
+      core_reset_fall = $realtime;
+      clear_pending = 1'b1;
+      clear_edges = 0;
+      clear_falls++;
+      checking_at_fall = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        checking_at_fall += int'(checking[lane]);
+      end
+      if (checking_at_fall == LANES) begin
+        clear_falls_checking++;
+      end
+      clear_list = {clear_list, $sformatf(" %0.2f/%0d", $realtime - last_core_rise, checking_at_fall)};
+    end
+  end
+
+  // Outputs are read at the rising edge, before the edge's own updates. An edge in the time step of
+  // the fall is not counted.
+  always @(posedge clk_core) begin
+    if (clear_pending && $realtime > core_reset_fall) begin
+      if ({pb_err_valid, pb_err, pb_lock} === 24'd0) begin
+        clear_pending = 1'b0;
+        if (clear_edges > clear_most) begin
+          clear_most = clear_edges;
+        end
+      end else begin
+        clear_edges++;
+      end
+    end
+    last_core_rise = $realtime;
+  end
+
+  task automatic report_core_reset_clear();
+    if (clear_falls == 0) begin
+      return;
+    end
+    if (clear_pending) begin
+      $display("pb outputs still away from 0 at the end, %0d clk_core edges after the last fall of rst_core_n",
+               clear_edges);
+      if (clear_edges > clear_most) begin
+        clear_most = clear_edges;
+      end
+    end
+    $display("rst_core_n falls: %0d, %0d with every lane checking; phase after the last clk_core rise (ns)/lanes checking:%s",
+             clear_falls, clear_falls_checking, clear_list);
+    $display("FIGURE core_reset_clear_edges %0d", clear_most);
+  endtask
+
   // search bookkeeping
   int search_min [LANES];
   int search_max [LANES];
@@ -417,6 +537,8 @@
   endtask
 
   task automatic finish_run();
+    end_power_on();
+    report_core_reset_clear();
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1842,6 +1964,7 @@
   task automatic power_up();
     longint start;
     logic [31:0] status;
+    end_power_on();
     ahb_write(POWER_ADDR, 32'd0);
     start = transfer[0].end_cycle;
     do begin
