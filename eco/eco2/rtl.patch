diff -ru a/rtl/dpd_control.sv b/rtl/dpd_control.sv
--- a/rtl/dpd_control.sv
+++ b/rtl/dpd_control.sv
@@ -37,6 +37,7 @@
   output logic [3:0]  gate_enable,
   input  logic        con_sync_mismatch,
   input  logic        output_clipped,
+  input  logic [7:0]  output_chain_clipped,
   input  logic        fifo_overflow,
   input  logic        fifo_underflow,
   input  logic [3:0]  fifo_level,
@@ -157,6 +158,7 @@
     .fifo_underflow          (fifo_underflow),
     .con_sync_mismatch       (con_sync_mismatch),
     .output_clipped          (output_clipped),
+    .output_chain_clipped    (output_chain_clipped),
     .arm_while_busy          (arm_while_busy),
     .obs_aborted             (obs_capture_aborted)
   );
diff -ru a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -49,6 +49,7 @@
   input  logic        fifo_underflow,
   input  logic        con_sync_mismatch,
   input  logic        output_clipped,
+  input  logic [7:0]  output_chain_clipped,
   input  logic        arm_while_busy,
   input  logic        obs_aborted
 );
@@ -226,9 +227,9 @@
   end
 
   // CONTROL REGISTERS
-  logic [7:0] flags;
-  logic [7:0] flag_events;
-  logic [7:0] flag_clear;
+  logic [15:0] flags;
+  logic [15:0] flag_events;
+  logic [15:0] flag_clear;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -261,9 +262,9 @@
   end
 
   // STICKY FLAGS
-  assign flag_events = {output_clipped, obs_aborted, arm_while_busy, con_sync_mismatch, fifo_underflow,
-                        fifo_overflow, late_swap, sync_misplaced};
-  assign flag_clear = (register_write && index == FLAGS) ? access_wdata[7:0] : '0;
+  assign flag_events = {output_chain_clipped, output_clipped, obs_aborted, arm_while_busy, con_sync_mismatch,
+                        fifo_underflow, fifo_overflow, late_swap, sync_misplaced};
+  assign flag_clear = (register_write && index == FLAGS) ? access_wdata[15:0] : '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -317,7 +318,7 @@
                      capture_busy, 3'd0, swap_wanted, slice_ready};
       end
       FLAGS: begin
-        read_data = {24'd0, flags};
+        read_data = {16'd0, flags};
       end
       CAPTURE_CONTROL: begin
         read_data = {capture_delay, 13'd0, capture_chain};
diff -ru a/rtl/dpd_summer.sv b/rtl/dpd_summer.sv
--- a/rtl/dpd_summer.sv
+++ b/rtl/dpd_summer.sv
@@ -10,6 +10,7 @@
   output logic         word_valid,          // T plus 34
   output logic         word_symbol_start,
   output logic         word_clipped,        // with word_valid
+  output logic [7:0]   word_chain_clipped,  // with word_valid, bit c for chain c
   output logic         con_sync_mismatch
 );
 
@@ -24,6 +25,7 @@
   logic [47:0]        rounded;
   logic               pair_clipped;
   logic [3:0]         word_pair_clipped;
+  logic [1:0]         chain_clipped;       // chains 2p (parts 0, 1) and 2p+1 (parts 2, 3)
   logic [MARKER_WRITE:0] marker_valid;
   logic [MARKER_WRITE:0] marker_symbol;
 
@@ -58,15 +60,18 @@
   // SATURATION TO 12 BITS
   always_comb begin
     pair_clipped = 1'b0;
+    chain_clipped = 2'b00;
     for (int part = 0; part < 4; part++) begin
       if (total[part][17:13] == 5'b00000 || total[part][17:13] == 5'b11111) begin
         rounded[12*part +: 12] = total[part][13:2];
       end else if (total[part][17]) begin
         rounded[12*part +: 12] = 12'h800;
         pair_clipped = 1'b1;
+        chain_clipped[part/2] = 1'b1;
       end else begin
         rounded[12*part +: 12] = 12'h7ff;
         pair_clipped = 1'b1;
+        chain_clipped[part/2] = 1'b1;
       end
     end
   end
@@ -84,6 +89,11 @@
 
   assign word_clipped = |word_pair_clipped;
 
+  // One bit a chain, shifted with the word
+  always_ff @(posedge clk) begin
+    word_chain_clipped <= {chain_clipped, word_chain_clipped[7:2]};
+  end
+
   // GROUP MARKER DELAY
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/dpd_tile.sv b/rtl/dpd_tile.sv
--- a/rtl/dpd_tile.sv
+++ b/rtl/dpd_tile.sv
@@ -85,6 +85,7 @@
   logic         word_symbol_start;
   logic         con_sync_mismatch;
   logic         word_clipped;
+  logic [7:0]   word_chain_clipped;
   logic         fifo_overflow;
   logic         fifo_underflow;
   logic [3:0]   fifo_level;
@@ -313,6 +314,7 @@
     .gate_enable             (gate_enable),
     .con_sync_mismatch       (con_sync_mismatch),
     .output_clipped          (word_valid & word_clipped),
+    .output_chain_clipped    ({8{word_valid}} & word_chain_clipped),
     .fifo_overflow           (fifo_overflow),
     .fifo_underflow          (fifo_underflow),
     .fifo_level              (fifo_level),
@@ -342,6 +344,7 @@
     .word_valid        (word_valid),
     .word_symbol_start (word_symbol_start),
     .word_clipped      (word_clipped),
+    .word_chain_clipped (word_chain_clipped),
     .con_sync_mismatch (con_sync_mismatch)
   );
 
