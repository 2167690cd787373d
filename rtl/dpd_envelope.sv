// Beam power and envelope, floor(|y| / 8), by a pipelined integer square root.
module dpd_envelope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] beam,
  input  logic        envelope_load,
  input  logic        envelope_live,
  output logic [31:0] power,            // y.I^2 + y.Q^2
  output logic [12:0] envelope
);

  // SQUARES
  logic signed [15:0] beam_i;
  logic signed [15:0] beam_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;

  assign beam_i = beam[15:0];
  assign beam_q = beam[31:16];

  always_ff @(posedge clk) begin
    square_i <= 31'(beam_i * beam_i);
    square_q <= 31'(beam_q * beam_q);
  end

  always_ff @(posedge clk) begin
    power <= 32'(square_i) + 32'(square_q);
  end

  // SQUARE ROOT
  // The radicand is power[31:6], two bits a step from the top, one root bit a
  // step. A remainder never exceeds twice the root, so step k works on k+3 bits.
  localparam int STEPS = 13;

  for (genvar step = 0; step < STEPS; step++) begin : gen_step
    localparam int REST_BITS = 2 * (STEPS - 1 - step);
    localparam bit STAGE_END = (step % 2 == 0) && (step > 0) && (step < STEPS - 1);

    logic [step+2:0] partial;
    logic [step+1:0] trial;
    logic            fits;
    logic [step:0]   root_next;
    logic [step:0]   root;

    if (step == 0) begin : gen_top
      assign partial = {1'b0, power[31:30]};
      assign trial = 2'b01;
      assign root_next = fits;
    end else begin : gen_lower
      assign partial = {gen_step[step-1].gen_more.remainder,
                        gen_step[step-1].gen_more.rest[REST_BITS+1:REST_BITS]};
      assign trial = {gen_step[step-1].root, 2'b01};
      assign root_next = {gen_step[step-1].root, fits};
    end

    if (step < STEPS - 1) begin : gen_more
      logic [step+2:0]      difference;
      logic [step+1:0]      remainder_next;
      logic [REST_BITS-1:0] rest_next;
      logic [step+1:0]      remainder;
      logic [REST_BITS-1:0] rest;

      assign difference = partial - {1'b0, trial};
      assign fits = !difference[step+2];
      assign remainder_next = fits ? difference[step+1:0] : partial[step+1:0];

      if (step == 0) begin : gen_top_rest
        assign rest_next = power[29:6];
      end else begin : gen_lower_rest
        assign rest_next = gen_step[step-1].gen_more.rest[REST_BITS-1:0];
      end

      if (STAGE_END) begin : gen_stage
        always_ff @(posedge clk) begin
          remainder <= remainder_next;
          rest <= rest_next;
        end
      end else begin : gen_pass
        assign remainder = remainder_next;
        assign rest = rest_next;
      end
    end else begin : gen_last
      assign fits = partial >= {1'b0, trial};
    end

    if (STAGE_END) begin : gen_root_stage
      always_ff @(posedge clk) begin
        root <= root_next;
      end
    end else begin : gen_root_pass
      assign root = root_next;
    end
  end

  // ENVELOPE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      envelope <= '0;
    end else if (envelope_load) begin
      envelope <= envelope_live ? gen_step[STEPS-1].root : '0;
    end
  end

endmodule
