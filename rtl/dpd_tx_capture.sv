// Transmit capture of one output chain at the FIFO write point.
module dpd_tx_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] word,
  input  logic         word_valid,
  input  logic         capture_trigger,     // boundary sample's port cycle T plus 2
  input  logic [2:0]   capture_chain,
  output logic         capture_done,
  input  logic         read_request,
  input  logic [9:0]   read_index,
  output logic         read_valid,
  output logic [23:0]  read_data
);

  // The boundary sample's word is written 32 cycles after the trigger.
  localparam logic [4:0] START_WAIT = 5'd31;

  logic [2:0]  chain;
  logic        waiting;
  logic [4:0]  wait_count;
  logic        capturing;
  logic [9:0]  sample_index;
  logic        take_sample;
  logic [23:0] selected;
  logic [23:0] even_sample;
  logic        write_pending;
  logic        write_macro;
  logic [7:0]  write_address;
  logic [47:0] write_pair;
  logic        write_last;
  logic        issue_write;
  logic        read_pending;
  logic        read_macro;
  logic [7:0]  read_address;
  logic        read_odd;
  logic        data_pending;
  logic        data_macro;
  logic        data_odd;
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_address [2];
  logic [63:0] ram_read [2];

  // TRIGGER AND START
  always_ff @(posedge clk) begin
    if (capture_trigger) begin
      chain <= capture_chain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 5'd0;
    end else if (capture_trigger) begin
      waiting <= 1'b1;
      wait_count <= START_WAIT;
    end else if (waiting && wait_count != 5'd0) begin
      wait_count <= wait_count - 5'd1;
    end else if (waiting && word_valid) begin
      waiting <= 1'b0;
    end
  end

  // A boundary sample dropped by a misplaced sync leaves the start to the next word.
  assign take_sample = word_valid & (capturing | (waiting & (wait_count == 5'd0)));
  assign selected = word[24*chain +: 24];

  // SAMPLE PAIRING
  always_ff @(posedge clk) begin
    if (take_sample && !sample_index[0]) begin
      even_sample <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      sample_index <= 10'd0;
    end else if (take_sample) begin
      capturing <= sample_index != 10'd1023;
      sample_index <= sample_index + 10'd1;
    end
  end

  // WRITE REQUEST
  // A read of the same macro goes first, and the write follows one cycle later.
  assign issue_write = write_pending & ~(read_pending & (read_macro == write_macro));

  always_ff @(posedge clk) begin
    if (take_sample && sample_index[0]) begin
      write_macro <= sample_index[9];
      write_address <= sample_index[8:1];
      write_pair <= {selected, even_sample};
      write_last <= sample_index == 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      write_pending <= (take_sample & sample_index[0]) | (write_pending & ~issue_write);
      capture_done <= issue_write & write_last;
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      data_pending <= read_pending;
      read_valid <= data_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_index[9];
    read_address <= read_index[8:1];
    read_odd <= read_index[0];
    data_macro <= read_macro;
    data_odd <= read_odd;
  end

  // MACROS
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      ram_ce[macro] = (read_pending & (read_macro == macro[0])) | (issue_write & (write_macro == macro[0]));
      ram_we[macro] = issue_write & (write_macro == macro[0]);
      ram_address[macro] = ram_we[macro] ? write_address : read_address;
    end
  end

  dpd_ram_256x64 u_ram_0 (
    .clk     (clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_address[0]),
    .wd_in   ({8'd0, write_pair[47:24], 8'd0, write_pair[23:0]}),
    .rd_out  (ram_read[0])
  );

  dpd_ram_256x64 u_ram_1 (
    .clk     (clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_address[1]),
    .wd_in   ({8'd0, write_pair[47:24], 8'd0, write_pair[23:0]}),
    .rd_out  (ram_read[1])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (data_pending) begin
      read_data <= data_odd ? ram_read[data_macro][55:32] : ram_read[data_macro][23:0];
    end else begin
      read_data <= 24'd0;
    end
  end

endmodule
