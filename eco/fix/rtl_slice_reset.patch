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
@@ -64,14 +65,20 @@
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
   always_ff @(posedge clk) begin
-    if (line_shift) begin
+    if (!rst_n) begin
+      basis_line <= '0;
+    end else if (line_shift) begin
       basis_line <= {basis_line[96*TAPS-97:0], odd_next, cube, beam_hold};
     end
   end
--- a/rtl/dpd_slice.sv
+++ b/rtl/dpd_slice.sv
@@ -233,6 +233,7 @@
 
   dpd_basis u_basis (
     .clk        (clk),
+    .rst_n      (reset_n),
     .beam       (beam),
     .power      (power),
     .hold_load  (sample_valid[10]),
