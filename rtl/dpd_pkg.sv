// Constants shared by the tile and slice modules.
package dpd_pkg;

  // SIZING
  localparam int TAPS = 2;               // memory taps, 2 to 4
  localparam int SLICES = 4;

  // CONTROL
  localparam logic [31:0] TILE_ID = 32'h4644_5044;
  localparam int CONFIG_SETS = 48;       // beam configurations per slice
  localparam int GATE_CLOSE_CYCLES = 48; // slice clock kept after seq_enable falls

  // ARITHMETIC
  // Clamp to 16-bit two's complement; callers sign-extend the value to 40 bits
  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    if (value[39:15] == {25{value[39]}}) begin
      return value[15:0];
    end
    return value[39] ? 16'h8000 : 16'h7fff;
  endfunction

endpackage
