// Port shell of the hardened slice, for shift runs of the tile's own chains.
module dpd_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] smp_data,
  input  logic        smp_sync,
  output logic [12:0] env_out,
  input  logic [38:0] env_in,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_space,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic        seq_load,
  input  logic [5:0]  seq_cfg_index,
  input  logic [5:0]  seq_coef_index,
  input  logic        seq_swap,
  input  logic        seq_enable,
  output logic        seq_ready,
  output logic [63:0] con_data,
  output logic        con_sync,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign env_out = '0;
  assign cfg_done = 1'b0;
  assign cfg_rdata = '0;
  assign seq_ready = 1'b0;
  assign con_data = '0;
  assign con_sync = 1'b0;
  assign scan_out = '0;

endmodule
