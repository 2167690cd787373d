// Chain input registers, group phase tracking and the broadcast to the slices.
module dpd_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] ch_data,
  input  logic        ch_sync,
  output logic [47:0] smp_data,
  output logic        smp_sync,
  output logic [3:0]  slice_rst_n,
  output logic        symbol_start,     // port cycle T plus 1
  output logic        sync_misplaced,
  output logic        sync_seen,
  output logic        sample_valid,     // complete group, T plus 5
  output logic        sample_symbol
);

  logic [47:0] data_reg;
  logic        sync_reg;
  logic [1:0]  data_phase;
  logic [1:0]  broadcast_phase;
  logic        group_symbol;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    data_reg <= ch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_reg <= 1'b0;
    end else begin
      sync_reg <= ch_sync;
    end
  end

  // GROUP PHASE
  assign data_phase = sync_reg ? 2'd0 : broadcast_phase + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_phase <= 2'd3;
      sync_seen <= 1'b0;
    end else begin
      broadcast_phase <= data_phase;
      sync_seen <= sync_seen | sync_reg;
    end
  end

  assign symbol_start = sync_reg;
  assign sync_misplaced = sync_reg & sync_seen & (broadcast_phase != 2'd3);

  // BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    smp_data <= data_reg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_sync <= 1'b0;
    end else begin
      smp_sync <= (sync_seen | sync_reg) & (data_phase == 2'd0);
    end
  end

  // Each slice gets its own copy of the reset register, placed at its north edge.
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n}};
  end

  // COMPLETE GROUP MARKER
  always_ff @(posedge clk) begin
    if (data_phase == 2'd0) begin
      group_symbol <= sync_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_symbol <= 1'b0;
    end else begin
      sample_valid <= sync_seen & (data_phase == 2'd3);
      sample_symbol <= sync_seen & (data_phase == 2'd3) & group_symbol;
    end
  end

endmodule
