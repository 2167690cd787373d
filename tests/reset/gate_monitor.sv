// Unknown clock gate enables and macro clock pins after reset, bound into the four-state reset benches.
`timescale 1ns/1ps

// CHECK WINDOW
// The window and the phase are the bench's own, reached upwards from each bound instance.
`ifdef GATE_MONITOR_TILE
  `define GATE_WINDOW (tb_reset_tile.checking_ahb && tb_reset_tile.checking_dac)
  `define GATE_PHASE tb_reset_tile.phase
`elsif GATE_MONITOR_SLICE
  `define GATE_WINDOW tb_reset_slice.checking
  `define GATE_PHASE tb_reset_slice.phase
`else
  `define GATE_WINDOW 1'b0
  `define GATE_PHASE "no bench"
`endif

package gate_monitor_pkg;

  int gates = 0;
  int macros = 0;
  int clock_pins = 0;
  int edges = 0;
  int unknown_gates = 0;
  int unknown_macros = 0;
  bit window_seen = 1'b0;

  function automatic int add_gate();
    gates++;
    return gates + macros;
  endfunction

  function automatic int add_macro(input int pins);
    macros++;
    clock_pins += pins;
    return gates + macros;
  endfunction

  // Only the first instance writes the verdict, after every instance has counted its edges.
  function automatic void summarize();
    if (gates == 0 || edges == 0 || !window_seen) begin
      $display("RESET GATES FAIL nothing was checked (%0d gates, %0d macros, %0d edges)", gates, macros, edges);
    end else if (unknown_gates != 0 || unknown_macros != 0) begin
      $display("RESET GATES FAIL %0d of %0d gates and %0d of %0d macros unknown after reset",
               unknown_gates, gates, unknown_macros, macros);
    end else begin
      $display("RESET GATES PASS %0d gates, %0d macros (%0d clock pins), %0d gate clock edges",
               gates, macros, clock_pins, edges);
    end
  endfunction

endpackage

module gate_monitor #(
  parameter int MACRO_PINS = 0            // 0 for a clock gate
) (
  input logic clk,                        // a macro's write or only clock pin
  input logic enable,
  input logic test_enable,
  input logic gated_clk,
  input logic read_clk                    // a register file's read clock pin
);

  localparam bit MACRO = MACRO_PINS != 0;

  import gate_monitor_pkg::*;

  int    index;
  string name;
  bit    unknown = 1'b0;
  bit    enable_reported = 1'b0;
  bit    test_reported = 1'b0;
  bit    gated_reported = 1'b0;
  bit    clock_reported = 1'b0;
  bit    read_reported = 1'b0;
  wire   window = `GATE_WINDOW;

  initial begin
    string path;
    path = $sformatf("%m");
    name = path.substr(0, path.len() - 16);
    index = MACRO ? add_macro(MACRO_PINS) : add_gate();
  end

  function automatic void report(input string signal, input logic value, inout bit reported);
    if (!reported) begin
      reported = 1'b1;
      if (!unknown) begin
        unknown = 1'b1;
        if (MACRO) unknown_macros++;
        else unknown_gates++;
      end
      $display("RESET FAIL %0.3f ns, %s: %s %s %s is unknown (%b)", $realtime, `GATE_PHASE,
               MACRO ? "macro" : "gate", name, signal, value);
    end
  endfunction

  always @(posedge window) window_seen = 1'b1;

  // GATES
  // The enable is sampled at the clock's rising edge, where the cell's latch closes on it.
  if (!MACRO) begin : gen_gate
    always @(posedge clk) begin
      if (window) begin
        edges++;
        if ($isunknown(enable)) report("enable", enable, enable_reported);
        if ($isunknown(test_enable)) report("test_enable", test_enable, test_reported);
      end
    end

    always @(gated_clk or window) begin
      if (window && $isunknown(gated_clk)) report("gated_clk", gated_clk, gated_reported);
    end
  end

  // MACROS
  // An unknown clock pin shows as a change to X or Z, or as one already unknown when the window opens.
  else begin : gen_macro
    always @(clk or window) begin
      if (window && $isunknown(clk)) report(MACRO_PINS == 2 ? "wclk" : "clk", clk, clock_reported);
    end

    if (MACRO_PINS == 2) begin : gen_read_clock
      always @(read_clk or window) begin
        if (window && $isunknown(read_clk)) report("rclk", read_clk, read_reported);
      end
    end
  end

  final begin
    if (index == 1) summarize();
  end

endmodule

// BINDINGS
bind dpd_clock_gate gate_monitor u_gate_monitor (
  .clk, .enable, .test_enable, .gated_clk, .read_clk (1'b0)
);

bind dpd_ram_256x64 gate_monitor #(.MACRO_PINS (1)) u_gate_monitor (
  .clk, .enable (1'b0), .test_enable (1'b0), .gated_clk (1'b0), .read_clk (1'b0)
);

bind dpd_ram_256x128 gate_monitor #(.MACRO_PINS (1)) u_gate_monitor (
  .clk, .enable (1'b0), .test_enable (1'b0), .gated_clk (1'b0), .read_clk (1'b0)
);

// tile only
`ifdef GATE_MONITOR_TILE
bind dpd_regfile_128x64 gate_monitor #(.MACRO_PINS (2)) u_gate_monitor (
  .clk (wclk), .enable (1'b0), .test_enable (1'b0), .gated_clk (1'b0), .read_clk (rclk)
);
`endif
