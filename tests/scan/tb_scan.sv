// Scan shift testbench for the stitched slice or tile netlist, with every clock at 100 MHz.
`timescale 1ns/1ps

module tb_scan;

`ifdef SCAN_TILE
  localparam int CHAINS = 24;
  localparam int PORTS = 88;
`else
  localparam int CHAINS = 16;
  localparam int PORTS = 16;
`endif
  localparam int MAX_CYCLES = 2048;

  logic              clock = 1'b0;
  logic [PORTS-1:0]  scan_in = '0;
  wire  [PORTS-1:0]  scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  // DEVICE
`ifdef SCAN_TILE
  wire [256:0] rx_out;
  wire [191:0] dac_data;
  wire         dac_valid, ahb_hreadyout, ahb_hresp;
  wire [31:0]  ahb_hrdata;

  dpd_tile dut (
    .clk_dsp (clock), .clk_dac (clock), .clk_obs (clock), .clk_fab (clock),
    .rst_dsp_n (1'b1), .rst_dac_n (1'b1), .rst_obs_n (1'b1), .rst_fab_n (1'b1),
    .ch_data ('0), .ch_sync (1'b0), .rx_in ('0), .rx_out (rx_out),
    .dac_data (dac_data), .dac_valid (dac_valid), .obs_data ('0), .obs_valid (1'b0),
    .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_htrans ('0), .ahb_hwrite (1'b0), .ahb_hsize ('0),
    .ahb_hwdata ('0), .ahb_hready (1'b1), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  wire [12:0] env_out;
  wire [63:0] con_data;
  wire [31:0] cfg_rdata;
  wire        con_sync, cfg_done, seq_ready;

  dpd_slice dut (
    .clk (clock), .rst_n (1'b1), .smp_data ('0), .smp_sync (1'b0), .env_out (env_out), .env_in ('0),
    .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_space (1'b0), .cfg_addr ('0), .cfg_wdata ('0),
    .cfg_done (cfg_done), .cfg_rdata (cfg_rdata), .seq_load (1'b0), .seq_cfg_index ('0),
    .seq_coef_index ('0), .seq_swap (1'b0), .seq_enable (1'b0), .seq_ready (seq_ready),
    .con_data (con_data), .con_sync (con_sync),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // SHIFT
  // Each cycle drives scan_in 2 ns after the rising edge and samples scan_out 2 ns before the next one,
  // so sample n holds what went in at cycle n minus the chain's length.
  initial begin
    string stimulus_file;
    string response_file;
    int cycles;
    int response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan bench: +stimulus, +response and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $error("scan bench: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $error("scan bench: cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      scan_in[CHAINS-1:0] = stimulus[cycle];
      #3.0;
      clock = 1'b0;
      #3.0;
      $fwrite(response, "%b\n", scan_out[CHAINS-1:0]);
      #2.0;
      clock = 1'b1;
    end
    $fclose(response);
    $display("scan bench: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
