diff -ruN a/rtl/dpd_beamformer.sv b/rtl/dpd_beamformer.sv
--- a/rtl/dpd_beamformer.sv
+++ b/rtl/dpd_beamformer.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic [47:0]  chain_pair,       // chains 2p and 2p+1 in the smp_data format
   input  logic [1:0]   pair_index,       // p
   input  logic         weight_swap,      // first pair of the swap sample
@@ -14,11 +15,23 @@
 
   // ACTIVE WEIGHTS
   logic [159:0] active_weights;
+  logic         weight_enable;
+  logic         weight_clock;
 
-  always_ff @(posedge clk) begin
+  // The gate is held open through the slice reset, so the clear still acts
+  assign weight_enable = weight_swap | ~rst_n;
+
+  dpd_clock_gate u_gate_active_weights (
+    .clk         (clk),
+    .enable      (weight_enable),
+    .test_enable (scan_en),
+    .gated_clk   (weight_clock)
+  );
+
+  always_ff @(posedge weight_clock) begin
     if (!rst_n) begin
       active_weights <= '0;
-    end else if (weight_swap) begin
+    end else begin
       active_weights <= shadow_weights;
     end
   end
diff -ruN a/rtl/dpd_corrector.sv b/rtl/dpd_corrector.sv
--- a/rtl/dpd_corrector.sv
+++ b/rtl/dpd_corrector.sv
@@ -4,6 +4,7 @@
 (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
   input  logic               coef_swap,
   input  logic [96*TAPS-1:0] shadow_terms,        // coefficient entries 0 to 3*TAPS-1
   input  logic [96*TAPS-1:0] basis_line,          // entry j of the set pairs with bits 32j+31..32j
@@ -27,11 +28,23 @@
 
   // ACTIVE COEFFICIENTS
   logic [96*TAPS-1:0] active_terms;
+  logic               coef_enable;
+  logic               coef_clock;
 
-  always_ff @(posedge clk) begin
+  // The gate is held open through the slice reset, so the clear still acts
+  assign coef_enable = coef_swap | ~rst_n;
+
+  dpd_clock_gate u_gate_active_terms (
+    .clk         (clk),
+    .enable      (coef_enable),
+    .test_enable (scan_en),
+    .gated_clk   (coef_clock)
+  );
+
+  always_ff @(posedge coef_clock) begin
     if (!rst_n) begin
       active_terms <= '0;
-    end else if (coef_swap) begin
+    end else begin
       active_terms <= shadow_terms;
     end
   end
diff -ruN a/rtl/dpd_coupling.sv b/rtl/dpd_coupling.sv
--- a/rtl/dpd_coupling.sv
+++ b/rtl/dpd_coupling.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        coef_swap,
   input  logic [95:0] shadow_coupling,  // c[0..2]
   input  logic [31:0] beam_hold,        // y
@@ -14,11 +15,23 @@
 
   // ACTIVE COEFFICIENTS
   logic [95:0] active_coupling;
+  logic        coef_enable;
+  logic        coef_clock;
 
-  always_ff @(posedge clk) begin
+  // The gate is held open through the slice reset, so the clear still acts
+  assign coef_enable = coef_swap | ~rst_n;
+
+  dpd_clock_gate u_gate_active_coupling (
+    .clk         (clk),
+    .enable      (coef_enable),
+    .test_enable (scan_en),
+    .gated_clk   (coef_clock)
+  );
+
+  always_ff @(posedge coef_clock) begin
     if (!rst_n) begin
       active_coupling <= '0;
-    end else if (coef_swap) begin
+    end else begin
       active_coupling <= shadow_coupling;
     end
   end
diff -ruN a/rtl/dpd_precoder.sv b/rtl/dpd_precoder.sv
--- a/rtl/dpd_precoder.sv
+++ b/rtl/dpd_precoder.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         column_swap,
   input  logic [159:0] shadow_column,      // p[0..7]
   input  logic [31:0]  corrected,          // z
@@ -15,11 +16,23 @@
 
   // ACTIVE COLUMN
   logic [159:0] active_column;
+  logic         column_enable;
+  logic         column_clock;
 
-  always_ff @(posedge clk) begin
+  // The gate is held open through the slice reset, so the clear still acts
+  assign column_enable = column_swap | ~rst_n;
+
+  dpd_clock_gate u_gate_active_column (
+    .clk         (clk),
+    .enable      (column_enable),
+    .test_enable (scan_en),
+    .gated_clk   (column_clock)
+  );
+
+  always_ff @(posedge column_clock) begin
     if (!rst_n) begin
       active_column <= '0;
-    end else if (column_swap) begin
+    end else begin
       active_column <= shadow_column;
     end
   end
diff -ruN a/rtl/dpd_slice.sv b/rtl/dpd_slice.sv
--- a/rtl/dpd_slice.sv
+++ b/rtl/dpd_slice.sv
@@ -23,9 +23,9 @@
   output logic        seq_ready,
   output logic [63:0] con_data,
   output logic        con_sync,
-  // Scan chains are stitched in the layout, so scan_en and scan_in stay open here
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        scan_en,
+  // Scan chains are stitched in the layout, so scan_in stays open here
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0] scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [15:0] scan_out
@@ -182,6 +182,7 @@
   dpd_slice_store u_store (
     .clk            (clk),
     .rst_n          (reset_n),
+    .scan_en        (scan_en),
     .cfg_valid      (cfg_valid_reg),
     .cfg_write      (cfg_write_reg),
     .cfg_space      (cfg_space_reg),
@@ -206,6 +207,7 @@
   dpd_beamformer u_beamformer (
     .clk            (clk),
     .rst_n          (reset_n),
+    .scan_en        (scan_en),
     .chain_pair     (smp_data_reg),
     .pair_index     (pair_index),
     .weight_swap    (weight_swap),
@@ -248,6 +250,7 @@
   dpd_coupling u_coupling (
     .clk             (clk),
     .rst_n           (reset_n),
+    .scan_en         (scan_en),
     .coef_swap       (sample_valid[12] & tag_swap[1]),
     .shadow_coupling (shadow_coef[96*TAPS +: 96]),
     .beam_hold       (beam_hold),
@@ -262,6 +265,7 @@
   dpd_corrector u_corrector (
     .clk                 (clk),
     .rst_n               (reset_n),
+    .scan_en             (scan_en),
     .coef_swap           (sample_valid[14] & tag_swap[2]),
     .shadow_terms        (shadow_coef[96*TAPS-1:0]),
     .basis_line          (basis_line),
@@ -278,6 +282,7 @@
   dpd_precoder u_precoder (
     .clk               (clk),
     .rst_n             (reset_n),
+    .scan_en           (scan_en),
     .column_swap       (column_swap),
     .shadow_column     (shadow_config[319:160]),
     .corrected         (corrected),
diff -ruN a/rtl/dpd_slice_store.sv b/rtl/dpd_slice_store.sv
--- a/rtl/dpd_slice_store.sv
+++ b/rtl/dpd_slice_store.sv
@@ -2,6 +2,7 @@
 module dpd_slice_store (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         cfg_valid,
   input  logic         cfg_write,
   input  logic         cfg_space,
@@ -35,18 +36,61 @@
   // LANE BUFFERS
   logic [31:0] config_lane;
   logic [95:0] coef_lanes;
+  logic        config_lane_enable;
+  logic [2:0]  coef_lane_enable;
+  logic        config_lane_clock;
+  logic [2:0]  coef_lane_clock;
 
-  always_ff @(posedge clk) begin
-    if (buffer_write && !cfg_space) begin
-      config_lane <= cfg_wdata;
-    end
+  assign config_lane_enable = buffer_write & ~cfg_space;
+
+  always_comb begin
     for (int lane = 0; lane < 3; lane++) begin
-      if (buffer_write && cfg_space && cfg_addr[1:0] == 2'(lane)) begin
-        coef_lanes[32*lane +: 32] <= cfg_wdata;
-      end
+      coef_lane_enable[lane] = buffer_write && cfg_space && cfg_addr[1:0] == 2'(lane);
     end
   end
 
+  dpd_clock_gate u_gate_config_lane (
+    .clk         (clk),
+    .enable      (config_lane_enable),
+    .test_enable (scan_en),
+    .gated_clk   (config_lane_clock)
+  );
+
+  dpd_clock_gate u_gate_coef_lane_0 (
+    .clk         (clk),
+    .enable      (coef_lane_enable[0]),
+    .test_enable (scan_en),
+    .gated_clk   (coef_lane_clock[0])
+  );
+
+  dpd_clock_gate u_gate_coef_lane_1 (
+    .clk         (clk),
+    .enable      (coef_lane_enable[1]),
+    .test_enable (scan_en),
+    .gated_clk   (coef_lane_clock[1])
+  );
+
+  dpd_clock_gate u_gate_coef_lane_2 (
+    .clk         (clk),
+    .enable      (coef_lane_enable[2]),
+    .test_enable (scan_en),
+    .gated_clk   (coef_lane_clock[2])
+  );
+
+  always_ff @(posedge config_lane_clock) begin
+    config_lane <= cfg_wdata;
+  end
+
+  for (genvar lane = 0; lane < 3; lane++) begin : gen_coef_lane
+    logic [31:0] lane_word;
+
+    always_ff @(posedge coef_lane_clock[lane]) begin
+      lane_word <= cfg_wdata;
+    end
+
+    assign coef_lanes[32*lane +: 32] = lane_word;
+  end
+
   // HELD ACCESS
   logic        access_pending;
   logic        access_write;
@@ -55,6 +99,7 @@
   logic [1:0]  access_lane;
   logic [31:0] access_data;
   logic        access_issue;
+  logic        access_clock;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -66,14 +111,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (access_arrive) begin
-      access_write <= cfg_write;
-      access_space <= cfg_space;
-      access_word <= cfg_space ? cfg_addr[9:2] : cfg_addr[8:1];
-      access_lane <= cfg_space ? cfg_addr[1:0] : {1'b0, cfg_addr[0]};
-      access_data <= cfg_wdata;
-    end
+  dpd_clock_gate u_gate_access (
+    .clk         (clk),
+    .enable      (access_arrive),
+    .test_enable (scan_en),
+    .gated_clk   (access_clock)
+  );
+
+  always_ff @(posedge access_clock) begin
+    access_write <= cfg_write;
+    access_space <= cfg_space;
+    access_word <= cfg_space ? cfg_addr[9:2] : cfg_addr[8:1];
+    access_lane <= cfg_space ? cfg_addr[1:0] : {1'b0, cfg_addr[0]};
+    access_data <= cfg_wdata;
   end
 
   // LOAD SEQUENCE
@@ -90,6 +140,7 @@
   logic                    load_done;
   logic [7:0]              config_base;
   logic [5:0]              coef_set;
+  logic                    load_request_clock;
   logic [CONFIG_WORDS-1:0] return_select;   // word returning from the macros
 
   assign enable_fall = enable_last & ~seq_enable;
@@ -133,11 +184,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (seq_load) begin
-      config_base <= {seq_cfg_index, 2'b00} + {2'b00, seq_cfg_index};
-      coef_set <= seq_coef_index;
-    end
+  dpd_clock_gate u_gate_load_request (
+    .clk         (clk),
+    .enable      (seq_load),
+    .test_enable (scan_en),
+    .gated_clk   (load_request_clock)
+  );
+
+  always_ff @(posedge load_request_clock) begin
+    config_base <= {seq_cfg_index, 2'b00} + {2'b00, seq_cfg_index};
+    coef_set <= seq_coef_index;
   end
 
   // MACRO PORTS
@@ -153,6 +209,10 @@
   logic [7:0]   coef_address;
   logic [127:0] coef_wdata;
   logic [127:0] coef_read;
+  logic         config_ram_enable;
+  logic         coef_ram_enable;
+  logic         config_ram_clock;
+  logic         coef_ram_clock;
 
   // Accesses wait for a pending load, which therefore reads the old words
   assign config_access = access_pending & ~access_space & ~load_pending;
@@ -169,8 +229,27 @@
   assign coef_address = load_pending ? {coef_set, load_count[1:0]} : access_word;
   assign coef_wdata = {access_data, coef_lanes};
 
+  // Each macro clock opens on the registered requests alone, which are set at
+  // least a cycle ahead of the access and stay set until it is made.
+  assign config_ram_enable = load_pending | (access_pending & ~access_space);
+  assign coef_ram_enable = load_pending | (access_pending & access_space);
+
+  dpd_clock_gate u_gate_config_ram (
+    .clk         (clk),
+    .enable      (config_ram_enable),
+    .test_enable (scan_en),
+    .gated_clk   (config_ram_clock)
+  );
+
+  dpd_clock_gate u_gate_coef_ram (
+    .clk         (clk),
+    .enable      (coef_ram_enable),
+    .test_enable (scan_en),
+    .gated_clk   (coef_ram_clock)
+  );
+
   dpd_ram_256x64 u_config_ram (
-    .clk     (clk),
+    .clk     (config_ram_clock),
     .ce_in   (config_enable),
     .we_in   (config_write),
     .addr_in (config_address),
@@ -179,7 +258,7 @@
   );
 
   dpd_ram_256x128 u_coef_ram (
-    .clk     (clk),
+    .clk     (coef_ram_clock),
     .ce_in   (coef_enable),
     .we_in   (coef_write),
     .addr_in (coef_address),
@@ -188,17 +267,95 @@
   );
 
   // SHADOW COPY
-  always_ff @(posedge clk) begin
-    for (int word = 0; word < CONFIG_WORDS; word++) begin
-      if (return_select[word] && !swap_travel) begin
-        shadow_config[64*word +: 64] <= config_read;
-      end
+  logic [CONFIG_WORDS-1:0] shadow_config_enable;
+  logic [COEF_WORDS-1:0]   shadow_coef_enable;
+  logic [CONFIG_WORDS-1:0] shadow_config_clock;
+  logic [COEF_WORDS-1:0]   shadow_coef_clock;
+
+  assign shadow_config_enable = return_select & ~{CONFIG_WORDS{swap_travel}};
+  assign shadow_coef_enable = return_select[COEF_WORDS-1:0] & ~{COEF_WORDS{swap_travel}};
+
+  dpd_clock_gate u_gate_shadow_config_0 (
+    .clk         (clk),
+    .enable      (shadow_config_enable[0]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_config_clock[0])
+  );
+
+  dpd_clock_gate u_gate_shadow_config_1 (
+    .clk         (clk),
+    .enable      (shadow_config_enable[1]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_config_clock[1])
+  );
+
+  dpd_clock_gate u_gate_shadow_config_2 (
+    .clk         (clk),
+    .enable      (shadow_config_enable[2]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_config_clock[2])
+  );
+
+  dpd_clock_gate u_gate_shadow_config_3 (
+    .clk         (clk),
+    .enable      (shadow_config_enable[3]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_config_clock[3])
+  );
+
+  dpd_clock_gate u_gate_shadow_config_4 (
+    .clk         (clk),
+    .enable      (shadow_config_enable[4]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_config_clock[4])
+  );
+
+  dpd_clock_gate u_gate_shadow_coef_0 (
+    .clk         (clk),
+    .enable      (shadow_coef_enable[0]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_coef_clock[0])
+  );
+
+  dpd_clock_gate u_gate_shadow_coef_1 (
+    .clk         (clk),
+    .enable      (shadow_coef_enable[1]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_coef_clock[1])
+  );
+
+  dpd_clock_gate u_gate_shadow_coef_2 (
+    .clk         (clk),
+    .enable      (shadow_coef_enable[2]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_coef_clock[2])
+  );
+
+  dpd_clock_gate u_gate_shadow_coef_3 (
+    .clk         (clk),
+    .enable      (shadow_coef_enable[3]),
+    .test_enable (scan_en),
+    .gated_clk   (shadow_coef_clock[3])
+  );
+
+  for (genvar word = 0; word < CONFIG_WORDS; word++) begin : gen_shadow_config
+    logic [63:0] config_word;
+
+    always_ff @(posedge shadow_config_clock[word]) begin
+      config_word <= config_read;
     end
-    for (int word = 0; word < COEF_WORDS; word++) begin
-      if (return_select[word] && !swap_travel) begin
-        shadow_coef[128*word +: 128] <= coef_read;
-      end
+
+    assign shadow_config[64*word +: 64] = config_word;
+  end
+
+  for (genvar word = 0; word < COEF_WORDS; word++) begin : gen_shadow_coef
+    logic [127:0] coef_word;
+
+    always_ff @(posedge shadow_coef_clock[word]) begin
+      coef_word <= coef_read;
     end
+
+    assign shadow_coef[128*word +: 128] = coef_word;
   end
 
   // READY
