// One beam of the tile: beamformer, corrector, precoder and configuration store.
module dpd_slice
  import dpd_pkg::*;
(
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
  // Scan chains are stitched in the layout, so scan_en and scan_in stay open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // INPUT REGISTERS
  // The port reset is registered once more to drive the slice's own reset tree
  logic        reset_n;
  logic [47:0] smp_data_reg;
  logic        smp_sync_reg;
  logic [38:0] env_in_reg;
  logic        cfg_valid_reg;
  logic        cfg_write_reg;
  logic        cfg_space_reg;
  logic [9:0]  cfg_addr_reg;
  logic [31:0] cfg_wdata_reg;
  logic        seq_load_reg;
  logic [5:0]  seq_cfg_index_reg;
  logic [5:0]  seq_coef_index_reg;
  logic        seq_swap_reg;
  logic        seq_enable_reg;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_sync_reg <= 1'b0;
      cfg_valid_reg <= 1'b0;
      seq_load_reg <= 1'b0;
      seq_swap_reg <= 1'b0;
      seq_enable_reg <= 1'b0;
    end else begin
      smp_sync_reg <= smp_sync;
      cfg_valid_reg <= cfg_valid;
      seq_load_reg <= seq_load;
      seq_swap_reg <= seq_swap;
      seq_enable_reg <= seq_enable;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_reg <= smp_data;
    env_in_reg <= env_in;
    cfg_write_reg <= cfg_write;
    cfg_space_reg <= cfg_space;
    cfg_addr_reg <= cfg_addr;
    cfg_wdata_reg <= cfg_wdata;
    seq_cfg_index_reg <= seq_cfg_index;
    seq_coef_index_reg <= seq_coef_index;
  end

  // GROUP FRAMING
  // A sync restarts the phase, so a group cut short never reaches phase 3
  logic [1:0] pair_index;
  logic [1:0] pair_last;
  logic       framed;
  logic       pair_valid;
  logic       group_start;
  logic       sample_done;

  assign pair_index = smp_sync_reg ? 2'd0 : pair_last + 2'd1;
  assign pair_valid = smp_sync_reg | framed;
  assign group_start = pair_valid & (pair_index == 2'd0);
  assign sample_done = pair_valid & (pair_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_last <= 2'd3;
      framed <= 1'b0;
    end else begin
      pair_last <= pair_index;
      framed <= pair_valid;
    end
  end

  // SWAP AND LIVE
  // A disabled slice has dropped its shadow and takes no swap. A swap whose
  // group is dropped stays pending and goes with the next complete sample.
  logic swap_arrive;
  logic swap_pending;
  logic swap_group;
  logic enable_group;
  logic weight_swap;

  assign swap_arrive = seq_swap_reg & seq_enable_reg;
  assign weight_swap = group_start & (swap_arrive | swap_pending);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      swap_group <= 1'b0;
      enable_group <= 1'b0;
    end else begin
      swap_pending <= swap_arrive | (swap_pending & ~(sample_done & swap_group));
      if (group_start) begin
        swap_group <= swap_arrive | swap_pending;
        enable_group <= seq_enable_reg;
      end
    end
  end

  // SAMPLE SCHEDULE
  // sample_valid[k] is high in cycle S+k of a sample whose chains 0 and 1 were
  // at the port in cycle S. Complete samples are at least four cycles apart, so
  // a tag stage loaded once a sample holds it for the four cycles that follow.
  logic [22:5]  sample_valid;
  logic [4:0]   tag_load;
  logic [4:0]   tag_swap;
  logic [4:0]   tag_live;
  logic [27:22] live_valid;

  assign tag_load = {sample_valid[20], sample_valid[16], sample_valid[12], sample_valid[8], sample_done};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= '0;
      live_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[21:5], sample_done};
      live_valid <= {live_valid[26:22], sample_valid[21] & tag_live[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_swap <= '0;
      tag_live <= '0;
    end else begin
      if (tag_load[0]) begin
        tag_swap[0] <= swap_group;
        tag_live[0] <= enable_group & (swap_group | tag_live[0]);
      end
      for (int stage = 1; stage < 5; stage++) begin
        if (tag_load[stage]) begin
          tag_swap[stage] <= tag_swap[stage-1];
          tag_live[stage] <= tag_live[stage-1];
        end
      end
    end
  end

  // CONFIGURATION STORE
  logic [319:0] shadow_config;
  logic         column_swap;
  // Entries past 3*TAPS+2 of the fixed 16-entry set are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] shadow_coef;
  /* verilator lint_on UNUSEDSIGNAL */

  assign column_swap = sample_valid[21] & tag_swap[4];

  dpd_slice_store u_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_valid      (cfg_valid_reg),
    .cfg_write      (cfg_write_reg),
    .cfg_space      (cfg_space_reg),
    .cfg_addr       (cfg_addr_reg),
    .cfg_wdata      (cfg_wdata_reg),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .seq_load       (seq_load_reg),
    .seq_cfg_index  (seq_cfg_index_reg),
    .seq_coef_index (seq_coef_index_reg),
    .seq_enable     (seq_enable_reg),
    .swap_start     (swap_arrive),
    .swap_done      (column_swap),
    .seq_ready      (seq_ready),
    .shadow_config  (shadow_config),
    .shadow_coef    (shadow_coef)
  );

  // BEAMFORMER
  logic [31:0] beam;

  dpd_beamformer u_beamformer (
    .clk            (clk),
    .rst_n          (reset_n),
    .chain_pair     (smp_data_reg),
    .pair_index     (pair_index),
    .weight_swap    (weight_swap),
    .shadow_weights (shadow_config[159:0]),
    .beam_load      (sample_valid[7]),
    .beam           (beam)
  );

  // ENVELOPE
  logic [31:0] power;

  dpd_envelope u_envelope (
    .clk           (clk),
    .rst_n         (reset_n),
    .beam          (beam),
    .envelope_load (sample_valid[15]),
    .envelope_live (tag_live[2]),
    .power         (power),
    .envelope      (env_out)
  );

  // BASIS
  logic [31:0]        beam_hold;
  logic [96*TAPS-1:0] basis_line;

  dpd_basis u_basis (
    .clk        (clk),
    .beam       (beam),
    .power      (power),
    .hold_load  (sample_valid[10]),
    .cube_load  (sample_valid[12]),
    .line_shift (sample_valid[14]),
    .beam_hold  (beam_hold),
    .basis_line (basis_line)
  );

  // COUPLING
  logic [95:0] coupling;

  dpd_coupling u_coupling (
    .clk             (clk),
    .rst_n           (reset_n),
    .coef_swap       (sample_valid[12] & tag_swap[1]),
    .shadow_coupling (shadow_coef[96*TAPS +: 96]),
    .beam_hold       (beam_hold),
    .select_term     (sample_valid[15:13]),
    .result_load     (sample_valid[17:15]),
    .coupling        (coupling)
  );

  // CORRECTOR
  logic [31:0] corrected;

  dpd_corrector u_corrector (
    .clk                 (clk),
    .rst_n               (reset_n),
    .coef_swap           (sample_valid[14] & tag_swap[2]),
    .shadow_terms        (shadow_coef[96*TAPS-1:0]),
    .basis_line          (basis_line),
    .coupling            (coupling),
    .peer_envelope       (env_in_reg),
    .select_slot         (sample_valid[18:15]),
    .accumulate_first    (sample_valid[17]),
    .accumulate_coupling (sample_valid[20]),
    .corrected_load      (sample_valid[22]),
    .corrected           (corrected)
  );

  // PRECODER
  dpd_precoder u_precoder (
    .clk               (clk),
    .rst_n             (reset_n),
    .column_swap       (column_swap),
    .shadow_column     (shadow_config[319:160]),
    .corrected         (corrected),
    .select_pair       (live_valid[25:22]),
    .output_pair       (live_valid[27:24]),
    .contribution      (con_data),
    .contribution_sync (con_sync)
  );

  assign scan_out = '0;

endmodule
