// Sequencer for loads, swaps, slice enables, clock gates and the capture trigger.
module dpd_sequencer
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // REGISTER BANK
  input  logic [3:0]  slice_enable,
  input  logic        command_load,       // pulse
  input  logic        command_arm,        // pulse
  input  logic [5:0]  next_config [4],
  input  logic [5:0]  next_coef   [4],
  output logic [3:0]  slice_ready,
  output logic        swap_wanted,
  output logic        late_swap,          // pulse
  output logic        capture_busy,
  output logic        tx_done,
  output logic        obs_done,
  output logic        arm_while_busy,     // pulse
  output logic [3:0]  trigger_level,
  // SLICES
  input  logic        symbol_start,       // port cycle T plus 1
  output logic [3:0]  seq_load,
  output logic [5:0]  seq_cfg_index  [4],
  output logic [5:0]  seq_coef_index [4],
  output logic        seq_swap,
  output logic [3:0]  seq_enable,
  input  logic [3:0]  seq_ready,
  input  logic [3:0]  access_pending,
  output logic [3:0]  gate_enable,
  output logic [3:0]  gate_ready,
  // CAPTURES
  input  logic [3:0]  fifo_level,
  output logic        capture_trigger,
  input  logic        tx_capture_done,
  input  logic        obs_capture_done
);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_ISSUED,
    LOAD_SETTLE,
    LOAD_WAIT_LOW,
    LOAD_WAIT_HIGH
  } load_state_t;

  load_state_t load_state [4];
  logic [3:0]  ready_reg;
  logic [3:0]  loaded;
  logic [3:0]  load_target;
  logic [3:0]  load_target_next;
  logic [3:0]  load_pending;
  logic        load_request;
  logic        load_wanted;
  logic        load_issue;
  logic        all_ready;
  logic        swap_issue;
  logic [3:0]  enable_next;
  logic [3:0]  enable_fall;

  // SLICE READY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= '0;
    end else begin
      ready_reg <= seq_ready;
    end
  end

  // SLICE ENABLE
  // Setting a bit raises seq_enable at once, clearing it waits for a boundary
  assign enable_next = slice_enable | (seq_enable & ~{4{symbol_start}});
  assign enable_fall = ~enable_next & seq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_enable <= '0;
    end else begin
      seq_enable <= enable_next;
    end
  end

  // LOAD ISSUE
  // A load that meets a boundary goes one cycle after the swap
  assign load_wanted = command_load | load_request;
  assign load_target_next = command_load ? slice_enable : load_target;
  assign load_issue = load_wanted && (load_target_next & ~gate_ready) == '0 && !symbol_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_target <= '0;
      seq_load <= '0;
    end else begin
      load_request <= load_wanted & ~load_issue;
      load_target <= load_target_next;
      seq_load <= load_issue ? load_target_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      seq_cfg_index <= next_config;
      seq_coef_index <= next_coef;
    end
  end

  // LOAD TRACKING
  // The slice lowers seq_ready by the second cycle after seq_load, so the
  // registered copy is trusted from the third cycle on.
  for (genvar s = 0; s < SLICES; s++) begin : g_load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_state[s] <= LOAD_IDLE;
      end else if (enable_fall[s]) begin
        load_state[s] <= LOAD_IDLE;
      end else if (load_issue && load_target_next[s]) begin
        load_state[s] <= LOAD_ISSUED;
      end else begin
        case (load_state[s])
          LOAD_ISSUED: begin
            load_state[s] <= LOAD_SETTLE;
          end
          LOAD_SETTLE: begin
            load_state[s] <= LOAD_WAIT_LOW;
          end
          LOAD_WAIT_LOW: begin
            if (!ready_reg[s]) begin
              load_state[s] <= LOAD_WAIT_HIGH;
            end
          end
          LOAD_WAIT_HIGH: begin
            if (ready_reg[s]) begin
              load_state[s] <= LOAD_IDLE;
            end
          end
          default: begin
            load_state[s] <= LOAD_IDLE;
          end
        endcase
      end
    end

    // Loads go only to enabled slices and a fall clears the flag, so a slice
    // counts as loaded only after a load that follows its last enable.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded[s] <= 1'b0;
      end else if (enable_fall[s] || (command_load && slice_enable[s])) begin
        loaded[s] <= 1'b0;
      end else if (load_state[s] == LOAD_WAIT_HIGH && ready_reg[s]) begin
        loaded[s] <= 1'b1;
      end
    end

    assign slice_ready[s] = loaded[s] && load_state[s] == LOAD_IDLE && ready_reg[s];
    assign load_pending[s] = (load_wanted && load_target_next[s]) || load_state[s] != LOAD_IDLE;
  end

  // SWAP AT A BOUNDARY
  assign all_ready = (slice_enable & ~slice_ready) == '0;
  assign swap_issue = symbol_start & swap_wanted & all_ready;
  assign late_swap = symbol_start & swap_wanted & ~all_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_wanted <= 1'b0;
      seq_swap <= 1'b0;
    end else begin
      swap_wanted <= (swap_wanted & ~swap_issue) | command_load;
      seq_swap <= swap_issue;
    end
  end

  // SLICE CLOCK GATES
  logic [5:0] gate_count [4];
  logic [5:0] gate_count_next [4];
  logic [3:0] gate_enable_next;
  logic [3:0] gate_enable_last;

  for (genvar s = 0; s < SLICES; s++) begin : g_gate
    assign gate_count_next[s] = seq_enable[s] ? 6'(GATE_CLOSE_CYCLES)
                              : gate_count[s] - 6'(gate_count[s] != '0);
    assign gate_enable_next[s] = enable_next[s] || gate_count_next[s] != '0 || access_pending[s]
                              || load_pending[s];

    // The reset values keep the gate open through reset and for the closing delay after it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate_count[s] <= 6'(GATE_CLOSE_CYCLES);
      end else begin
        gate_count[s] <= gate_count_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
      gate_enable_last <= '1;
    end else begin
      gate_enable <= gate_enable_next;
      gate_enable_last <= gate_enable;
    end
  end

  assign gate_ready = gate_enable & gate_enable_last;

  // CAPTURE TRIGGER
  logic armed;
  logic tx_running;
  logic obs_running;
  logic arm_accept;
  logic trigger;

  assign capture_busy = armed | tx_running | obs_running;
  assign arm_accept = command_arm & ~capture_busy;
  assign arm_while_busy = command_arm & capture_busy;
  assign trigger = symbol_start & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      tx_running <= 1'b0;
      obs_running <= 1'b0;
      tx_done <= 1'b0;
      obs_done <= 1'b0;
      trigger_level <= '0;
      capture_trigger <= 1'b0;
    end else begin
      armed <= (armed & ~trigger) | arm_accept;
      tx_running <= trigger | (tx_running & ~tx_capture_done);
      obs_running <= trigger | (obs_running & ~obs_capture_done);
      tx_done <= (tx_done & ~arm_accept) | tx_capture_done;
      obs_done <= (obs_done & ~arm_accept) | obs_capture_done;
      capture_trigger <= trigger;
      if (trigger) begin
        trigger_level <= fifo_level;
      end
    end
  end

endmodule
