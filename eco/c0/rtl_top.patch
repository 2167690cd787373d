diff -ruN a/rtl/dpd_control.sv b/rtl/dpd_control.sv
--- a/rtl/dpd_control.sv	2026-12-26 08:25:37.145371596 +0000
+++ b/rtl/dpd_control.sv	2026-12-26 08:25:37.148073574 +0000
@@ -52,7 +52,9 @@
   output logic        capture_read_obs,
   output logic [9:0]  capture_read_index,
   input  logic        capture_read_valid,
-  input  logic [23:0] capture_read_data
+  input  logic [23:0] capture_read_data,
+  // TEST
+  input  logic        scan_mode
 );
 
   // HANDSHAKE
@@ -160,7 +162,8 @@
     .output_clipped          (output_clipped),
     .output_chain_clipped    (output_chain_clipped),
     .arm_while_busy          (arm_while_busy),
-    .obs_aborted             (obs_capture_aborted)
+    .obs_aborted             (obs_capture_aborted),
+    .scan_mode               (scan_mode)
   );
 
   // Capture window reads and slice writes take the held access registers as they are
diff -ruN a/rtl/dpd_converter_fifo.sv b/rtl/dpd_converter_fifo.sv
--- a/rtl/dpd_converter_fifo.sv	2026-12-26 08:25:37.154438468 +0000
+++ b/rtl/dpd_converter_fifo.sv	2026-12-26 08:25:37.156925132 +0000
@@ -35,6 +35,8 @@
   logic         primed;
   logic         reading;
   logic         underflow_toggle;
+  logic [7:0]   word_write;
+  logic [7:0]   word_clk;
 
   // RESETS
   // Either pin resets both sides, so the pointers always restart together.
@@ -84,10 +86,77 @@
   end
 
   // STORAGE
-  always_ff @(posedge clk_dsp) begin
-    if (write_rst_n && write_valid && !full) begin
-      memory[write_pointer[2:0]] <= write_data;
+  // Each word is clocked only by its own write, which a reset holds off.
+  always_comb begin
+    for (int index = 0; index < 8; index++) begin
+      word_write[index] = write_rst_n & write_valid & ~full & (write_pointer[2:0] == 3'(index));
+    end
+  end
+
+  dpd_clock_gate u_gate_fifo_word_0 (
+    .clk         (clk_dsp),
+    .enable      (word_write[0]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[0])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_1 (
+    .clk         (clk_dsp),
+    .enable      (word_write[1]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[1])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_2 (
+    .clk         (clk_dsp),
+    .enable      (word_write[2]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[2])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_3 (
+    .clk         (clk_dsp),
+    .enable      (word_write[3]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[3])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_4 (
+    .clk         (clk_dsp),
+    .enable      (word_write[4]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[4])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_5 (
+    .clk         (clk_dsp),
+    .enable      (word_write[5]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[5])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_6 (
+    .clk         (clk_dsp),
+    .enable      (word_write[6]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[6])
+  );
+
+  dpd_clock_gate u_gate_fifo_word_7 (
+    .clk         (clk_dsp),
+    .enable      (word_write[7]),
+    .test_enable (scan_mode),
+    .gated_clk   (word_clk[7])
+  );
+
+  for (genvar index = 0; index < 8; index++) begin : g_word
+    logic [191:0] stored;
+
+    always_ff @(posedge word_clk[index]) begin
+      stored <= write_data;
     end
+
+    assign memory[index] = stored;
   end
 
   // READ POINTER AND LEVEL
diff -ruN a/rtl/dpd_obs_capture.sv b/rtl/dpd_obs_capture.sv
--- a/rtl/dpd_obs_capture.sv	2026-12-26 08:25:37.163457690 +0000
+++ b/rtl/dpd_obs_capture.sv	2026-12-26 08:25:37.165647248 +0000
@@ -49,6 +49,11 @@
   logic        data_odd;
   logic [3:0]  read_enable;
   logic [63:0] ram_read [4];
+  logic        delay_clk;
+  logic        state_enable;
+  logic        state_clk;
+  logic [3:0]  ram_wclk;
+  logic [3:0]  ram_rclk;
 
   // RESETS
   assign both_rst_n = rst_obs_n & rst_dsp_n;
@@ -76,10 +81,15 @@
 
   // TRIGGER AND DONE IN CLK_DSP
   // A trigger while the write side is in reset is abandoned at once and never sent.
-  always_ff @(posedge clk_dsp) begin
-    if (capture_trigger) begin
-      delay <= capture_delay;
-    end
+  dpd_clock_gate u_gate_delay (
+    .clk         (clk_dsp),
+    .enable      (capture_trigger),
+    .test_enable (scan_mode),
+    .gated_clk   (delay_clk)
+  );
+
+  always_ff @(posedge delay_clk) begin
+    delay <= capture_delay;
   end
 
   always_ff @(posedge clk_dsp) begin
@@ -131,8 +141,17 @@
   end
 
   // DELAY AND CAPTURE
+  assign state_enable = ~obs_rst_n | trigger_pulse | waiting | write_sample;
+
+  dpd_clock_gate u_gate_capture_state (
+    .clk         (clk_obs),
+    .enable      (state_enable),
+    .test_enable (scan_mode),
+    .gated_clk   (state_clk)
+  );
+
   // The delay value is held in clk_dsp since the trigger, so it is stable here.
-  always_ff @(posedge clk_obs) begin
+  always_ff @(posedge state_clk) begin
     if (!obs_rst_n) begin
       waiting <= 1'b0;
       wait_count <= 16'd0;
@@ -148,7 +167,7 @@
       end else begin
         wait_count <= wait_count - 16'd1;
       end
-    end else if (write_sample) begin
+    end else begin
       capturing <= sample_index != 10'd1023;
       sample_index <= sample_index + 10'd1;
     end
@@ -199,50 +218,108 @@
     end
   end
 
+  // MACRO CLOCK GATES
+  // Each write and read enable is a decode of registers alone, so it opens its clock ahead of the edge.
+  dpd_clock_gate u_gate_ram_write_0 (
+    .clk         (clk_obs),
+    .enable      (write_enable[0]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_wclk[0])
+  );
+
+  dpd_clock_gate u_gate_ram_read_0 (
+    .clk         (clk_dsp),
+    .enable      (read_enable[0]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_rclk[0])
+  );
+
+  dpd_clock_gate u_gate_ram_write_1 (
+    .clk         (clk_obs),
+    .enable      (write_enable[1]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_wclk[1])
+  );
+
+  dpd_clock_gate u_gate_ram_read_1 (
+    .clk         (clk_dsp),
+    .enable      (read_enable[1]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_rclk[1])
+  );
+
+  dpd_clock_gate u_gate_ram_write_2 (
+    .clk         (clk_obs),
+    .enable      (write_enable[2]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_wclk[2])
+  );
+
+  dpd_clock_gate u_gate_ram_read_2 (
+    .clk         (clk_dsp),
+    .enable      (read_enable[2]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_rclk[2])
+  );
+
+  dpd_clock_gate u_gate_ram_write_3 (
+    .clk         (clk_obs),
+    .enable      (write_enable[3]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_wclk[3])
+  );
+
+  dpd_clock_gate u_gate_ram_read_3 (
+    .clk         (clk_dsp),
+    .enable      (read_enable[3]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_rclk[3])
+  );
+
   // MACROS
   dpd_regfile_128x64 u_ram_0 (
-    .wclk      (clk_obs),
+    .wclk      (ram_wclk[0]),
     .wen_in    (write_enable[0]),
     .waddr_in  (sample_index[7:1]),
     .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
     .wmask_in  (write_mask),
-    .rclk      (clk_dsp),
+    .rclk      (ram_rclk[0]),
     .ren_in    (read_enable[0]),
     .raddr_in  (read_address),
     .rdata_out (ram_read[0])
   );
 
   dpd_regfile_128x64 u_ram_1 (
-    .wclk      (clk_obs),
+    .wclk      (ram_wclk[1]),
     .wen_in    (write_enable[1]),
     .waddr_in  (sample_index[7:1]),
     .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
     .wmask_in  (write_mask),
-    .rclk      (clk_dsp),
+    .rclk      (ram_rclk[1]),
     .ren_in    (read_enable[1]),
     .raddr_in  (read_address),
     .rdata_out (ram_read[1])
   );
 
   dpd_regfile_128x64 u_ram_2 (
-    .wclk      (clk_obs),
+    .wclk      (ram_wclk[2]),
     .wen_in    (write_enable[2]),
     .waddr_in  (sample_index[7:1]),
     .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
     .wmask_in  (write_mask),
-    .rclk      (clk_dsp),
+    .rclk      (ram_rclk[2]),
     .ren_in    (read_enable[2]),
     .raddr_in  (read_address),
     .rdata_out (ram_read[2])
   );
 
   dpd_regfile_128x64 u_ram_3 (
-    .wclk      (clk_obs),
+    .wclk      (ram_wclk[3]),
     .wen_in    (write_enable[3]),
     .waddr_in  (sample_index[7:1]),
     .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
     .wmask_in  (write_mask),
-    .rclk      (clk_dsp),
+    .rclk      (ram_rclk[3]),
     .ren_in    (read_enable[3]),
     .raddr_in  (read_address),
     .rdata_out (ram_read[3])
diff -ruN a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
--- a/rtl/dpd_registers.sv	2026-12-26 08:25:37.150393086 +0000
+++ b/rtl/dpd_registers.sv	2026-12-26 08:25:37.152228501 +0000
@@ -51,7 +51,9 @@
   input  logic        output_clipped,
   input  logic [7:0]  output_chain_clipped,
   input  logic        arm_while_busy,
-  input  logic        obs_aborted
+  input  logic        obs_aborted,
+  // TEST
+  input  logic        scan_mode
 );
 
   // REGISTER INDEX, BYTE OFFSET DIVIDED BY FOUR
@@ -205,23 +207,45 @@
 
   // HELD ACCESS AND RESPONSE
   logic [31:0] read_data;
+  logic        access_clk;
+  logic        response_enable;
+  logic        response_clk;
+
+  dpd_clock_gate u_gate_held_access (
+    .clk         (clk),
+    .enable      (state == IDLE && request_sync),
+    .test_enable (scan_mode),
+    .gated_clk   (access_clk)
+  );
 
-  always_ff @(posedge clk) begin
-    if (state == IDLE && request_sync) begin
-      access_high <= request_address[15];
-      access_address <= request_address[14:2];
-      access_write <= request_write;
-      access_wdata <= request_wdata;
-    end
+  always_ff @(posedge access_clk) begin
+    access_high <= request_address[15];
+    access_address <= request_address[14:2];
+    access_write <= request_write;
+    access_wdata <= request_wdata;
   end
 
   always_ff @(posedge clk) begin
     if (state == DECODE) begin
       response_error <= access_error;
+    end
+  end
+
+  assign response_enable = state == DECODE || state == WAIT_SLICE || state == WAIT_CAPTURE;
+
+  dpd_clock_gate u_gate_response (
+    .clk         (clk),
+    .enable      (response_enable),
+    .test_enable (scan_mode),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    if (state == DECODE) begin
       response_rdata <= read_data;
     end else if (state == WAIT_SLICE) begin
       response_rdata <= slice_access_rdata;
-    end else if (state == WAIT_CAPTURE) begin
+    end else begin
       response_rdata <= {8'd0, capture_read_data};
     end
   end
@@ -230,35 +254,93 @@
   logic [15:0] flags;
   logic [15:0] flag_events;
   logic [15:0] flag_clear;
+  logic        capture_control_clk;
+  logic [3:0]  next_set_write;
+  logic [3:0]  next_set_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       slice_enable <= '0;
       command_load <= 1'b0;
       command_arm <= 1'b0;
-      capture_chain <= '0;
-      capture_delay <= '0;
-      for (int s = 0; s < SLICES; s++) begin
-        next_config[s] <= '0;
-        next_coef[s] <= '0;
-      end
     end else begin
       command_load <= register_write && index == COMMAND && access_wdata[0];
       command_arm <= register_write && index == COMMAND && access_wdata[1];
       if (register_write && index == SLICE_ENABLE) begin
         slice_enable <= access_wdata[3:0];
       end
-      if (register_write && index == CAPTURE_CONTROL) begin
-        capture_chain <= access_wdata[2:0];
-        capture_delay <= access_wdata[31:16];
-      end
-      for (int s = 0; s < SLICES; s++) begin
-        if (register_write && next_set && index[1:0] == 2'(s)) begin
-          next_config[s] <= access_wdata[5:0];
-          next_coef[s] <= access_wdata[13:8];
-        end
+    end
+  end
+
+  // Gates of registers with a reset stay open through it, so the reset still loads them.
+  dpd_clock_gate u_gate_capture_control (
+    .clk         (clk),
+    .enable      ((register_write && index == CAPTURE_CONTROL) | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (capture_control_clk)
+  );
+
+  always_ff @(posedge capture_control_clk) begin
+    if (!rst_n) begin
+      capture_chain <= '0;
+      capture_delay <= '0;
+    end else begin
+      capture_chain <= access_wdata[2:0];
+      capture_delay <= access_wdata[31:16];
+    end
+  end
+
+  // NEXT SETS
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      next_set_write[s] = register_write && next_set && index[1:0] == 2'(s);
+    end
+  end
+
+  dpd_clock_gate u_gate_next_set_0 (
+    .clk         (clk),
+    .enable      (next_set_write[0] | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (next_set_clk[0])
+  );
+
+  dpd_clock_gate u_gate_next_set_1 (
+    .clk         (clk),
+    .enable      (next_set_write[1] | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (next_set_clk[1])
+  );
+
+  dpd_clock_gate u_gate_next_set_2 (
+    .clk         (clk),
+    .enable      (next_set_write[2] | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (next_set_clk[2])
+  );
+
+  dpd_clock_gate u_gate_next_set_3 (
+    .clk         (clk),
+    .enable      (next_set_write[3] | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (next_set_clk[3])
+  );
+
+  for (genvar s = 0; s < SLICES; s++) begin : g_next_set
+    logic [5:0] config_index;
+    logic [5:0] coef_index;
+
+    always_ff @(posedge next_set_clk[s]) begin
+      if (!rst_n) begin
+        config_index <= '0;
+        coef_index <= '0;
+      end else begin
+        config_index <= access_wdata[5:0];
+        coef_index <= access_wdata[13:8];
       end
     end
+
+    assign next_config[s] = config_index;
+    assign next_coef[s] = coef_index;
   end
 
   // STICKY FLAGS
@@ -279,25 +361,61 @@
   logic [15:0] swap_count;
   logic [31:0] in_stamp;
   logic [31:0] out_stamp;
+  logic        swap_count_clk;
+  logic        in_stamp_clk;
+  logic        out_stamp_clk;
 
-  // symbol_start comes one cycle after the ch_sync port cycle, so its stamp is the count minus one
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cycle_count <= '0;
+    end else begin
+      cycle_count <= cycle_count + 32'd1;
+    end
+  end
+
+  dpd_clock_gate u_gate_swap_count (
+    .clk         (clk),
+    .enable      (seq_swap | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (swap_count_clk)
+  );
+
+  always_ff @(posedge swap_count_clk) begin
+    if (!rst_n) begin
       swap_count <= '0;
+    end else begin
+      swap_count <= swap_count + 16'd1;
+    end
+  end
+
+  dpd_clock_gate u_gate_in_stamp (
+    .clk         (clk),
+    .enable      (symbol_start | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (in_stamp_clk)
+  );
+
+  // symbol_start comes one cycle after the ch_sync port cycle, so its stamp is the count minus one
+  always_ff @(posedge in_stamp_clk) begin
+    if (!rst_n) begin
       in_stamp <= '0;
+    end else begin
+      in_stamp <= cycle_count - 32'd1;
+    end
+  end
+
+  dpd_clock_gate u_gate_out_stamp (
+    .clk         (clk),
+    .enable      (fifo_write_symbol_start | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (out_stamp_clk)
+  );
+
+  always_ff @(posedge out_stamp_clk) begin
+    if (!rst_n) begin
       out_stamp <= '0;
     end else begin
-      cycle_count <= cycle_count + 32'd1;
-      if (seq_swap) begin
-        swap_count <= swap_count + 16'd1;
-      end
-      if (symbol_start) begin
-        in_stamp <= cycle_count - 32'd1;
-      end
-      if (fifo_write_symbol_start) begin
-        out_stamp <= cycle_count;
-      end
+      out_stamp <= cycle_count;
     end
   end
 
diff -ruN a/rtl/dpd_tile.sv b/rtl/dpd_tile.sv
--- a/rtl/dpd_tile.sv	2026-12-26 08:25:37.140380464 +0000
+++ b/rtl/dpd_tile.sv	2026-12-26 08:25:37.142931660 +0000
@@ -329,7 +329,8 @@
     .capture_read_obs        (capture_read_obs),
     .capture_read_index      (capture_read_index),
     .capture_read_valid      (capture_read_valid),
-    .capture_read_data       (capture_read_data)
+    .capture_read_data       (capture_read_data),
+    .scan_mode               (scan_mode)
   );
 
   // SUMMER
@@ -376,7 +377,8 @@
     .read_request    (capture_read & ~capture_read_obs),
     .read_index      (capture_read_index),
     .read_valid      (tx_read_valid),
-    .read_data       (tx_read_data)
+    .read_data       (tx_read_data),
+    .scan_mode       (scan_mode)
   );
 
   dpd_obs_capture u_obs_capture (
diff -ruN a/rtl/dpd_tx_capture.sv b/rtl/dpd_tx_capture.sv
--- a/rtl/dpd_tx_capture.sv	2026-12-26 08:25:37.159233543 +0000
+++ b/rtl/dpd_tx_capture.sv	2026-12-26 08:25:37.161347610 +0000
@@ -10,7 +10,8 @@
   input  logic         read_request,
   input  logic [9:0]   read_index,
   output logic         read_valid,
-  output logic [23:0]  read_data
+  output logic [23:0]  read_data,
+  input  logic         scan_mode
 );
 
   // The boundary sample's word is written 32 cycles after the trigger.
@@ -37,6 +38,11 @@
   logic        data_pending;
   logic        data_macro;
   logic        data_odd;
+  logic        sample_clk;
+  logic        even_clk;
+  logic        pair_clk;
+  logic [1:0]  ram_clk_enable;
+  logic [1:0]  ram_clk;
   logic [1:0]  ram_ce;
   logic [1:0]  ram_we;
   logic [7:0]  ram_address [2];
@@ -68,17 +74,29 @@
   assign selected = word[24*chain +: 24];
 
   // SAMPLE PAIRING
-  always_ff @(posedge clk) begin
-    if (take_sample && !sample_index[0]) begin
-      even_sample <= selected;
-    end
+  dpd_clock_gate u_gate_even_sample (
+    .clk         (clk),
+    .enable      (take_sample & ~sample_index[0]),
+    .test_enable (scan_mode),
+    .gated_clk   (even_clk)
+  );
+
+  always_ff @(posedge even_clk) begin
+    even_sample <= selected;
   end
 
-  always_ff @(posedge clk) begin
+  dpd_clock_gate u_gate_sample_index (
+    .clk         (clk),
+    .enable      (take_sample | ~rst_n),
+    .test_enable (scan_mode),
+    .gated_clk   (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
     if (!rst_n) begin
       capturing <= 1'b0;
       sample_index <= 10'd0;
-    end else if (take_sample) begin
+    end else begin
       capturing <= sample_index != 10'd1023;
       sample_index <= sample_index + 10'd1;
     end
@@ -88,13 +106,18 @@
   // A read of the same macro goes first, and the write follows one cycle later.
   assign issue_write = write_pending & ~(read_pending & (read_macro == write_macro));
 
-  always_ff @(posedge clk) begin
-    if (take_sample && sample_index[0]) begin
-      write_macro <= sample_index[9];
-      write_address <= sample_index[8:1];
-      write_pair <= {selected, even_sample};
-      write_last <= sample_index == 10'd1023;
-    end
+  dpd_clock_gate u_gate_write_pair (
+    .clk         (clk),
+    .enable      (take_sample & sample_index[0]),
+    .test_enable (scan_mode),
+    .gated_clk   (pair_clk)
+  );
+
+  always_ff @(posedge pair_clk) begin
+    write_macro <= sample_index[9];
+    write_address <= sample_index[8:1];
+    write_pair <= {selected, even_sample};
+    write_last <= sample_index == 10'd1023;
   end
 
   always_ff @(posedge clk) begin
@@ -129,16 +152,33 @@
   end
 
   // MACROS
+  // A write held back by a read of the same macro finds that macro's clock open for the read.
   always_comb begin
     for (int macro = 0; macro < 2; macro++) begin
+      ram_clk_enable[macro] = (read_pending & (read_macro == macro[0]))
+                            | (write_pending & (write_macro == macro[0]));
       ram_ce[macro] = (read_pending & (read_macro == macro[0])) | (issue_write & (write_macro == macro[0]));
       ram_we[macro] = issue_write & (write_macro == macro[0]);
       ram_address[macro] = ram_we[macro] ? write_address : read_address;
     end
   end
 
+  dpd_clock_gate u_gate_ram_0 (
+    .clk         (clk),
+    .enable      (ram_clk_enable[0]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_clk[0])
+  );
+
+  dpd_clock_gate u_gate_ram_1 (
+    .clk         (clk),
+    .enable      (ram_clk_enable[1]),
+    .test_enable (scan_mode),
+    .gated_clk   (ram_clk[1])
+  );
+
   dpd_ram_256x64 u_ram_0 (
-    .clk     (clk),
+    .clk     (ram_clk[0]),
     .ce_in   (ram_ce[0]),
     .we_in   (ram_we[0]),
     .addr_in (ram_address[0]),
@@ -147,7 +187,7 @@
   );
 
   dpd_ram_256x64 u_ram_1 (
-    .clk     (clk),
+    .clk     (ram_clk[1]),
     .ce_in   (ram_ce[1]),
     .we_in   (ram_we[1]),
     .addr_in (ram_address[1]),
