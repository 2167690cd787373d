--- a/rtl/dpd_sequencer.sv
+++ b/rtl/dpd_sequencer.sv
@@ -81,9 +81,11 @@
   end
 
   // LOAD ISSUE
-  // A load that meets a boundary goes one cycle after the swap
+  // A load that meets a boundary goes one cycle after the swap. It reaches a
+  // slice whose disable still waits for a boundary, because setting the bit
+  // again before that boundary keeps the slice live with this load.
   assign load_wanted = command_load | load_request;
-  assign load_target_next = command_load ? slice_enable : load_target;
+  assign load_target_next = command_load ? enable_next : load_target;
   assign load_issue = load_wanted && (load_target_next & ~gate_ready) == '0 && !symbol_start;
 
   always_ff @(posedge clk) begin
@@ -146,7 +148,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         loaded[s] <= 1'b0;
-      end else if (enable_fall[s] || (command_load && slice_enable[s])) begin
+      end else if (enable_fall[s] || (command_load && enable_next[s])) begin
         loaded[s] <= 1'b0;
       end else if (load_state[s] == LOAD_WAIT_HIGH && ready_reg[s]) begin
         loaded[s] <= 1'b1;
