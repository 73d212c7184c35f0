--- /dev/null
+++ b/tb/spgemm_gating_check.sv
@@ -0,0 +1,64 @@
+`timescale 1ns / 1ps
+
+// the request arbiter's control clock stands still while it has nothing to do
+module spgemm_request_gating (
+  input logic clk,
+  input logic reset,
+  input logic scan_enable,
+  input logic request_in,
+  input logic request_buffered,
+  input logic credit_out,
+  input logic request_held,
+  input logic control_clock
+);
+
+  logic reset_seen = 1'b0;
+  logic idle = 1'b0;
+  longint idle_cycles = 0;
+  longint busy_edges = 0;
+  longint idle_edges = 0;
+
+  // The gate latches its enable while clk is low, so the state that decides
+  // an edge is taken at the falling edge before it.
+  always @(negedge clk) begin
+    if (reset === 1'b1)
+      reset_seen <= 1'b1;
+    idle <= reset_seen && reset === 1'b0 && scan_enable === 1'b0 && request_in === 1'b0 && request_buffered === 1'b0
+            && credit_out === 1'b0 && request_held === 1'b0;
+  end
+
+  always @(posedge clk)
+    if (idle)
+      idle_cycles++;
+
+  always @(posedge control_clock) begin
+    if (!idle) begin
+      busy_edges++;
+    end else begin
+      if (idle_edges == 0)
+        $error("request arbiter: control clock edge at %0.3f ns with no request, buffered request, credit, held b_req or reset",
+               $realtime);
+      idle_edges++;
+    end
+  end
+
+  // a run without idle cycles and clocked ones has not tested the gate
+  final begin
+    if (idle_edges != 0)
+      $error("request arbiter: %0d control clock edges in %0d idle cycles", idle_edges, idle_cycles);
+    if (idle_cycles == 0 || busy_edges == 0)
+      $error("request arbiter: %0d idle cycles and %0d busy clock edges, so the gate went untested", idle_cycles, busy_edges);
+  end
+
+endmodule
+
+bind spgemm spgemm_request_gating request_gating (
+  .clk              (clk),
+  .reset            (request_arbiter.rst),
+  .scan_enable      (request_arbiter.scan_en),
+  .request_in       (|request_arbiter.req_valid),
+  .request_buffered (|request_arbiter.buffer_valid),
+  .credit_out       (|request_arbiter.req_credit),
+  .request_held     (request_arbiter.output_valid),
+  .control_clock    (request_arbiter.control_clock)
+);
