// Precoding of the corrected beam onto the eight chains, two chains a cycle.
module dpd_precoder
  import dpd_pkg::saturate16;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         column_swap,
  input  logic [159:0] shadow_column,      // p[0..7]
  input  logic [31:0]  corrected,          // z
  input  logic [3:0]   select_pair,        // one-hot chain pair
  input  logic [3:0]   output_pair,        // one-hot chain pair of a live sample
  output logic [63:0]  contribution,
  output logic         contribution_sync
);

  // ACTIVE COLUMN
  logic [159:0] active_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_column <= '0;
    end else if (column_swap) begin
      active_column <= shadow_column;
    end
  end

  // OPERAND REGISTER
  logic [39:0] column_choice [4];
  logic [39:0] column_operand;

  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    assign column_choice[pair] = select_pair[pair] ? active_column[40*pair +: 40] : '0;
  end

  always_ff @(posedge clk) begin
    column_operand <= column_choice[0] | column_choice[1] | column_choice[2] | column_choice[3];
  end

  // CHAIN PRODUCTS
  // The rounding half of rnd(v, 8) is added in the product tree
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;
  logic [31:0]        chain_value [2];

  assign corrected_i = corrected[15:0];
  assign corrected_q = corrected[31:16];

  for (genvar chain = 0; chain < 2; chain++) begin : gen_chain
    logic signed [9:0]  entry_i;
    logic signed [9:0]  entry_q;
    logic signed [26:0] product_i;
    logic signed [26:0] product_q;

    assign entry_i = column_operand[20*chain +: 10];
    assign entry_q = column_operand[20*chain+10 +: 10];

    always_ff @(posedge clk) begin
      product_i <= corrected_i * entry_i - corrected_q * entry_q + 27'sd128;
      product_q <= corrected_i * entry_q + corrected_q * entry_i + 27'sd128;
    end

    assign chain_value[chain] = {saturate16(40'(product_q >>> 8)), saturate16(40'(product_i >>> 8))};
  end

  // CONTRIBUTION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contribution <= '0;
      contribution_sync <= 1'b0;
    end else begin
      contribution <= |output_pair ? {chain_value[1], chain_value[0]} : '0;
      contribution_sync <= output_pair[0];
    end
  end

endmodule
