module tb_ahb_monitor (
  input logic        clk,
  input logic        check_enable,
  input logic        in_reset,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);
  timeunit 1ns;
  timeprecision 1ps;

  // DATA PHASE TRACKING
  logic data_phase = 1'b0;         // a NONSEQ or SEQ transfer is in its data phase
  logic data_read = 1'b0;

  always @(posedge clk) begin
    if (hready) begin
      data_phase <= hsel && htrans[1];
      data_read <= !hwrite;
    end
  end

  // RESPONSES
  idle_okay: assert property (@(posedge clk) disable iff (!check_enable)
    !data_phase |-> hreadyout && !hresp)
    else $error("AHB-Lite: wait state or ERROR outside a data phase");

  error_second_cycle: assert property (@(posedge clk) disable iff (!check_enable)
    hresp && !hreadyout |=> hresp && hreadyout)
    else $error("AHB-Lite: ERROR not followed by its second cycle");

  error_first_cycle: assert property (@(posedge clk) disable iff (!check_enable)
    hresp && hreadyout |-> $past(hresp && !hreadyout))
    else $error("AHB-Lite: ERROR without its first cycle");

  read_data_zero: assert property (@(posedge clk) disable iff (!check_enable)
    hrdata != 32'h0 |-> data_phase && data_read && hreadyout && !hresp)
    else $error("AHB-Lite: HRDATA not zero outside the last cycle of an OKAY read");

  // The slave ignores transfers while its own reset is held. Two edges are allowed for the reset
  // to pass its synchronizer, since a pin that starts low gives no edge to the asynchronous clear.
  quiet_in_reset: assert property (@(posedge clk) disable iff (!in_reset)
    $past(in_reset, 1) && $past(in_reset, 2) |-> hreadyout && !hresp && hrdata == 32'h0)
    else $error("AHB-Lite: slave not idle while rst_fab_n is low");
endmodule
