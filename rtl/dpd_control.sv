// Control block: AHB-Lite slave, register bank, sequencer and slice bus master.
module dpd_control
  import dpd_pkg::*;
(
  // FABRIC DOMAIN
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  // DSP DOMAIN
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        symbol_start,
  input  logic        sync_misplaced,
  input  logic        sync_seen,
  output logic [3:0]  seq_load,
  output logic [5:0]  seq_cfg_index  [4],
  output logic [5:0]  seq_coef_index [4],
  output logic        seq_swap,
  output logic [3:0]  seq_enable,
  input  logic [3:0]  seq_ready,
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic        cfg_space,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_done,
  input  logic [31:0] cfg_rdata [4],
  output logic [3:0]  gate_enable,
  input  logic        con_sync_mismatch,
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic [3:0]  fifo_level,
  input  logic        fifo_write_symbol_start,
  output logic        capture_trigger,
  output logic [2:0]  capture_chain,
  output logic [15:0] capture_delay,
  input  logic        tx_capture_done,
  input  logic        obs_capture_done,
  input  logic        obs_capture_aborted,
  output logic        capture_read,
  output logic        capture_read_obs,
  output logic [9:0]  capture_read_index,
  input  logic        capture_read_valid,
  input  logic [23:0] capture_read_data
);

  // HANDSHAKE
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  // HELD ACCESS
  logic [14:2] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        slice_access;
  logic        slice_access_done;
  logic [31:0] slice_access_rdata;
  logic [3:0]  access_pending;

  // SEQUENCER
  logic [3:0]  slice_enable;
  logic        command_load;
  logic        command_arm;
  logic [5:0]  next_config [4];
  logic [5:0]  next_coef   [4];
  logic [3:0]  slice_ready;
  logic        swap_wanted;
  logic        late_swap;
  logic        capture_busy;
  logic        tx_done;
  logic        obs_done;
  logic        arm_while_busy;
  logic [3:0]  trigger_level;
  logic [3:0]  gate_ready;

  // FABRIC SIDE
  dpd_ahb_slave u_ahb_slave (
    .clk             (clk_fab),
    .rst_n           (fab_rst_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .dsp_rst_n       (dsp_rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // REGISTER BANK
  dpd_registers u_registers (
    .clk                     (clk_dsp),
    .rst_n                   (dsp_rst_n),
    .fab_rst_n               (fab_rst_n),
    .request                 (request),
    .request_address         (request_address),
    .request_write           (request_write),
    .request_wdata           (request_wdata),
    .acknowledge             (acknowledge),
    .response_error          (response_error),
    .response_rdata          (response_rdata),
    .access_address          (access_address),
    .access_write            (access_write),
    .access_wdata            (access_wdata),
    .slice_access            (slice_access),
    .slice_access_done       (slice_access_done),
    .slice_access_rdata      (slice_access_rdata),
    .capture_read            (capture_read),
    .capture_read_valid      (capture_read_valid),
    .capture_read_data       (capture_read_data),
    .slice_enable            (slice_enable),
    .command_load            (command_load),
    .command_arm             (command_arm),
    .next_config             (next_config),
    .next_coef               (next_coef),
    .capture_chain           (capture_chain),
    .capture_delay           (capture_delay),
    .slice_ready             (slice_ready),
    .swap_wanted             (swap_wanted),
    .capture_busy            (capture_busy),
    .tx_done                 (tx_done),
    .obs_done                (obs_done),
    .trigger_level           (trigger_level),
    .gate_open               (gate_enable),
    .seq_swap                (seq_swap),
    .symbol_start            (symbol_start),
    .sync_seen               (sync_seen),
    .fifo_write_symbol_start (fifo_write_symbol_start),
    .sync_misplaced          (sync_misplaced),
    .late_swap               (late_swap),
    .fifo_overflow           (fifo_overflow),
    .fifo_underflow          (fifo_underflow),
    .con_sync_mismatch       (con_sync_mismatch),
    .arm_while_busy          (arm_while_busy),
    .obs_aborted             (obs_capture_aborted)
  );

  // Capture window reads and slice writes take the held access registers as they are
  assign capture_read_obs = access_address[12];
  assign capture_read_index = access_address[11:2];
  assign cfg_write = access_write;
  assign cfg_wdata = access_wdata;

  // SEQUENCER
  dpd_sequencer u_sequencer (
    .clk              (clk_dsp),
    .rst_n            (dsp_rst_n),
    .slice_enable     (slice_enable),
    .command_load     (command_load),
    .command_arm      (command_arm),
    .next_config      (next_config),
    .next_coef        (next_coef),
    .slice_ready      (slice_ready),
    .swap_wanted      (swap_wanted),
    .late_swap        (late_swap),
    .capture_busy     (capture_busy),
    .tx_done          (tx_done),
    .obs_done         (obs_done),
    .arm_while_busy   (arm_while_busy),
    .trigger_level    (trigger_level),
    .symbol_start     (symbol_start),
    .seq_load         (seq_load),
    .seq_cfg_index    (seq_cfg_index),
    .seq_coef_index   (seq_coef_index),
    .seq_swap         (seq_swap),
    .seq_enable       (seq_enable),
    .seq_ready        (seq_ready),
    .access_pending   (access_pending),
    .gate_enable      (gate_enable),
    .gate_ready       (gate_ready),
    .fifo_level       (fifo_level),
    .capture_trigger  (capture_trigger),
    .tx_capture_done  (tx_capture_done),
    .obs_capture_done (obs_capture_done)
  );

  // SLICE BUS
  dpd_config_master u_config_master (
    .clk        (clk_dsp),
    .rst_n      (dsp_rst_n),
    .start      (slice_access),
    .address    (access_address),
    .pending    (access_pending),
    .gate_ready (gate_ready),
    .done       (slice_access_done),
    .rdata      (slice_access_rdata),
    .cfg_valid  (cfg_valid),
    .cfg_space  (cfg_space),
    .cfg_addr   (cfg_addr),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata)
  );

endmodule
