// Writes the switching activity of the tile under the testbench to the SAIF file that +saif= names.
module power_trace;
  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, tb_dpd_tile.dut);
  end
endmodule

bind tb_dpd_tile power_trace u_power_trace ();
