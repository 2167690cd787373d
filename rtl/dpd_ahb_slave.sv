// AHB-Lite slave that hands every access to the DSP clock domain.
module dpd_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // Bit 0 of HTRANS only tells SEQ from NONSEQ and BUSY from IDLE, which are treated alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        dsp_rst_n,          // clk_dsp domain
  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,        // clk_dsp domain
  input  logic        response_error,     // held while acknowledge is high
  input  logic [31:0] response_rdata      // held while acknowledge is high
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   dsp_ready;
  logic   acknowledge_sync;
  logic   transfer;
  logic   transfer_error;

  // CROSSINGS
  dpd_sync u_dsp_reset_sync (
    .clk (clk),
    .d   (dsp_rst_n),
    .q   (dsp_ready)
  );

  dpd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ADDRESS PHASE
  assign transfer = hsel & hready & htrans[1];
  assign transfer_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~dsp_ready;

  // TRANSFER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            hreadyout <= 1'b0;
            hresp <= transfer_error;
            state <= transfer_error ? ERROR : DATA;
          end
        end

        DATA: begin
          if (!dsp_ready) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else begin
            state <= REQUEST;
          end
        end

        // Four-phase handshake: a new request waits for the previous acknowledge to fall
        REQUEST: begin
          if (!dsp_ready) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              hrdata <= request_write ? '0 : response_rdata;
              state <= IDLE;
            end
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
          end
        end

        // second ERROR cycle
        ERROR: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && transfer) begin
      request_address <= haddr[15:2];
      request_write <= hwrite;
    end
    if (rst_n && state == DATA) begin
      request_wdata <= hwdata;
    end
  end

endmodule
