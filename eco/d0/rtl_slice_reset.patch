--- a/rtl/dpd_basis.sv
+++ b/rtl/dpd_basis.sv
@@ -3,6 +3,7 @@
   import dpd_pkg::*;
 (
   input  logic               clk,
+  input  logic               rst_n,
   input  logic [31:0]        beam,         // y
   input  logic [31:0]        power,        // y.I^2 + y.Q^2
   input  logic               hold_load,
@@ -65,12 +66,16 @@
                      saturate16((40'(product_i) + 40'sd1024) >>> 11)};
 
   always_ff @(posedge clk) begin
-    if (cube_load) begin
+    if (!rst_n) begin
+      cube <= '0;
+    end else if (cube_load) begin
       cube <= odd_next;
     end
   end
 
   // DELAY LINE
+  // Reset clears the line and the cube register, so the taps of samples from
+  // before the first sample after a reset read zero.
   if (TAPS == 2) begin : gen_two_taps
     // The corrector takes b3 of the newest tap before the cube register next
     // changes, so that tap reads the cube register itself. The older tap copies
@@ -79,7 +84,11 @@
     logic [95:0] older;
 
     always_ff @(posedge clk) begin
-      if (line_shift) begin
+      if (!rst_n) begin
+        newest <= '0;
+        older[95:64] <= '0;
+        older[31:0] <= '0;
+      end else if (line_shift) begin
         newest <= {odd_next, beam_hold};
         older[95:64] <= newest[63:32];
         older[31:0] <= newest[31:0];
@@ -87,7 +96,9 @@
     end
 
     always_ff @(posedge clk) begin
-      if (cube_load) begin
+      if (!rst_n) begin
+        older[63:32] <= '0;
+      end else if (cube_load) begin
         older[63:32] <= cube;
       end
     end
@@ -95,7 +106,9 @@
     assign basis_line = {older, newest[63:32], cube, newest[31:0]};
   end else begin : gen_taps
     always_ff @(posedge clk) begin
-      if (line_shift) begin
+      if (!rst_n) begin
+        basis_line <= '0;
+      end else if (line_shift) begin
         basis_line <= {basis_line[96*TAPS-97:0], odd_next, cube, beam_hold};
       end
     end
--- a/rtl/dpd_slice.sv
+++ b/rtl/dpd_slice.sv
@@ -234,6 +234,7 @@
 
   dpd_basis u_basis (
     .clk        (clk),
+    .rst_n      (reset_n),
     .beam       (beam),
     .power      (power),
     .hold_load  (sample_valid[10]),
