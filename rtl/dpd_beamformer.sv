// Beam of the eight chains weighted by the slice's active configuration.
module dpd_beamformer
  import dpd_pkg::saturate16;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [47:0]  chain_pair,       // chains 2p and 2p+1 in the smp_data format
  input  logic [1:0]   pair_index,       // p
  input  logic         weight_swap,      // first pair of the swap sample
  input  logic [159:0] shadow_weights,
  input  logic         beam_load,
  output logic [31:0]  beam              // y, I in 15:0 and Q in 31:16
);

  // ACTIVE WEIGHTS
  logic [159:0] active_weights;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_weights <= '0;
    end else if (weight_swap) begin
      active_weights <= shadow_weights;
    end
  end

  // OPERAND REGISTERS
  logic [47:0] chain_operand;
  logic [39:0] weight_operand;
  logic        first_operand;

  // The active copy changes at the same edge, so the swap sample's first pair
  // takes its weights straight from the shadow.
  always_ff @(posedge clk) begin
    chain_operand <= chain_pair;
    weight_operand <= weight_swap ? shadow_weights[39:0] : active_weights[40*pair_index +: 40];
    first_operand <= pair_index == 2'd0;
  end

  // CHAIN PRODUCTS
  logic signed [22:0] product_i [2];
  logic signed [22:0] product_q [2];
  logic               first_product;

  for (genvar chain = 0; chain < 2; chain++) begin : gen_chain
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [9:0]  weight_i;
    logic signed [9:0]  weight_q;

    assign sample_i = chain_operand[24*chain +: 12];
    assign sample_q = chain_operand[24*chain+12 +: 12];
    assign weight_i = weight_operand[20*chain +: 10];
    assign weight_q = weight_operand[20*chain+10 +: 10];

    always_ff @(posedge clk) begin
      product_i[chain] <= sample_i * weight_i - sample_q * weight_q;
      product_q[chain] <= sample_i * weight_q + sample_q * weight_i;
    end
  end

  always_ff @(posedge clk) begin
    first_product <= first_operand;
  end

  // ACCUMULATION
  // The first pair starts from 128, the rounding half of rnd(acc, 8)
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic signed [25:0] base_i;
  logic signed [25:0] base_q;

  assign base_i = first_product ? 26'sd128 : sum_i;
  assign base_q = first_product ? 26'sd128 : sum_q;

  always_ff @(posedge clk) begin
    sum_i <= base_i + 26'(product_i[0]) + 26'(product_i[1]);
    sum_q <= base_q + 26'(product_q[0]) + 26'(product_q[1]);
  end

  // BEAM REGISTER
  always_ff @(posedge clk) begin
    if (beam_load) begin
      beam <= {saturate16(40'(sum_q >>> 8)), saturate16(40'(sum_i >>> 8))};
    end
  end

endmodule
