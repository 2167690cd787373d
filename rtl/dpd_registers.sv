// Register bank and the DSP side of the AHB access handshake.
module dpd_registers
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // HANDSHAKE
  input  logic        fab_rst_n,            // clk_fab domain
  input  logic        request,              // clk_fab domain
  input  logic [15:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  // HELD ACCESS
  output logic [14:2] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  output logic        slice_access,         // pulse
  input  logic        slice_access_done,    // pulse
  input  logic [31:0] slice_access_rdata,
  output logic        capture_read,         // pulse
  input  logic        capture_read_valid,
  input  logic [23:0] capture_read_data,
  // SEQUENCER
  output logic [3:0]  slice_enable,
  output logic        command_load,         // pulse
  output logic        command_arm,          // pulse
  output logic [5:0]  next_config [4],
  output logic [5:0]  next_coef   [4],
  output logic [2:0]  capture_chain,
  output logic [15:0] capture_delay,
  input  logic [3:0]  slice_ready,
  input  logic        swap_wanted,
  input  logic        capture_busy,
  input  logic        tx_done,
  input  logic        obs_done,
  input  logic [3:0]  trigger_level,
  input  logic [3:0]  gate_open,
  input  logic        seq_swap,
  // EVENTS
  input  logic        symbol_start,
  input  logic        sync_seen,
  input  logic        fifo_write_symbol_start,
  input  logic        sync_misplaced,
  input  logic        late_swap,
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic        con_sync_mismatch,
  input  logic        arm_while_busy,
  input  logic        obs_aborted
);

  // REGISTER INDEX, BYTE OFFSET DIVIDED BY FOUR
  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] PARAMS = 4'd1;
  localparam logic [3:0] SLICE_ENABLE = 4'd2;
  localparam logic [3:0] COMMAND = 4'd3;
  localparam logic [3:0] STATUS = 4'd8;
  localparam logic [3:0] FLAGS = 4'd9;
  localparam logic [3:0] CAPTURE_CONTROL = 4'd10;
  localparam logic [3:0] SWAP_COUNT = 4'd11;
  localparam logic [3:0] IN_STAMP = 4'd12;
  localparam logic [3:0] OUT_STAMP = 4'd13;
  localparam logic [3:0] CYCLE_COUNT = 4'd14;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_SLICE,
    WAIT_CAPTURE,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   access_high;           // address bit 15
  logic   request_sync;
  logic   fab_ready;
  logic   abandoned;

  // CROSSINGS
  dpd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  dpd_sync u_fab_reset_sync (
    .clk (clk),
    .d   (fab_rst_n),
    .q   (fab_ready)
  );

  // ADDRESS DECODE
  logic       register_space;
  logic       slice_space;
  logic       capture_space;
  logic [3:0] index;
  logic       next_set;
  logic       register_error;
  logic       access_error;
  logic       register_write;

  assign register_space = {access_high, access_address[14:6]} == '0;
  assign slice_space = !access_high && access_address[14:13] != 2'b00;
  assign capture_space = access_high && access_address[14:13] == 2'b00;
  assign index = access_address[5:2];
  assign next_set = index[3:2] == 2'b01;

  always_comb begin
    case (index)
      SLICE_ENABLE, COMMAND, FLAGS, CAPTURE_CONTROL: begin
        register_error = 1'b0;
      end
      ID, PARAMS, STATUS, SWAP_COUNT, IN_STAMP, OUT_STAMP, CYCLE_COUNT: begin
        register_error = access_write;
      end
      default: begin
        register_error = ~next_set | (access_write & (access_wdata[5:0] >= 6'(CONFIG_SETS)));
      end
    endcase
  end

  assign access_error = register_space ? register_error
                                       : ~slice_space & ~(capture_space & ~access_write);

  assign register_write = state == DECODE && register_space && access_write && !register_error;

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      slice_access <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      slice_access <= 1'b0;
      capture_read <= 1'b0;

      // A fabric reset during an access lets it finish here and drops its response
      if (state == IDLE) begin
        abandoned <= 1'b0;
      end else if (!fab_ready) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_sync && fab_ready) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_error || register_space) begin
            state <= RESPOND;
          end else if (capture_space) begin
            capture_read <= 1'b1;
            state <= WAIT_CAPTURE;
          end else begin
            slice_access <= 1'b1;
            state <= WAIT_SLICE;
          end
        end

        WAIT_SLICE: begin
          if (slice_access_done) begin
            state <= RESPOND;
          end
        end

        WAIT_CAPTURE: begin
          if (capture_read_valid) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (abandoned || !fab_ready) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync || !fab_ready) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS AND RESPONSE
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_high <= request_address[15];
      access_address <= request_address[14:2];
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_error <= access_error;
      response_rdata <= read_data;
    end else if (state == WAIT_SLICE) begin
      response_rdata <= slice_access_rdata;
    end else if (state == WAIT_CAPTURE) begin
      response_rdata <= {8'd0, capture_read_data};
    end
  end

  // CONTROL REGISTERS
  logic [6:0] flags;
  logic [6:0] flag_events;
  logic [6:0] flag_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_enable <= '0;
      command_load <= 1'b0;
      command_arm <= 1'b0;
      capture_chain <= '0;
      capture_delay <= '0;
      for (int s = 0; s < SLICES; s++) begin
        next_config[s] <= '0;
        next_coef[s] <= '0;
      end
    end else begin
      command_load <= register_write && index == COMMAND && access_wdata[0];
      command_arm <= register_write && index == COMMAND && access_wdata[1];
      if (register_write && index == SLICE_ENABLE) begin
        slice_enable <= access_wdata[3:0];
      end
      if (register_write && index == CAPTURE_CONTROL) begin
        capture_chain <= access_wdata[2:0];
        capture_delay <= access_wdata[31:16];
      end
      for (int s = 0; s < SLICES; s++) begin
        if (register_write && next_set && index[1:0] == 2'(s)) begin
          next_config[s] <= access_wdata[5:0];
          next_coef[s] <= access_wdata[13:8];
        end
      end
    end
  end

  // STICKY FLAGS
  assign flag_events = {obs_aborted, arm_while_busy, con_sync_mismatch, fifo_underflow,
                        fifo_overflow, late_swap, sync_misplaced};
  assign flag_clear = (register_write && index == FLAGS) ? access_wdata[6:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // COUNTERS AND STAMPS
  logic [31:0] cycle_count;
  logic [15:0] swap_count;
  logic [31:0] in_stamp;
  logic [31:0] out_stamp;

  // symbol_start comes one cycle after the ch_sync port cycle, so its stamp is the count minus one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      swap_count <= '0;
      in_stamp <= '0;
      out_stamp <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (seq_swap) begin
        swap_count <= swap_count + 16'd1;
      end
      if (symbol_start) begin
        in_stamp <= cycle_count - 32'd1;
      end
      if (fifo_write_symbol_start) begin
        out_stamp <= cycle_count;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (index)
      ID: begin
        read_data = TILE_ID;
      end
      PARAMS: begin
        read_data = {24'd0, 4'(SLICES), 4'(TAPS)};
      end
      SLICE_ENABLE: begin
        read_data = {28'd0, slice_enable};
      end
      STATUS: begin
        read_data = {4'd0, gate_open, 4'd0, trigger_level, 4'd0, sync_seen, obs_done, tx_done,
                     capture_busy, 3'd0, swap_wanted, slice_ready};
      end
      FLAGS: begin
        read_data = {25'd0, flags};
      end
      CAPTURE_CONTROL: begin
        read_data = {capture_delay, 13'd0, capture_chain};
      end
      SWAP_COUNT: begin
        read_data = {16'd0, swap_count};
      end
      IN_STAMP: begin
        read_data = in_stamp;
      end
      OUT_STAMP: begin
        read_data = out_stamp;
      end
      CYCLE_COUNT: begin
        read_data = cycle_count;
      end
      default: begin
        read_data = next_set ? {18'd0, next_coef[index[1:0]], 2'd0, next_config[index[1:0]]} : '0;
      end
    endcase
  end

endmodule
