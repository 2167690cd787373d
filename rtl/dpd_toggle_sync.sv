// Receiving side of a toggle synchronizer, giving one pulse per toggle.
module dpd_toggle_sync (
  input  logic clk,
  input  logic rst_n,   // synchronous; toggles seen while low are absorbed
  input  logic toggle,
  output logic pulse
);

  logic toggle_sync;
  logic toggle_last;

  dpd_sync u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // EDGE DETECT
  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse <= 1'b0;
    end else begin
      pulse <= toggle_sync ^ toggle_last;
    end
  end

endmodule
