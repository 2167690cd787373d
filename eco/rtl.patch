diff --git a/rtl/dpd_control.sv b/rtl/dpd_control.sv
index beaaccb..612ef30 100644
--- a/rtl/dpd_control.sv
+++ b/rtl/dpd_control.sv
@@ -36,6 +36,7 @@ module dpd_control
   input  logic [31:0] cfg_rdata [4],
   output logic [3:0]  gate_enable,
   input  logic        con_sync_mismatch,
+  input  logic        output_clipped,
   input  logic        fifo_overflow,
   input  logic        fifo_underflow,
   input  logic [3:0]  fifo_level,
@@ -155,6 +156,7 @@ module dpd_control
     .fifo_overflow           (fifo_overflow),
     .fifo_underflow          (fifo_underflow),
     .con_sync_mismatch       (con_sync_mismatch),
+    .output_clipped          (output_clipped),
     .arm_while_busy          (arm_while_busy),
     .obs_aborted             (obs_capture_aborted)
   );
diff --git a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
index 8a638eb..045d414 100644
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -48,6 +48,7 @@ module dpd_registers
   input  logic        fifo_overflow,
   input  logic        fifo_underflow,
   input  logic        con_sync_mismatch,
+  input  logic        output_clipped,
   input  logic        arm_while_busy,
   input  logic        obs_aborted
 );
@@ -225,9 +226,9 @@ module dpd_registers
   end
 
   // CONTROL REGISTERS
-  logic [6:0] flags;
-  logic [6:0] flag_events;
-  logic [6:0] flag_clear;
+  logic [7:0] flags;
+  logic [7:0] flag_events;
+  logic [7:0] flag_clear;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -260,9 +261,9 @@ module dpd_registers
   end
 
   // STICKY FLAGS
-  assign flag_events = {obs_aborted, arm_while_busy, con_sync_mismatch, fifo_underflow,
+  assign flag_events = {output_clipped, obs_aborted, arm_while_busy, con_sync_mismatch, fifo_underflow,
                         fifo_overflow, late_swap, sync_misplaced};
-  assign flag_clear = (register_write && index == FLAGS) ? access_wdata[6:0] : '0;
+  assign flag_clear = (register_write && index == FLAGS) ? access_wdata[7:0] : '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -316,7 +317,7 @@ module dpd_registers
                      capture_busy, 3'd0, swap_wanted, slice_ready};
       end
       FLAGS: begin
-        read_data = {25'd0, flags};
+        read_data = {24'd0, flags};
       end
       CAPTURE_CONTROL: begin
         read_data = {capture_delay, 13'd0, capture_chain};
diff --git a/rtl/dpd_summer.sv b/rtl/dpd_summer.sv
index ad14707..115fc09 100644
--- a/rtl/dpd_summer.sv
+++ b/rtl/dpd_summer.sv
@@ -9,6 +9,7 @@ module dpd_summer (
   output logic [191:0] word,
   output logic         word_valid,          // T plus 34
   output logic         word_symbol_start,
+  output logic         word_clipped,        // with word_valid
   output logic         con_sync_mismatch
 );
 
@@ -21,6 +22,8 @@ module dpd_summer (
   logic signed [16:0] pair_sum [2][4];
   logic signed [17:0] total [4];
   logic [47:0]        rounded;
+  logic               pair_clipped;
+  logic [3:0]         word_pair_clipped;
   logic [MARKER_WRITE:0] marker_valid;
   logic [MARKER_WRITE:0] marker_symbol;
 
@@ -54,13 +57,16 @@ module dpd_summer (
 
   // SATURATION TO 12 BITS
   always_comb begin
+    pair_clipped = 1'b0;
     for (int part = 0; part < 4; part++) begin
       if (total[part][17:13] == 5'b00000 || total[part][17:13] == 5'b11111) begin
         rounded[12*part +: 12] = total[part][13:2];
       end else if (total[part][17]) begin
         rounded[12*part +: 12] = 12'h800;
+        pair_clipped = 1'b1;
       end else begin
         rounded[12*part +: 12] = 12'h7ff;
+        pair_clipped = 1'b1;
       end
     end
   end
@@ -71,6 +77,13 @@ module dpd_summer (
     word <= {rounded, word[191:48]};
   end
 
+  // One bit a chain pair, shifted with the word
+  always_ff @(posedge clk) begin
+    word_pair_clipped <= {pair_clipped, word_pair_clipped[3:1]};
+  end
+
+  assign word_clipped = |word_pair_clipped;
+
   // GROUP MARKER DELAY
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/dpd_tile.sv b/rtl/dpd_tile.sv
index 804090f..f931d84 100644
--- a/rtl/dpd_tile.sv
+++ b/rtl/dpd_tile.sv
@@ -84,6 +84,7 @@ module dpd_tile (
   logic         word_valid;
   logic         word_symbol_start;
   logic         con_sync_mismatch;
+  logic         word_clipped;
   logic         fifo_overflow;
   logic         fifo_underflow;
   logic [3:0]   fifo_level;
@@ -311,6 +312,7 @@ module dpd_tile (
     .cfg_rdata               (cfg_rdata),
     .gate_enable             (gate_enable),
     .con_sync_mismatch       (con_sync_mismatch),
+    .output_clipped          (word_valid & word_clipped),
     .fifo_overflow           (fifo_overflow),
     .fifo_underflow          (fifo_underflow),
     .fifo_level              (fifo_level),
@@ -339,6 +341,7 @@ module dpd_tile (
     .word              (word),
     .word_valid        (word_valid),
     .word_symbol_start (word_symbol_start),
+    .word_clipped      (word_clipped),
     .con_sync_mismatch (con_sync_mismatch)
   );
 
