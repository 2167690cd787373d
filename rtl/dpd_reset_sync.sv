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

  // BYPASS MUX
  // Scan shift drives the pin straight through, so the tester controls every reset. The mux is built
  // from kit cells because synthesis otherwise adds a consensus term that carries the pin into the
  // functional reset network even with scan_mode low.
  logic functional_select;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(functional_select),
    .B2(reset_stage_1),
    .Y(rst_out_n)
  );

endmodule
