// Two-flop synchronizer for signals entering a clock domain.
module dpd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage_0;
  logic [WIDTH-1:0] sync_stage_1;

  always_ff @(posedge clk) begin
    sync_stage_0 <= d;
    sync_stage_1 <= sync_stage_0;
  end

  assign q = sync_stage_1;

endmodule
