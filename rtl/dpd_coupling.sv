// Coupling products u[r] = c[r]*y for the three other beams, one a cycle.
module dpd_coupling
  import dpd_pkg::saturate16;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coef_swap,
  input  logic [95:0] shadow_coupling,  // c[0..2]
  input  logic [31:0] beam_hold,        // y
  input  logic [2:0]  select_term,      // one-hot r, bit 0 also takes y
  input  logic [2:0]  result_load,      // one-hot r
  output logic [95:0] coupling          // u[0..2]
);

  // ACTIVE COEFFICIENTS
  logic [95:0] active_coupling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_coupling <= '0;
    end else if (coef_swap) begin
      active_coupling <= shadow_coupling;
    end
  end

  // OPERAND REGISTERS
  logic [31:0] coef_operand;
  logic [31:0] beam_operand;

  always_ff @(posedge clk) begin
    if (select_term[1]) begin
      coef_operand <= active_coupling[63:32];
    end else if (select_term[2]) begin
      coef_operand <= active_coupling[95:64];
    end else begin
      coef_operand <= active_coupling[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (select_term[0]) begin
      beam_operand <= beam_hold;
    end
  end

  // PRODUCTS
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic signed [15:0] beam_i;
  logic signed [15:0] beam_q;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  assign coef_i = coef_operand[15:0];
  assign coef_q = coef_operand[31:16];
  assign beam_i = beam_operand[15:0];
  assign beam_q = beam_operand[31:16];

  always_ff @(posedge clk) begin
    product_ii <= coef_i * beam_i;
    product_qq <= coef_q * beam_q;
    product_iq <= coef_i * beam_q;
    product_qi <= coef_q * beam_i;
  end

  // ROUNDING
  logic signed [33:0] round_i;
  logic signed [33:0] round_q;
  logic [31:0]        term;

  assign round_i = 34'(product_ii) - 34'(product_qq) + 34'sd8192;
  assign round_q = 34'(product_iq) + 34'(product_qi) + 34'sd8192;
  assign term = {saturate16(40'(round_q >>> 14)), saturate16(40'(round_i >>> 14))};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (result_load[index]) begin
        coupling[32*index +: 32] <= term;
      end
    end
  end

endmodule
