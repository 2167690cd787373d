// Two-stage pass-through of the receive beamformer bus.
module dpd_passthrough (
  input  logic         clk,
  input  logic [256:0] rx_in,
  output logic [256:0] rx_out
);

  logic [256:0] north_stage;
  logic [256:0] south_stage;

  always_ff @(posedge clk) begin
    north_stage <= rx_in;
    south_stage <= north_stage;
  end

  assign rx_out = south_stage;

endmodule
