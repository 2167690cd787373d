// Fennec-DPD tile with four beam slices and the shared top-level logic.
module dpd_tile (
  // CLOCKS AND RESETS
  input  logic         clk_dsp,
  input  logic         clk_dac,
  input  logic         clk_obs,
  input  logic         clk_fab,
  input  logic         rst_dsp_n,
  input  logic         rst_dac_n,
  input  logic         rst_obs_n,
  input  logic         rst_fab_n,
  // CHAIN INPUT
  input  logic [47:0]  ch_data,
  input  logic         ch_sync,
  // PASS-THROUGH
  input  logic [256:0] rx_in,
  output logic [256:0] rx_out,
  // CONVERTER
  output logic [191:0] dac_data,
  output logic         dac_valid,
  // OBSERVATION
  input  logic [23:0]  obs_data,
  input  logic         obs_valid,
  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [87:0]  scan_in,
  output logic [87:0]  scan_out
);

  // The top's own scan chains are stitched in the layout, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]  top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         dsp_rst_n;
  logic         fab_rst_n;
  logic [3:0]   slice_rst_n;
  logic [3:0]   slice_clk;
  logic [3:0]   gate_enable;

  // BROADCAST AND EXCHANGE
  logic [47:0]  smp_data;
  logic         smp_sync;
  logic [12:0]  env_out [4];
  logic [63:0]  con_data [4];
  logic [3:0]   con_sync;

  // SEQUENCER AND CONFIGURATION BUS
  logic [3:0]   seq_load;
  logic [5:0]   seq_cfg_index [4];
  logic [5:0]   seq_coef_index [4];
  logic         seq_swap;
  logic [3:0]   seq_enable;
  logic [3:0]   seq_ready;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic         cfg_space;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_done;
  logic [31:0]  cfg_rdata [4];

  // INPUT STAGE EVENTS
  logic         symbol_start;
  logic         sync_misplaced;
  logic         sync_seen;
  logic         sample_valid;
  logic         sample_symbol;

  // OUTPUT WORDS
  logic [191:0] word;
  logic         word_valid;
  logic         word_symbol_start;
  logic         con_sync_mismatch;
  logic         fifo_overflow;
  logic         fifo_underflow;
  logic [3:0]   fifo_level;

  // CAPTURES
  logic         capture_trigger;
  logic [2:0]   capture_chain;
  logic [15:0]  capture_delay;
  logic         tx_capture_done;
  logic         obs_capture_done;
  logic         obs_capture_aborted;
  logic         capture_read;
  logic         capture_read_obs;
  logic [9:0]   capture_read_index;
  logic         capture_read_valid;
  logic [23:0]  capture_read_data;
  logic         tx_read_valid;
  logic [23:0]  tx_read_data;
  logic         obs_read_valid;
  logic [23:0]  obs_read_data;

  assign top_scan_in = scan_in[23:0];
  assign scan_out[23:0] = 24'd0;

  // RESET SYNCHRONIZERS
  dpd_reset_sync u_dsp_reset_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n (dsp_rst_n)
  );

  dpd_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  // INPUT AND BROADCAST
  dpd_input u_input (
    .clk            (clk_dsp),
    .rst_n          (dsp_rst_n),
    .ch_data        (ch_data),
    .ch_sync        (ch_sync),
    .smp_data       (smp_data),
    .smp_sync       (smp_sync),
    .slice_rst_n    (slice_rst_n),
    .symbol_start   (symbol_start),
    .sync_misplaced (sync_misplaced),
    .sync_seen      (sync_seen),
    .sample_valid   (sample_valid),
    .sample_symbol  (sample_symbol)
  );

  // SLICES
  // Each slice's env_in carries beams s+1, s+2 and s+3 (mod 4) from bit 0 upwards, with no logic.
  dpd_clock_gate u_slice_clock_gate_0 (
    .clk         (clk_dsp),
    .enable      (gate_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[0])
  );

  dpd_slice u_slice_0 (
    .clk            (slice_clk[0]),
    .rst_n          (slice_rst_n[0]),
    .smp_data       (smp_data),
    .smp_sync       (smp_sync),
    .env_out        (env_out[0]),
    .env_in         ({env_out[3], env_out[2], env_out[1]}),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .seq_load       (seq_load[0]),
    .seq_cfg_index  (seq_cfg_index[0]),
    .seq_coef_index (seq_coef_index[0]),
    .seq_swap       (seq_swap),
    .seq_enable     (seq_enable[0]),
    .seq_ready      (seq_ready[0]),
    .con_data       (con_data[0]),
    .con_sync       (con_sync[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:24]),
    .scan_out       (scan_out[39:24])
  );

  dpd_clock_gate u_slice_clock_gate_1 (
    .clk         (clk_dsp),
    .enable      (gate_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[1])
  );

  dpd_slice u_slice_1 (
    .clk            (slice_clk[1]),
    .rst_n          (slice_rst_n[1]),
    .smp_data       (smp_data),
    .smp_sync       (smp_sync),
    .env_out        (env_out[1]),
    .env_in         ({env_out[0], env_out[3], env_out[2]}),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .seq_load       (seq_load[1]),
    .seq_cfg_index  (seq_cfg_index[1]),
    .seq_coef_index (seq_coef_index[1]),
    .seq_swap       (seq_swap),
    .seq_enable     (seq_enable[1]),
    .seq_ready      (seq_ready[1]),
    .con_data       (con_data[1]),
    .con_sync       (con_sync[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:40]),
    .scan_out       (scan_out[55:40])
  );

  dpd_clock_gate u_slice_clock_gate_2 (
    .clk         (clk_dsp),
    .enable      (gate_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[2])
  );

  dpd_slice u_slice_2 (
    .clk            (slice_clk[2]),
    .rst_n          (slice_rst_n[2]),
    .smp_data       (smp_data),
    .smp_sync       (smp_sync),
    .env_out        (env_out[2]),
    .env_in         ({env_out[1], env_out[0], env_out[3]}),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .seq_load       (seq_load[2]),
    .seq_cfg_index  (seq_cfg_index[2]),
    .seq_coef_index (seq_coef_index[2]),
    .seq_swap       (seq_swap),
    .seq_enable     (seq_enable[2]),
    .seq_ready      (seq_ready[2]),
    .con_data       (con_data[2]),
    .con_sync       (con_sync[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:56]),
    .scan_out       (scan_out[71:56])
  );

  dpd_clock_gate u_slice_clock_gate_3 (
    .clk         (clk_dsp),
    .enable      (gate_enable[3]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[3])
  );

  dpd_slice u_slice_3 (
    .clk            (slice_clk[3]),
    .rst_n          (slice_rst_n[3]),
    .smp_data       (smp_data),
    .smp_sync       (smp_sync),
    .env_out        (env_out[3]),
    .env_in         ({env_out[2], env_out[1], env_out[0]}),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .seq_load       (seq_load[3]),
    .seq_cfg_index  (seq_cfg_index[3]),
    .seq_coef_index (seq_coef_index[3]),
    .seq_swap       (seq_swap),
    .seq_enable     (seq_enable[3]),
    .seq_ready      (seq_ready[3]),
    .con_data       (con_data[3]),
    .con_sync       (con_sync[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[87:72]),
    .scan_out       (scan_out[87:72])
  );

  // CONTROL
  dpd_control u_control (
    .clk_fab                 (clk_fab),
    .fab_rst_n               (fab_rst_n),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .ahb_hrdata              (ahb_hrdata),
    .clk_dsp                 (clk_dsp),
    .dsp_rst_n               (dsp_rst_n),
    .symbol_start            (symbol_start),
    .sync_misplaced          (sync_misplaced),
    .sync_seen               (sync_seen),
    .seq_load                (seq_load),
    .seq_cfg_index           (seq_cfg_index),
    .seq_coef_index          (seq_coef_index),
    .seq_swap                (seq_swap),
    .seq_enable              (seq_enable),
    .seq_ready               (seq_ready),
    .cfg_valid               (cfg_valid),
    .cfg_write               (cfg_write),
    .cfg_space               (cfg_space),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_done                (cfg_done),
    .cfg_rdata               (cfg_rdata),
    .gate_enable             (gate_enable),
    .con_sync_mismatch       (con_sync_mismatch),
    .fifo_overflow           (fifo_overflow),
    .fifo_underflow          (fifo_underflow),
    .fifo_level              (fifo_level),
    .fifo_write_symbol_start (word_symbol_start),
    .capture_trigger         (capture_trigger),
    .capture_chain           (capture_chain),
    .capture_delay           (capture_delay),
    .tx_capture_done         (tx_capture_done),
    .obs_capture_done        (obs_capture_done),
    .obs_capture_aborted     (obs_capture_aborted),
    .capture_read            (capture_read),
    .capture_read_obs        (capture_read_obs),
    .capture_read_index      (capture_read_index),
    .capture_read_valid      (capture_read_valid),
    .capture_read_data       (capture_read_data)
  );

  // SUMMER
  dpd_summer u_summer (
    .clk               (clk_dsp),
    .rst_n             (dsp_rst_n),
    .con_data          (con_data),
    .con_sync          (con_sync),
    .sample_valid      (sample_valid),
    .sample_symbol     (sample_symbol),
    .word              (word),
    .word_valid        (word_valid),
    .word_symbol_start (word_symbol_start),
    .con_sync_mismatch (con_sync_mismatch)
  );

  // CONVERTER FIFO
  dpd_converter_fifo u_converter_fifo (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .write_valid (word_valid),
    .write_data  (word),
    .overflow    (fifo_overflow),
    .underflow   (fifo_underflow),
    .level       (fifo_level),
    .clk_dac     (clk_dac),
    .rst_dac_n   (rst_dac_n),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .scan_mode   (scan_mode)
  );

  // CAPTURES
  dpd_tx_capture u_tx_capture (
    .clk             (clk_dsp),
    .rst_n           (dsp_rst_n),
    .word            (word),
    .word_valid      (word_valid),
    .capture_trigger (capture_trigger),
    .capture_chain   (capture_chain),
    .capture_done    (tx_capture_done),
    .read_request    (capture_read & ~capture_read_obs),
    .read_index      (capture_read_index),
    .read_valid      (tx_read_valid),
    .read_data       (tx_read_data)
  );

  dpd_obs_capture u_obs_capture (
    .clk_dsp         (clk_dsp),
    .rst_dsp_n       (rst_dsp_n),
    .dsp_rst_n       (dsp_rst_n),
    .capture_trigger (capture_trigger),
    .capture_delay   (capture_delay),
    .capture_done    (obs_capture_done),
    .capture_aborted (obs_capture_aborted),
    .read_request    (capture_read & capture_read_obs),
    .read_index      (capture_read_index),
    .read_valid      (obs_read_valid),
    .read_data       (obs_read_data),
    .clk_obs         (clk_obs),
    .rst_obs_n       (rst_obs_n),
    .obs_data        (obs_data),
    .obs_valid       (obs_valid),
    .scan_mode       (scan_mode)
  );

  // Both read data registers are zero outside their own valid cycle.
  assign capture_read_valid = tx_read_valid | obs_read_valid;
  assign capture_read_data = tx_read_data | obs_read_data;

  // PASS-THROUGH
  dpd_passthrough u_passthrough (
    .clk    (clk_dsp),
    .rx_in  (rx_in),
    .rx_out (rx_out)
  );

endmodule
