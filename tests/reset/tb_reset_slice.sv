// Four-state reset testbench of one slice: the registered synchronous reset and unknown values at its outputs.
`timescale 1ns/1ps

module tb_reset_slice;

  localparam real PERIOD_NS = 0.8889;
  localparam real RESET_NS = 40.0;               // the specification's minimum reset length
  localparam int  SETTLE_CYCLES = 4;             // port register, reset register and output register
  localparam int  SYMBOL_CYCLES = 64;
  localparam int  DONE_TIMEOUT_CYCLES = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [47:0] smp_data = '0;
  logic        smp_sync = 1'b0;
  wire  [12:0] env_out;
  logic [38:0] env_in = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_space = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_done;
  wire  [31:0] cfg_rdata;
  logic        seq_load = 1'b0;
  logic [5:0]  seq_cfg_index = '0;
  logic [5:0]  seq_coef_index = '0;
  logic        seq_swap = 1'b0;
  logic        seq_enable = 1'b0;
  wire         seq_ready;
  wire  [63:0] con_data;
  wire         con_sync;
  wire  [15:0] scan_out;

  dpd_slice dut (
    .clk, .rst_n, .smp_data, .smp_sync, .env_out, .env_in,
    .cfg_valid, .cfg_write, .cfg_space, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_rdata,
    .seq_load, .seq_cfg_index, .seq_coef_index, .seq_swap, .seq_enable, .seq_ready,
    .con_data, .con_sync, .scan_en (1'b0), .scan_in (16'd0), .scan_out
  );

  initial begin #0.11; forever #(PERIOD_NS / 2) clk = ~clk; end

  // SAMPLES
  // Groups of four cycles with smp_sync in phase 0, as the top's broadcast sends them.
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    smp_sync <= #0.05 (cycle % 4 == 0);
    smp_data <= #0.05 {2{cycle[23:0] ^ 24'h5a5a5a}};
    env_in <= #0.05 {3{cycle[12:0]}};
  end

  // X CHECK
  string phase = "start";
  bit    checking = 1'b0;
  int    failures = 0;
  int    checks = 0;

  task automatic report_unknown(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("RESET FAIL %0.3f ns, %s: %s is unknown (%s)", $realtime, phase, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(seq_ready)) report_unknown("seq_ready", $sformatf("%h", seq_ready));
      if ($isunknown(cfg_done)) report_unknown("cfg_done", $sformatf("%h", cfg_done));
      if ($isunknown(cfg_rdata)) report_unknown("cfg_rdata", $sformatf("%h", cfg_rdata));
      if ($isunknown(con_sync)) report_unknown("con_sync", $sformatf("%h", con_sync));
      if ($isunknown(con_data)) report_unknown("con_data", $sformatf("%h", con_data));
      if ($isunknown(env_out)) report_unknown("env_out", $sformatf("%h", env_out));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  // CONFIGURATION ACCESS
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk);
    #0.05;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_space = 1'b0;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge clk);
    #0.05;
    cfg_valid = 1'b0;
    waited = 0;
    while (cfg_done !== 1'b1 && waited < DONE_TIMEOUT_CYCLES) begin
      @(posedge clk);
      #0.05;
      waited++;
    end
    if (waited >= DONE_TIMEOUT_CYCLES) begin
      $display("RESET FAIL %0.3f ns, %s: access to %h never completed", $realtime, phase, address);
      failures++;
    end
  endtask

  task automatic reset_slice();
    checking = 1'b0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    #5.0;
    if (!$isunknown(seq_ready) || !$isunknown(env_out)) begin
      $display("RESET FAIL: the outputs are known before any reset, so the run is not in four states");
      failures++;
    end

    phase = "reset, slice disabled";
    reset_slice();
    repeat (4 * SYMBOL_CYCLES) @(posedge clk);

    phase = "slice enabled";
    @(posedge clk);
    while (cycle % 4 != 0) @(posedge clk);
    seq_enable <= #0.05 1'b1;
    repeat (2 * SYMBOL_CYCLES) @(posedge clk);
    access(1'b1, 10'd0, 32'h1234_5678);
    access(1'b1, 10'd1, 32'h9abc_def0);
    access(1'b0, 10'd0, '0);
    access(1'b0, 10'd1, '0);
    repeat (2 * SYMBOL_CYCLES) @(posedge clk);

    phase = "reset, slice enabled";
    reset_slice();
    repeat (4 * SYMBOL_CYCLES) @(posedge clk);

    if (checks == 0) begin
      $display("RESET FAIL: no output was checked");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS %0d checks", checks);
    end else begin
      $error("RESET CHECK FAIL %0d unknown or wrong values", failures);
    end
    $finish;
  end

endmodule
