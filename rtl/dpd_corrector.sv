// Memory polynomial and coupling terms of one sample, accumulated over its four cycles.
module dpd_corrector
  import dpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               coef_swap,
  input  logic [96*TAPS-1:0] shadow_terms,        // coefficient entries 0 to 3*TAPS-1
  input  logic [96*TAPS-1:0] basis_line,          // entry j of the set pairs with bits 32j+31..32j
  input  logic [95:0]        coupling,            // u[0..2]
  input  logic [38:0]        peer_envelope,       // env_in register
  // With TAPS = 2 no term falls in slot 2
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         select_slot,         // one-hot cycle of the sample
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               accumulate_first,
  input  logic               accumulate_coupling,
  input  logic               corrected_load,
  output logic [31:0]        corrected            // z, I in 15:0 and Q in 31:16
);

  // Each unit takes one term a cycle: basis terms in slots 0 to 2 and the
  // coupling term of beam r in slot 3 of unit r.
  localparam int UNITS = (3 * TAPS + 6) / 4;
  localparam int TERMS = 3 * TAPS;
  localparam int ACC_BITS = 38;

  // ACTIVE COEFFICIENTS
  logic [96*TAPS-1:0] active_terms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_terms <= '0;
    end else if (coef_swap) begin
      active_terms <= shadow_terms;
    end
  end

  // MULTIPLY-ACCUMULATE UNITS
  logic signed [ACC_BITS-1:0] accumulator_i [UNITS];
  logic signed [ACC_BITS-1:0] accumulator_q [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_unit
    localparam logic signed [ACC_BITS-1:0] START = (unit == 0) ? ACC_BITS'(8192) : '0;

    logic [31:0] coef_choice [4];
    logic [31:0] data_choice [4];
    logic [31:0] coef_operand;
    logic [31:0] data_operand;

    for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
      localparam int TERM = unit + slot * UNITS;

      if (TERM < TERMS) begin : gen_term
        assign coef_choice[slot] = select_slot[slot] ? active_terms[32*TERM +: 32] : '0;
        assign data_choice[slot] = select_slot[slot] ? basis_line[32*TERM +: 32] : '0;
      end else begin : gen_idle
        assign coef_choice[slot] = '0;
        assign data_choice[slot] = '0;
      end
    end

    // The envelope enters as a real value, I = e and Q = 0
    if (unit < 3) begin : gen_coupling
      assign coef_choice[3] = select_slot[3] ? coupling[32*unit +: 32] : '0;
      assign data_choice[3] = select_slot[3] ? {19'd0, peer_envelope[13*unit +: 13]} : '0;
    end else begin : gen_spare
      assign coef_choice[3] = '0;
      assign data_choice[3] = '0;
    end

    // OPERANDS
    always_ff @(posedge clk) begin
      coef_operand <= coef_choice[0] | coef_choice[1] | coef_choice[2] | coef_choice[3];
      data_operand <= data_choice[0] | data_choice[1] | data_choice[2] | data_choice[3];
    end

    // PRODUCTS
    logic signed [15:0] coef_i;
    logic signed [15:0] coef_q;
    logic signed [15:0] data_i;
    logic signed [15:0] data_q;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    assign coef_i = coef_operand[15:0];
    assign coef_q = coef_operand[31:16];
    assign data_i = data_operand[15:0];
    assign data_q = data_operand[31:16];

    always_ff @(posedge clk) begin
      product_ii <= coef_i * data_i;
      product_qq <= coef_q * data_q;
      product_iq <= coef_i * data_q;
      product_qi <= coef_q * data_i;
    end

    // ACCUMULATION
    // A coupling product u*e carries 19 fraction bits, six fewer than a basis product
    logic signed [ACC_BITS-1:0] scaled_ii;
    logic signed [ACC_BITS-1:0] scaled_qq;
    logic signed [ACC_BITS-1:0] scaled_iq;
    logic signed [ACC_BITS-1:0] scaled_qi;
    logic signed [ACC_BITS-1:0] base_i;
    logic signed [ACC_BITS-1:0] base_q;

    assign scaled_ii = accumulate_coupling ? ACC_BITS'(product_ii) <<< 6 : ACC_BITS'(product_ii);
    assign scaled_qq = accumulate_coupling ? ACC_BITS'(product_qq) <<< 6 : ACC_BITS'(product_qq);
    assign scaled_iq = accumulate_coupling ? ACC_BITS'(product_iq) <<< 6 : ACC_BITS'(product_iq);
    assign scaled_qi = accumulate_coupling ? ACC_BITS'(product_qi) <<< 6 : ACC_BITS'(product_qi);
    assign base_i = accumulate_first ? START : accumulator_i[unit];
    assign base_q = accumulate_first ? START : accumulator_q[unit];

    always_ff @(posedge clk) begin
      accumulator_i[unit] <= base_i + scaled_ii - scaled_qq;
      accumulator_q[unit] <= base_q + scaled_iq + scaled_qi;
    end
  end

  // SUM OF UNITS
  // Unit 0 started from 8192, the rounding half of rnd(acc, 14)
  logic signed [ACC_BITS-1:0] total_i;
  logic signed [ACC_BITS-1:0] total_q;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      total_i = total_i + accumulator_i[unit];
      total_q = total_q + accumulator_q[unit];
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // CORRECTED SAMPLE
  always_ff @(posedge clk) begin
    if (corrected_load) begin
      corrected <= {saturate16(40'(sum_q >>> 14)), saturate16(40'(sum_i >>> 14))};
    end
  end

endmodule
