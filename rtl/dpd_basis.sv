// Odd-order basis values of each sample and their delay line.
module dpd_basis
  import dpd_pkg::*;
(
  input  logic               clk,
  input  logic [31:0]        beam,         // y
  input  logic [31:0]        power,        // y.I^2 + y.Q^2
  input  logic               hold_load,
  input  logic               cube_load,
  input  logic               line_shift,
  output logic [31:0]        beam_hold,
  output logic [96*TAPS-1:0] basis_line    // tap m in bits 96m+95..96m: b1, b3, b5 from the bottom
);

  // LEVELS
  // One register feeds the multipliers, first with m2, then with m4 = m2*m2
  logic [20:0] power_round;
  logic [19:0] square_round;
  logic [14:0] square_level;
  logic [14:0] fourth_level;
  logic [14:0] level;
  logic [29:0] square_product;

  assign power_round = 21'((power + 32'd1024) >> 11);
  assign square_round = 20'((31'(square_product) + 31'd1024) >> 11);
  assign square_level = |power_round[20:15] ? 15'h7fff : power_round[14:0];
  assign fourth_level = |square_round[19:15] ? 15'h7fff : square_round[14:0];

  always_ff @(posedge clk) begin
    level <= cube_load ? fourth_level : square_level;
  end

  always_ff @(posedge clk) begin
    square_product <= level * level;
  end

  // BEAM HOLD
  always_ff @(posedge clk) begin
    if (hold_load) begin
      beam_hold <= beam;
    end
  end

  // ODD ORDERS
  // The same products give b3 (times m2) and two cycles later b5 (times m4)
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic signed [15:0] level_signed;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [31:0]        odd_next;
  logic [31:0]        cube;

  assign hold_i = beam_hold[15:0];
  assign hold_q = beam_hold[31:16];
  assign level_signed = {1'b0, level};

  always_ff @(posedge clk) begin
    product_i <= hold_i * level_signed;
    product_q <= hold_q * level_signed;
  end

  assign odd_next = {saturate16((40'(product_q) + 40'sd1024) >>> 11),
                     saturate16((40'(product_i) + 40'sd1024) >>> 11)};

  always_ff @(posedge clk) begin
    if (cube_load) begin
      cube <= odd_next;
    end
  end

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (line_shift) begin
      basis_line <= {basis_line[96*TAPS-97:0], odd_next, cube, beam_hold};
    end
  end

endmodule
