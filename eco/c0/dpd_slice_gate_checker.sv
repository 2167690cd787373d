// Edges of each slice clock gate checked against the accesses and loads that need them.
module dpd_slice_gate_checker #(
  parameter string GATE = "u_gate",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             test_enable,
  input logic             gated_clk,
  input logic             demand,     // macro access, or the group's load condition or reset
  input logic             allowed,    // pending request, or the group's load condition or reset
  input logic [WIDTH-1:0] state       // macro read data or the group's registers
);

  // EDGE SAMPLES
  // Checks start at the first reset, because values before it may be random.
  bit               armed;
  bit               checking;
  int unsigned      gated_edges;
  int unsigned      edges_last;
  logic             test_last;
  logic             demand_last;
  logic             allowed_last;
  logic [WIDTH-1:0] state_last;
  logic             opened;

  initial begin
    armed = 1'b0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    armed <= armed | ~rst_n;
    checking <= armed | ~rst_n;
    edges_last <= gated_edges;
    test_last <= test_enable;
    demand_last <= demand;
    allowed_last <= allowed;
    state_last <= state;
  end

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // CHECKS
  // The gated edge of a cycle has been counted by the falling edge of clk.
  assign opened = gated_edges != edges_last;

  always @(negedge clk) begin
    if (checking && !test_last) begin
      assert (opened || !demand_last)
        else $error("%s stayed closed on an edge that needed it", GATE);
      assert (!opened || allowed_last)
        else $error("%s opened with no pending request or load condition", GATE);
      assert (opened || state === state_last)
        else $error("%s registers changed on an edge that the gate did not pass", GATE);
    end
  end

endmodule

// MACRO GATES
bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_config_ram"), .WIDTH(64)) u_check_config_ram (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (config_ram_clock),
  .demand      (config_enable),
  .allowed     (load_pending | (access_pending & ~access_space) | ~rst_n),
  .state       (config_read)
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_coef_ram"), .WIDTH(128)) u_check_coef_ram (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (coef_ram_clock),
  .demand      (coef_enable),
  .allowed     (load_pending | (access_pending & access_space) | ~rst_n),
  .state       (coef_read)
);

// LANE BUFFERS, HELD ACCESS AND LOAD REQUEST
bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_config_lane"), .WIDTH(32)) u_check_config_lane (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (config_lane_clock),
  .demand      (buffer_write && !cfg_space),
  .allowed     (buffer_write && !cfg_space),
  .state       (config_lane)
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_coef_lane_0"), .WIDTH(32)) u_check_coef_lane_0 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (coef_lane_clock[0]),
  .demand      (buffer_write && cfg_space && cfg_addr[1:0] == 2'd0),
  .allowed     (buffer_write && cfg_space && cfg_addr[1:0] == 2'd0),
  .state       (coef_lanes[31:0])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_coef_lane_1"), .WIDTH(32)) u_check_coef_lane_1 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (coef_lane_clock[1]),
  .demand      (buffer_write && cfg_space && cfg_addr[1:0] == 2'd1),
  .allowed     (buffer_write && cfg_space && cfg_addr[1:0] == 2'd1),
  .state       (coef_lanes[63:32])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_coef_lane_2"), .WIDTH(32)) u_check_coef_lane_2 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (coef_lane_clock[2]),
  .demand      (buffer_write && cfg_space && cfg_addr[1:0] == 2'd2),
  .allowed     (buffer_write && cfg_space && cfg_addr[1:0] == 2'd2),
  .state       (coef_lanes[95:64])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_access"), .WIDTH(44)) u_check_access (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (access_clock),
  .demand      (access_arrive),
  .allowed     (access_arrive),
  .state       ({access_write, access_space, access_word, access_lane, access_data})
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_load_request"), .WIDTH(14)) u_check_load_request (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (load_request_clock),
  .demand      (seq_load),
  .allowed     (seq_load),
  .state       ({config_base, coef_set})
);

// SHADOW CONFIGURATION WORDS
bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_config_0"), .WIDTH(64)) u_check_shadow_config_0 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_config_clock[0]),
  .demand      (return_select[0] && !swap_travel),
  .allowed     (return_select[0] && !swap_travel),
  .state       (shadow_config[63:0])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_config_1"), .WIDTH(64)) u_check_shadow_config_1 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_config_clock[1]),
  .demand      (return_select[1] && !swap_travel),
  .allowed     (return_select[1] && !swap_travel),
  .state       (shadow_config[127:64])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_config_2"), .WIDTH(64)) u_check_shadow_config_2 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_config_clock[2]),
  .demand      (return_select[2] && !swap_travel),
  .allowed     (return_select[2] && !swap_travel),
  .state       (shadow_config[191:128])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_config_3"), .WIDTH(64)) u_check_shadow_config_3 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_config_clock[3]),
  .demand      (return_select[3] && !swap_travel),
  .allowed     (return_select[3] && !swap_travel),
  .state       (shadow_config[255:192])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_config_4"), .WIDTH(64)) u_check_shadow_config_4 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_config_clock[4]),
  .demand      (return_select[4] && !swap_travel),
  .allowed     (return_select[4] && !swap_travel),
  .state       (shadow_config[319:256])
);

// SHADOW COEFFICIENT WORDS
bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_coef_0"), .WIDTH(128)) u_check_shadow_coef_0 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_coef_clock[0]),
  .demand      (return_select[0] && !swap_travel),
  .allowed     (return_select[0] && !swap_travel),
  .state       (shadow_coef[127:0])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_coef_1"), .WIDTH(128)) u_check_shadow_coef_1 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_coef_clock[1]),
  .demand      (return_select[1] && !swap_travel),
  .allowed     (return_select[1] && !swap_travel),
  .state       (shadow_coef[255:128])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_coef_2"), .WIDTH(128)) u_check_shadow_coef_2 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_coef_clock[2]),
  .demand      (return_select[2] && !swap_travel),
  .allowed     (return_select[2] && !swap_travel),
  .state       (shadow_coef[383:256])
);

bind dpd_slice_store dpd_slice_gate_checker #(.GATE("u_gate_shadow_coef_3"), .WIDTH(128)) u_check_shadow_coef_3 (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (shadow_coef_clock[3]),
  .demand      (return_select[3] && !swap_travel),
  .allowed     (return_select[3] && !swap_travel),
  .state       (shadow_coef[511:384])
);

// ACTIVE COPIES
bind dpd_beamformer dpd_slice_gate_checker #(.GATE("u_gate_active_weights"), .WIDTH(160)) u_check_active_weights (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (weight_clock),
  .demand      (weight_swap || !rst_n),
  .allowed     (weight_swap || !rst_n),
  .state       (active_weights)
);

bind dpd_coupling dpd_slice_gate_checker #(.GATE("u_gate_active_coupling"), .WIDTH(96)) u_check_active_coupling (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (coef_clock),
  .demand      (coef_swap || !rst_n),
  .allowed     (coef_swap || !rst_n),
  .state       (active_coupling)
);

bind dpd_corrector dpd_slice_gate_checker #(.GATE("u_gate_active_terms"), .WIDTH(96 * dpd_pkg::TAPS))
  u_check_active_terms (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (coef_clock),
  .demand      (coef_swap || !rst_n),
  .allowed     (coef_swap || !rst_n),
  .state       (active_terms)
);

bind dpd_precoder dpd_slice_gate_checker #(.GATE("u_gate_active_column"), .WIDTH(160)) u_check_active_column (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .gated_clk   (column_clock),
  .demand      (column_swap || !rst_n),
  .allowed     (column_swap || !rst_n),
  .state       (active_column)
);
