--- a/rtl/spgemm_regs.sv
+++ b/rtl/spgemm_regs.sv
@@ -24,7 +24,8 @@
   output logic            enable
 );
 
-  localparam logic [31:0] IDENTITY = {16'h5347, 8'h01, 8'(LEAVES)};
+  // metal revision 0x02 adds CTRL.FREEZE
+  localparam logic [31:0] IDENTITY = {16'h5347, 8'h02, 8'(LEAVES)};
 
   logic        request_sync;
   logic        armed;
@@ -38,6 +39,8 @@
   logic [3:0]  stray_events;
   logic [15:0] outstanding;
   logic        busy;
+  logic        freeze;
+  logic        counting;
   logic [31:0] rows_in;
   logic [31:0] rows_out;
   logic [31:0] elements_out;
@@ -68,6 +71,8 @@
   // event sources
   assign new_errors = {event_short, event_unsorted, |event_stray, event_reserved_index, event_long_row};
   assign busy = outstanding != 16'd0;
+  // while FREEZE is 1 no counter counts, but CLEAR still clears them
+  assign counting = ~freeze;
 
   always_comb begin
     stray_events = 4'd0;
@@ -80,7 +85,7 @@
   always_comb begin
     case (request_address)
       4'd0: read_value = IDENTITY;
-      4'd1: read_value = {31'd0, enable};
+      4'd1: read_value = {30'd0, freeze, enable};
       4'd3: read_value = {29'd0, cq_empty, aq_empty, busy};
       4'd4: read_value = {27'd0, error_flags};
       4'd5: read_value = rows_in;
@@ -109,35 +114,35 @@
 
   spgemm_clock_gate rows_in_gate (
     .clk_in      (clk),
-    .enable      (rst | clear | event_row_in),
+    .enable      (rst | clear | (event_row_in & counting)),
     .test_enable (scan_en),
     .clk_out     (rows_in_clock)
   );
 
   spgemm_clock_gate rows_out_gate (
     .clk_in      (clk),
-    .enable      (rst | clear | event_row_out),
+    .enable      (rst | clear | (event_row_out & counting)),
     .test_enable (scan_en),
     .clk_out     (rows_out_clock)
   );
 
   spgemm_clock_gate elements_out_gate (
     .clk_in      (clk),
-    .enable      (rst | clear | event_elem_out),
+    .enable      (rst | clear | (event_elem_out & counting)),
     .test_enable (scan_en),
     .clk_out     (elements_out_clock)
   );
 
   spgemm_clock_gate long_gate (
     .clk_in      (clk),
-    .enable      (rst | clear | event_long_row),
+    .enable      (rst | clear | (event_long_row & counting)),
     .test_enable (scan_en),
     .clk_out     (long_clock)
   );
 
   spgemm_clock_gate stray_gate (
     .clk_in      (clk),
-    .enable      (rst | clear | (|event_stray)),
+    .enable      (rst | clear | ((|event_stray) & counting)),
     .test_enable (scan_en),
     .clk_out     (stray_clock)
   );
@@ -148,6 +153,7 @@
       armed <= 1'b0;
       acknowledge <= 1'b0;
       enable <= 1'b0;
+      freeze <= 1'b0;
       error_flags <= 5'd0;
       outstanding <= 16'd0;
     end
@@ -158,8 +164,10 @@
         acknowledge <= 1'b1;
       else if (~request_sync)
         acknowledge <= 1'b0;
-      if (control_write)
+      if (control_write) begin
         enable <= request_data[0];
+        freeze <= request_data[1];
+      end
       if (error_write)
         error_flags <= (error_flags & ~request_data[4:0]) | new_errors;
       else
