// Master of the slice configuration bus, one access at a time.
module dpd_config_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,              // pulse
  input  logic [14:2] address,            // held for the access
  output logic [3:0]  pending,            // keeps the slice clock gate open
  input  logic [3:0]  gate_ready,
  output logic        done,
  output logic [31:0] rdata,
  output logic [3:0]  cfg_valid,
  output logic        cfg_space,
  output logic [9:0]  cfg_addr,
  input  logic [3:0]  cfg_done,
  input  logic [31:0] cfg_rdata [4]
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    BUSY
  } state_t;

  state_t      state;
  logic [1:0]  slice;
  logic [1:0]  address_slice;
  logic [3:0]  done_reg;

  // SLICE DECODE
  // Configuration windows are 0x800 bytes a slice, coefficient windows 0x1000
  assign address_slice = address[14] ? address[13:12] : address[12:11];

  // BUS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= '0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            pending[address_slice] <= 1'b1;
            state <= OPEN;
          end
        end

        // The gate has been open for two cycles before cfg_valid leaves
        OPEN: begin
          if (gate_ready[slice]) begin
            cfg_valid[slice] <= 1'b1;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (done_reg[slice]) begin
            pending <= '0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = state == BUSY && done_reg[slice];

  // HELD COMMAND
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      slice <= address_slice;
      cfg_space <= address[14];
      cfg_addr <= address[14] ? address[11:2] : {1'b0, address[10:2]};
    end
  end

  // SLICE RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_reg <= '0;
    end else begin
      done_reg <= cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= cfg_rdata[slice];
  end

endmodule
