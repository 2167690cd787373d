// Summer of the four slice contributions, with output rounding and word assembly.
module dpd_summer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  con_data [4],
  input  logic [3:0]   con_sync,
  input  logic         sample_valid,        // complete group, T plus 5
  input  logic         sample_symbol,
  output logic [191:0] word,
  output logic         word_valid,          // T plus 34
  output logic         word_symbol_start,
  output logic         con_sync_mismatch
);

  // Marker taps, counted from the register after sample_valid (T plus 6).
  localparam int MARKER_CHECK = 22;
  localparam int MARKER_WRITE = 28;

  logic [63:0]        con_reg [4];
  logic [3:0]         con_sync_reg;
  logic signed [16:0] pair_sum [2][4];
  logic signed [17:0] total [4];
  logic [47:0]        rounded;
  logic [MARKER_WRITE:0] marker_valid;
  logic [MARKER_WRITE:0] marker_symbol;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    con_reg <= con_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      con_sync_reg <= 4'b0;
    end else begin
      con_sync_reg <= con_sync;
    end
  end

  // PAIR SUMS
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      pair_sum[0][part] <= signed'(con_reg[0][16*part +: 16]) + signed'(con_reg[1][16*part +: 16]);
      pair_sum[1][part] <= signed'(con_reg[2][16*part +: 16]) + signed'(con_reg[3][16*part +: 16]);
    end
  end

  // TOTAL WITH ROUNDING BIAS
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      total[part] <= pair_sum[0][part] + pair_sum[1][part] + 18'sd2;
    end
  end

  // SATURATION TO 12 BITS
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      if (total[part][17:13] == 5'b00000 || total[part][17:13] == 5'b11111) begin
        rounded[12*part +: 12] = total[part][13:2];
      end else if (total[part][17]) begin
        rounded[12*part +: 12] = 12'h800;
      end else begin
        rounded[12*part +: 12] = 12'h7ff;
      end
    end
  end

  // WORD ASSEMBLY
  // Chain pairs enter at the top and leave as a whole word after four cycles.
  always_ff @(posedge clk) begin
    word <= {rounded, word[191:48]};
  end

  // GROUP MARKER DELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= '0;
      marker_symbol <= '0;
    end else begin
      marker_valid <= {marker_valid[MARKER_WRITE-1:0], sample_valid};
      marker_symbol <= {marker_symbol[MARKER_WRITE-1:0], sample_symbol};
    end
  end

  assign word_valid = marker_valid[MARKER_WRITE];
  assign word_symbol_start = marker_symbol[MARKER_WRITE];

  // CON_SYNC CHECK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      con_sync_mismatch <= 1'b0;
    end else begin
      con_sync_mismatch <= (|con_sync_reg) & ~marker_valid[MARKER_CHECK];
    end
  end

endmodule
