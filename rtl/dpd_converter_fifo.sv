// Converter FIFO from clk_dsp to clk_dac, eight words with Gray-coded pointers.
module dpd_converter_fifo (
  // WRITE SIDE
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,          // pin, asynchronous
  input  logic         write_valid,
  input  logic [191:0] write_data,
  output logic         overflow,
  output logic         underflow,          // brought into clk_dsp
  output logic [3:0]   level,
  // READ SIDE
  input  logic         clk_dac,
  input  logic         rst_dac_n,          // pin, asynchronous
  output logic [191:0] dac_data,
  output logic         dac_valid,
  // TEST
  input  logic         scan_mode
);

  logic         both_rst_n;
  logic         write_rst_n;
  logic         read_rst_n;
  logic [191:0] memory [8];
  logic [3:0]   write_pointer;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_sync;
  logic [3:0]   read_pointer_sync;
  logic         full;
  logic [3:0]   read_pointer;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_sync;
  logic [3:0]   write_pointer_sync;
  logic [3:0]   read_level;
  logic         empty;
  logic         primed;
  logic         reading;
  logic         underflow_toggle;

  // RESETS
  // Either pin resets both sides, so the pointers always restart together.
  assign both_rst_n = rst_dsp_n & rst_dac_n;

  dpd_reset_sync u_write_reset_sync (
    .clk       (clk_dsp),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_rst_n)
  );

  dpd_reset_sync u_read_reset_sync (
    .clk       (clk_dac),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (read_rst_n)
  );

  // WRITE POINTER AND LEVEL
  dpd_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (clk_dsp),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_pointer_sync = gray_to_binary(read_gray_sync);
  assign level = write_pointer - read_pointer_sync;
  assign full = level[3];

  always_ff @(posedge clk_dsp) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_valid && !full) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= binary_to_gray(write_pointer + 4'd1);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!write_rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= write_valid & full;
    end
  end

  // STORAGE
  always_ff @(posedge clk_dsp) begin
    if (write_rst_n && write_valid && !full) begin
      memory[write_pointer[2:0]] <= write_data;
    end
  end

  // READ POINTER AND LEVEL
  dpd_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (clk_dac),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_pointer_sync = gray_to_binary(write_gray_sync);
  assign read_level = write_pointer_sync - read_pointer;
  assign empty = read_level == 4'd0;

  // The read side starts at four words and restarts there after running empty.
  assign reading = read_rst_n & (primed ? !empty : read_level >= 4'd4);

  always_ff @(posedge clk_dac) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      primed <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      primed <= reading;
      if (reading) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray <= binary_to_gray(read_pointer + 4'd1);
      end
      if (primed && empty) begin
        underflow_toggle <= ~underflow_toggle;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_dac) begin
    dac_valid <= reading;
    dac_data <= reading ? memory[read_pointer[2:0]] : 192'd0;
  end

  // UNDERFLOW EVENT TO CLK_DSP
  // Edges are absorbed while the write side is in reset, which covers the toggle clearing in a read side reset.
  dpd_toggle_sync u_underflow_sync (
    .clk    (clk_dsp),
    .rst_n  (write_rst_n),
    .toggle (underflow_toggle),
    .pulse  (underflow)
  );

  // POINTER CODES
  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

endmodule
