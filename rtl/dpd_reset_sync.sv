// Reset synchronizer with asynchronous assertion and two-stage release.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_stage_0;
  logic reset_stage_1;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage_0 <= 1'b0;
      reset_stage_1 <= 1'b0;
    end else begin
      reset_stage_0 <= 1'b1;
      reset_stage_1 <= reset_stage_0;
    end
  end

  // Scan shift drives the pin straight through, so the tester controls every reset.
  assign rst_out_n = scan_mode ? rst_in_n : reset_stage_1;

endmodule
