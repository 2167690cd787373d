// Observation capture written on clk_obs and read on clk_dsp.
module dpd_obs_capture (
  // CLK_DSP SIDE
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,            // pin, asynchronous
  input  logic        dsp_rst_n,            // synchronized clk_dsp reset
  input  logic        capture_trigger,
  input  logic [15:0] capture_delay,
  output logic        capture_done,
  output logic        capture_aborted,
  input  logic        read_request,
  input  logic [9:0]  read_index,
  output logic        read_valid,
  output logic [23:0] read_data,
  // CLK_OBS SIDE
  input  logic        clk_obs,
  input  logic        rst_obs_n,            // pin, asynchronous
  input  logic [23:0] obs_data,
  input  logic        obs_valid,
  // TEST
  input  logic        scan_mode
);

  logic        both_rst_n;
  logic        obs_rst_n;
  logic        obs_dsp_rst_n;
  logic        obs_reset_seen_n;
  logic        trigger_toggle;
  logic [15:0] delay;
  logic        busy;
  logic        done_pulse;
  logic        trigger_pulse;
  logic        done_toggle;
  logic [23:0] obs_data_reg;
  logic        obs_valid_reg;
  logic        waiting;
  logic [15:0] wait_count;
  logic        capturing;
  logic [9:0]  sample_index;
  logic        write_sample;
  logic [3:0]  write_enable;
  logic [63:0] write_mask;
  logic        read_pending;
  logic [1:0]  read_macro;
  logic [6:0]  read_address;
  logic        read_odd;
  logic        data_pending;
  logic [1:0]  data_macro;
  logic        data_odd;
  logic [3:0]  read_enable;
  logic [63:0] ram_read [4];

  // RESETS
  assign both_rst_n = rst_obs_n & rst_dsp_n;

  dpd_reset_sync u_obs_reset_sync (
    .clk       (clk_obs),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (obs_rst_n)
  );

  // The done toggle clears only with the clk_dsp reset, so rst_obs_n alone never looks like a finished capture.
  dpd_reset_sync u_obs_dsp_reset_sync (
    .clk       (clk_obs),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n (obs_dsp_rst_n)
  );

  dpd_sync u_obs_reset_seen_sync (
    .clk (clk_dsp),
    .d   (obs_rst_n),
    .q   (obs_reset_seen_n)
  );

  // TRIGGER AND DONE IN CLK_DSP
  // A trigger while the write side is in reset is abandoned at once and never sent.
  always_ff @(posedge clk_dsp) begin
    if (capture_trigger) begin
      delay <= capture_delay;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      trigger_toggle <= 1'b0;
      busy <= 1'b0;
      capture_done <= 1'b0;
      capture_aborted <= 1'b0;
    end else begin
      if (capture_trigger && obs_reset_seen_n) begin
        trigger_toggle <= ~trigger_toggle;
      end
      if (capture_trigger) begin
        busy <= obs_reset_seen_n;
      end else begin
        busy <= busy & obs_reset_seen_n & ~done_pulse;
      end
      capture_done <= (busy & (done_pulse | ~obs_reset_seen_n)) | (capture_trigger & ~obs_reset_seen_n);
      capture_aborted <= (busy | capture_trigger) & ~obs_reset_seen_n;
    end
  end

  dpd_toggle_sync u_done_sync (
    .clk    (clk_dsp),
    .rst_n  (dsp_rst_n),
    .toggle (done_toggle),
    .pulse  (done_pulse)
  );

  // TRIGGER IN CLK_OBS
  dpd_toggle_sync u_trigger_sync (
    .clk    (clk_obs),
    .rst_n  (obs_rst_n),
    .toggle (trigger_toggle),
    .pulse  (trigger_pulse)
  );

  // PORT REGISTERS
  always_ff @(posedge clk_obs) begin
    obs_data_reg <= obs_data;
  end

  always_ff @(posedge clk_obs) begin
    if (!obs_rst_n) begin
      obs_valid_reg <= 1'b0;
    end else begin
      obs_valid_reg <= obs_valid;
    end
  end

  // DELAY AND CAPTURE
  // The delay value is held in clk_dsp since the trigger, so it is stable here.
  always_ff @(posedge clk_obs) begin
    if (!obs_rst_n) begin
      waiting <= 1'b0;
      wait_count <= 16'd0;
      capturing <= 1'b0;
      sample_index <= 10'd0;
    end else if (trigger_pulse) begin
      waiting <= 1'b1;
      wait_count <= delay;
    end else if (waiting) begin
      if (wait_count == 16'd0) begin
        waiting <= 1'b0;
        capturing <= 1'b1;
      end else begin
        wait_count <= wait_count - 16'd1;
      end
    end else if (write_sample) begin
      capturing <= sample_index != 10'd1023;
      sample_index <= sample_index + 10'd1;
    end
  end

  always_ff @(posedge clk_obs) begin
    if (!obs_dsp_rst_n) begin
      done_toggle <= 1'b0;
    end else if (obs_rst_n && write_sample && sample_index == 10'd1023) begin
      done_toggle <= ~done_toggle;
    end
  end

  // MACRO WRITES
  assign write_sample = capturing & obs_valid_reg;
  assign write_mask = sample_index[0] ? {8'd0, 24'hffffff, 32'd0} : {40'd0, 24'hffffff};

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      write_enable[macro] = write_sample & (sample_index[9:8] == macro[1:0]);
    end
  end

  // READ REQUEST
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      read_pending <= 1'b0;
      data_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      data_pending <= read_pending;
      read_valid <= data_pending;
    end
  end

  always_ff @(posedge clk_dsp) begin
    read_macro <= read_index[9:8];
    read_address <= read_index[7:1];
    read_odd <= read_index[0];
    data_macro <= read_macro;
    data_odd <= read_odd;
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      read_enable[macro] = read_pending & (read_macro == macro[1:0]);
    end
  end

  // MACROS
  dpd_regfile_128x64 u_ram_0 (
    .wclk      (clk_obs),
    .wen_in    (write_enable[0]),
    .waddr_in  (sample_index[7:1]),
    .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
    .wmask_in  (write_mask),
    .rclk      (clk_dsp),
    .ren_in    (read_enable[0]),
    .raddr_in  (read_address),
    .rdata_out (ram_read[0])
  );

  dpd_regfile_128x64 u_ram_1 (
    .wclk      (clk_obs),
    .wen_in    (write_enable[1]),
    .waddr_in  (sample_index[7:1]),
    .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
    .wmask_in  (write_mask),
    .rclk      (clk_dsp),
    .ren_in    (read_enable[1]),
    .raddr_in  (read_address),
    .rdata_out (ram_read[1])
  );

  dpd_regfile_128x64 u_ram_2 (
    .wclk      (clk_obs),
    .wen_in    (write_enable[2]),
    .waddr_in  (sample_index[7:1]),
    .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
    .wmask_in  (write_mask),
    .rclk      (clk_dsp),
    .ren_in    (read_enable[2]),
    .raddr_in  (read_address),
    .rdata_out (ram_read[2])
  );

  dpd_regfile_128x64 u_ram_3 (
    .wclk      (clk_obs),
    .wen_in    (write_enable[3]),
    .waddr_in  (sample_index[7:1]),
    .wdata_in  ({8'd0, obs_data_reg, 8'd0, obs_data_reg}),
    .wmask_in  (write_mask),
    .rclk      (clk_dsp),
    .ren_in    (read_enable[3]),
    .raddr_in  (read_address),
    .rdata_out (ram_read[3])
  );

  // READ DATA
  always_ff @(posedge clk_dsp) begin
    if (data_pending) begin
      read_data <= data_odd ? ram_read[data_macro][55:32] : ram_read[data_macro][23:0];
    end else begin
      read_data <= 24'd0;
    end
  end

endmodule
