diff -ruN a/rtl/dpd_basis.sv b/rtl/dpd_basis.sv
--- a/rtl/dpd_basis.sv
+++ b/rtl/dpd_basis.sv
@@ -8,7 +8,6 @@
   input  logic               hold_load,
   input  logic               cube_load,
   input  logic               line_shift,
-  output logic [31:0]        beam_hold,
   output logic [96*TAPS-1:0] basis_line    // tap m in bits 96m+95..96m: b1, b3, b5 from the bottom
 );
 
@@ -35,6 +34,8 @@
   end
 
   // BEAM HOLD
+  logic [31:0] beam_hold;
+
   always_ff @(posedge clk) begin
     if (hold_load) begin
       beam_hold <= beam;
@@ -70,9 +71,33 @@
   end
 
   // DELAY LINE
-  always_ff @(posedge clk) begin
-    if (line_shift) begin
-      basis_line <= {basis_line[96*TAPS-97:0], odd_next, cube, beam_hold};
+  if (TAPS == 2) begin : gen_two_taps
+    // The corrector takes b3 of the newest tap before the cube register next
+    // changes, so that tap reads the cube register itself. The older tap copies
+    // it at the load that replaces it.
+    logic [63:0] newest;     // b5 and b1
+    logic [95:0] older;
+
+    always_ff @(posedge clk) begin
+      if (line_shift) begin
+        newest <= {odd_next, beam_hold};
+        older[95:64] <= newest[63:32];
+        older[31:0] <= newest[31:0];
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (cube_load) begin
+        older[63:32] <= cube;
+      end
+    end
+
+    assign basis_line = {older, newest[63:32], cube, newest[31:0]};
+  end else begin : gen_taps
+    always_ff @(posedge clk) begin
+      if (line_shift) begin
+        basis_line <= {basis_line[96*TAPS-97:0], odd_next, cube, beam_hold};
+      end
     end
   end
 
diff -ruN a/rtl/dpd_beamformer.sv b/rtl/dpd_beamformer.sv
--- a/rtl/dpd_beamformer.sv
+++ b/rtl/dpd_beamformer.sv
@@ -49,29 +49,28 @@
     first_operand <= pair_index == 2'd0;
   end
 
-  // CHAIN PRODUCTS
-  logic signed [22:0] product_i [2];
-  logic signed [22:0] product_q [2];
+  // PAIR PRODUCTS
+  // Both chains of the pair go into one product tree for each part
+  logic signed [11:0] sample_i [2];
+  logic signed [11:0] sample_q [2];
+  logic signed [9:0]  weight_i [2];
+  logic signed [9:0]  weight_q [2];
+  logic signed [23:0] product_i;
+  logic signed [23:0] product_q;
   logic               first_product;
 
   for (genvar chain = 0; chain < 2; chain++) begin : gen_chain
-    logic signed [11:0] sample_i;
-    logic signed [11:0] sample_q;
-    logic signed [9:0]  weight_i;
-    logic signed [9:0]  weight_q;
-
-    assign sample_i = chain_operand[24*chain +: 12];
-    assign sample_q = chain_operand[24*chain+12 +: 12];
-    assign weight_i = weight_operand[20*chain +: 10];
-    assign weight_q = weight_operand[20*chain+10 +: 10];
-
-    always_ff @(posedge clk) begin
-      product_i[chain] <= sample_i * weight_i - sample_q * weight_q;
-      product_q[chain] <= sample_i * weight_q + sample_q * weight_i;
-    end
+    assign sample_i[chain] = chain_operand[24*chain +: 12];
+    assign sample_q[chain] = chain_operand[24*chain+12 +: 12];
+    assign weight_i[chain] = weight_operand[20*chain +: 10];
+    assign weight_q[chain] = weight_operand[20*chain+10 +: 10];
   end
 
   always_ff @(posedge clk) begin
+    product_i <= sample_i[0] * weight_i[0] - sample_q[0] * weight_q[0]
+               + sample_i[1] * weight_i[1] - sample_q[1] * weight_q[1];
+    product_q <= sample_i[0] * weight_q[0] + sample_q[0] * weight_i[0]
+               + sample_i[1] * weight_q[1] + sample_q[1] * weight_i[1];
     first_product <= first_operand;
   end
 
@@ -86,8 +85,8 @@
   assign base_q = first_product ? 26'sd128 : sum_q;
 
   always_ff @(posedge clk) begin
-    sum_i <= base_i + 26'(product_i[0]) + 26'(product_i[1]);
-    sum_q <= base_q + 26'(product_q[0]) + 26'(product_q[1]);
+    sum_i <= base_i + 26'(product_i);
+    sum_q <= base_q + 26'(product_q);
   end
 
   // BEAM REGISTER
diff -ruN a/rtl/dpd_coupling.sv b/rtl/dpd_coupling.sv
--- a/rtl/dpd_coupling.sv
+++ b/rtl/dpd_coupling.sv
@@ -7,9 +7,9 @@
   input  logic        scan_en,
   input  logic        coef_swap,
   input  logic [95:0] shadow_coupling,  // c[0..2]
-  input  logic [31:0] beam_hold,        // y
-  input  logic [2:0]  select_term,      // one-hot r, bit 0 also takes y
-  input  logic [2:0]  result_load,      // one-hot r
+  input  logic [31:0] beam,             // y, b1 of the first tap of the delay line
+  input  logic [2:1]  select_term,      // one-hot r of terms 1 and 2, else term 0
+  input  logic [1:0]  result_load,      // one-hot r of the two held terms
   output logic [95:0] coupling          // u[0..2]
 );
 
@@ -36,9 +36,9 @@
     end
   end
 
-  // OPERAND REGISTERS
+  // OPERAND REGISTER
+  // y comes straight from the delay line, which holds it through all three terms
   logic [31:0] coef_operand;
-  logic [31:0] beam_operand;
 
   always_ff @(posedge clk) begin
     if (select_term[1]) begin
@@ -50,49 +50,43 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (select_term[0]) begin
-      beam_operand <= beam_hold;
-    end
-  end
-
-  // PRODUCTS
+  // PRODUCT SUMS
+  // Each part is one product tree with the rounding half of rnd(v, 14) added in
   logic signed [15:0] coef_i;
   logic signed [15:0] coef_q;
   logic signed [15:0] beam_i;
   logic signed [15:0] beam_q;
-  logic signed [31:0] product_ii;
-  logic signed [31:0] product_qq;
-  logic signed [31:0] product_iq;
-  logic signed [31:0] product_qi;
+  logic signed [32:0] sum_i;
+  logic signed [32:0] sum_q;
+  logic signed [18:0] round_i;
+  logic signed [18:0] round_q;
+  logic [31:0]        term;
 
   assign coef_i = coef_operand[15:0];
   assign coef_q = coef_operand[31:16];
-  assign beam_i = beam_operand[15:0];
-  assign beam_q = beam_operand[31:16];
+  assign beam_i = beam[15:0];
+  assign beam_q = beam[31:16];
+  assign sum_i = coef_i * beam_i - coef_q * beam_q + 33'sd8192;
+  assign sum_q = coef_i * beam_q + coef_q * beam_i + 33'sd8192;
 
   always_ff @(posedge clk) begin
-    product_ii <= coef_i * beam_i;
-    product_qq <= coef_q * beam_q;
-    product_iq <= coef_i * beam_q;
-    product_qi <= coef_q * beam_i;
+    round_i <= 19'(sum_i >>> 14);
+    round_q <= 19'(sum_q >>> 14);
   end
 
-  // ROUNDING
-  logic signed [33:0] round_i;
-  logic signed [33:0] round_q;
-  logic [31:0]        term;
-
-  assign round_i = 34'(product_ii) - 34'(product_qq) + 34'sd8192;
-  assign round_q = 34'(product_iq) + 34'(product_qi) + 34'sd8192;
-  assign term = {saturate16(40'(round_q >>> 14)), saturate16(40'(round_i >>> 14))};
+  assign term = {saturate16(40'(round_q)), saturate16(40'(round_i))};
 
+  // RESULTS
+  // The corrector takes the terms in the cycle after the second is held, while
+  // the sum registers still hold the third, so the third has no result register.
   always_ff @(posedge clk) begin
-    for (int index = 0; index < 3; index++) begin
+    for (int index = 0; index < 2; index++) begin
       if (result_load[index]) begin
         coupling[32*index +: 32] <= term;
       end
     end
   end
 
+  assign coupling[95:64] = term;
+
 endmodule
diff -ruN a/rtl/dpd_slice.sv b/rtl/dpd_slice.sv
--- a/rtl/dpd_slice.sv
+++ b/rtl/dpd_slice.sv
@@ -230,7 +230,6 @@
   );
 
   // BASIS
-  logic [31:0]        beam_hold;
   logic [96*TAPS-1:0] basis_line;
 
   dpd_basis u_basis (
@@ -240,7 +239,6 @@
     .hold_load  (sample_valid[10]),
     .cube_load  (sample_valid[12]),
     .line_shift (sample_valid[14]),
-    .beam_hold  (beam_hold),
     .basis_line (basis_line)
   );
 
@@ -253,9 +251,9 @@
     .scan_en         (scan_en),
     .coef_swap       (sample_valid[12] & tag_swap[1]),
     .shadow_coupling (shadow_coef[96*TAPS +: 96]),
-    .beam_hold       (beam_hold),
-    .select_term     (sample_valid[15:13]),
-    .result_load     (sample_valid[17:15]),
+    .beam            (basis_line[31:0]),
+    .select_term     (sample_valid[16:15]),
+    .result_load     (sample_valid[17:16]),
     .coupling        (coupling)
   );
 
