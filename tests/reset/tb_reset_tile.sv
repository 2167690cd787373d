// Four-state reset testbench of the tile: minimum-length resets and unknown values at the control outputs.
`timescale 1ns/1ps

module tb_reset_tile;

  // CLOCKS AND LIMITS
  localparam real DSP_PERIOD_NS = 0.8889;
  localparam real DAC_PERIOD_NS = 3.5556;
  localparam real OBS_PERIOD_NS = 1.7778;
  localparam real FAB_PERIOD_NS = 2.6667;
  localparam real RESET_NS = 40.0;              // the specification's minimum reset length
  localparam int  SETTLE_CYCLES = 8;            // own-clock cycles from release to known outputs
  localparam int  SYMBOL_CYCLES = 64;           // clk_dsp cycles between ch_sync pulses
  localparam int  AHB_TIMEOUT_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h4644_5044;

  logic         clk_dsp = 1'b0, clk_dac = 1'b0, clk_obs = 1'b0, clk_fab = 1'b0;
  logic         rst_dsp_n = 1'b1, rst_dac_n = 1'b1, rst_obs_n = 1'b1, rst_fab_n = 1'b1;
  logic [47:0]  ch_data = '0;
  logic         ch_sync = 1'b0;
  logic [256:0] rx_in = '0;
  wire  [256:0] rx_out;
  wire  [191:0] dac_data;
  wire          dac_valid;
  logic [23:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout, ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [87:0]  scan_out;

  dpd_tile dut (
    .clk_dsp, .clk_dac, .clk_obs, .clk_fab,
    .rst_dsp_n, .rst_dac_n, .rst_obs_n, .rst_fab_n,
    .ch_data, .ch_sync, .rx_in, .rx_out, .dac_data, .dac_valid, .obs_data, .obs_valid,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready (ahb_hreadyout), .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (88'd0), .scan_out
  );

  // Clock phases are staggered so that no two domains share an edge at the start.
  initial begin #0.11; forever #(DSP_PERIOD_NS / 2) clk_dsp = ~clk_dsp; end
  initial begin #0.37; forever #(DAC_PERIOD_NS / 2) clk_dac = ~clk_dac; end
  initial begin #0.53; forever #(OBS_PERIOD_NS / 2) clk_obs = ~clk_obs; end
  initial begin #0.71; forever #(FAB_PERIOD_NS / 2) clk_fab = ~clk_fab; end

  // STIMULUS
  int dsp_cycle = 0;
  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
    ch_sync <= #0.05 (dsp_cycle % SYMBOL_CYCLES == 0);
    ch_data <= #0.05 {2{dsp_cycle[23:0]}};
    rx_in <= #0.05 {dsp_cycle[0], {8{dsp_cycle}}};
  end

  always @(posedge clk_obs) begin
    obs_valid <= #0.05 ~obs_valid;
    obs_data <= #0.05 obs_data + 24'h010101;
  end

  // X CHECK
  // Each group is checked on every edge of the fastest clock once it has had its settling time
  // after the last release.
  string phase = "start";
  bit    checking_ahb = 1'b0;
  bit    checking_dac = 1'b0;
  int    failures = 0;
  int    checks = 0;

  task automatic report_unknown(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("RESET FAIL %0.3f ns, %s: %s is unknown (%s)", $realtime, phase, name, value);
    end
  endtask

  always @(negedge clk_dsp) begin
    if (checking_ahb) begin
      checks++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%h", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%h", ahb_hresp));
      if ($isunknown(ahb_hrdata)) report_unknown("ahb_hrdata", $sformatf("%h", ahb_hrdata));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%h", scan_out));
    end
    if (checking_dac) begin
      if ($isunknown(dac_valid)) report_unknown("dac_valid", $sformatf("%h", dac_valid));
      if ($isunknown(dac_data)) report_unknown("dac_data", $sformatf("%h", dac_data));
    end
  end

  // RESETS
  task automatic settle();
    fork
      begin repeat (SETTLE_CYCLES) @(posedge clk_fab); checking_ahb = 1'b1; end
      begin repeat (SETTLE_CYCLES) @(posedge clk_dac); checking_dac = 1'b1; end
    join
  endtask

  task automatic reset_all();
    rst_dsp_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_NS);
    rst_dsp_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_fab_n = 1'b1;
  endtask

  task automatic reset_one(input int index);
    case (index)
      0: begin rst_dsp_n = 1'b0; #(RESET_NS); rst_dsp_n = 1'b1; end
      1: begin rst_dac_n = 1'b0; #(RESET_NS); rst_dac_n = 1'b1; end
      2: begin rst_obs_n = 1'b0; #(RESET_NS); rst_obs_n = 1'b1; end
      default: begin rst_fab_n = 1'b0; #(RESET_NS); rst_fab_n = 1'b1; end
    endcase
  endtask

  // AHB-LITE MASTER
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge clk_fab);
    #0.05;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT_CYCLES);
    #0.05;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT_CYCLES);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= AHB_TIMEOUT_CYCLES) begin
      $display("RESET FAIL %0.3f ns, %s: AHB access to %h never completed", $realtime, phase, address);
      failures++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    logic error;
    ahb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0 || (value & mask) !== (expected & mask)) begin
      $display("RESET FAIL %0.3f ns, %s: read %h gave %h (error %b), expected %h under mask %h",
               $realtime, phase, address, value, error, expected, mask);
      failures++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    ahb_access(1'b1, address, data, value, error);
    if (error !== 1'b0) begin
      $display("RESET FAIL %0.3f ns, %s: write %h to %h gave error %b", $realtime, phase, data, address, error);
      failures++;
    end
  endtask

  // SEQUENCE
  initial begin
    #20.0;
    if (!$isunknown(ahb_hreadyout) || !$isunknown(dac_valid)) begin
      $display("RESET FAIL: the outputs are known before any reset, so the run is not in four states");
      failures++;
    end
    phase = "all resets, slices disabled";
    reset_all();
    settle();
    repeat (200) @(posedge clk_dsp);
    expect_read(16'h0000, ID_VALUE, '1);
    expect_read(16'h0008, 32'h0, '1);

    phase = "slices enabled";
    write(16'h0008, 32'hF);
    expect_read(16'h0008, 32'hF, '1);
    repeat (4 * SYMBOL_CYCLES) @(posedge clk_dsp);
    expect_read(16'h0020, 32'h0F00_0800, 32'h0F00_0800);

    phase = "all resets, slices enabled";
    write(16'h0008, 32'hF);
    checking_ahb = 1'b0;
    checking_dac = 1'b0;
    reset_all();
    settle();
    repeat (200) @(posedge clk_dsp);
    expect_read(16'h0008, 32'h0, '1);
    write(16'h0008, 32'hF);

    // One reset at a time while the others run: the outputs must stay known throughout.
    for (int index = 0; index < 4; index++) begin
      phase = $sformatf("reset %0d alone, slices enabled", index);
      reset_one(index);
      repeat (200) @(posedge clk_dsp);
      write(16'h0008, 32'hF);
      repeat (2 * SYMBOL_CYCLES) @(posedge clk_dsp);
    end
    expect_read(16'h0000, ID_VALUE, '1);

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
