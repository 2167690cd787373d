// Checks of the tile's C0 clock gates against the requests and load conditions they replace.
module dpd_tile_gate_checker #(
  parameter int WIDTH = 1
) (
  input  logic             clk,                 // the gate's own clock, before the gate
  input  logic             rst_n,               // synchronized reset of that domain
  input  logic             enable,              // the gate instance's enable pin
  input  logic             access,              // macro access, or the group's old load condition
  input  logic             allowed,             // pending request or load condition, or reset
  input  logic [WIDTH-1:0] value                // group flops or macro read data
);

  // Every value is sampled on the falling edge, half a cycle clear of the rising edge that the gate passes.
  // The checks start after the domain's first reset, as no flop is known before it.
  logic reset_seen;
  logic checking;

  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

  // ACCESS NEEDS AN OPEN GATE
  assert property (@(negedge clk) disable iff (!checking) access |-> enable)
    else $error("gate check %m: access or load with the gate closed");

  // AN OPEN GATE NEEDS A REQUEST
  assert property (@(negedge clk) disable iff (!checking) enable |-> allowed)
    else $error("gate check %m: gate open with no pending request, load condition or reset");

  // NO CHANGE BEHIND A CLOSED GATE
  // The reset asserts between falling edges, and a reset term then opens the gate for the next rising edge
  // before a falling edge has seen it, so the first edge of a reset is excused.
  assert property (@(negedge clk) disable iff (!checking)
                   value != $past(value) |-> $past(enable) || (!rst_n && $past(rst_n)))
    else $error("gate check %m: value changed on an edge with the gate closed");

endmodule

// TRANSMIT CAPTURE
bind dpd_tx_capture dpd_tile_gate_checker #(.WIDTH(64)) u_check_ram_0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_ram_0.enable),
  .access  (u_ram_0.ce_in),
  .allowed (~rst_n | (read_pending & ~read_macro) | (write_pending & ~write_macro)),
  .value   (u_ram_0.rd_out)
);

bind dpd_tx_capture dpd_tile_gate_checker #(.WIDTH(64)) u_check_ram_1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_ram_1.enable),
  .access  (u_ram_1.ce_in),
  .allowed (~rst_n | (read_pending & read_macro) | (write_pending & write_macro)),
  .value   (u_ram_1.rd_out)
);

bind dpd_tx_capture dpd_tile_gate_checker #(.WIDTH(24)) u_check_even_sample (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_even_sample.enable),
  .access  (take_sample && !sample_index[0]),
  .allowed (take_sample && !sample_index[0]),
  .value   (even_sample)
);

bind dpd_tx_capture dpd_tile_gate_checker #(.WIDTH(11)) u_check_sample_index (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_sample_index.enable),
  .access  (!rst_n || take_sample),
  .allowed (!rst_n || take_sample),
  .value   ({capturing, sample_index})
);

bind dpd_tx_capture dpd_tile_gate_checker #(.WIDTH(58)) u_check_write_pair (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_write_pair.enable),
  .access  (take_sample && sample_index[0]),
  .allowed (take_sample && sample_index[0]),
  .value   ({write_macro, write_address, write_pair, write_last})
);

// OBSERVATION CAPTURE
bind dpd_obs_capture dpd_tile_gate_checker #(.WIDTH(16)) u_check_delay (
  .clk     (clk_dsp),
  .rst_n   (dsp_rst_n),
  .enable  (u_gate_delay.enable),
  .access  (capture_trigger),
  .allowed (capture_trigger),
  .value   (delay)
);

bind dpd_obs_capture dpd_tile_gate_checker #(.WIDTH(28)) u_check_capture_state (
  .clk     (clk_obs),
  .rst_n   (obs_rst_n),
  .enable  (u_gate_capture_state.enable),
  .access  (!obs_rst_n || trigger_pulse || waiting || write_sample),
  .allowed (!obs_rst_n || trigger_pulse || waiting || write_sample),
  .value   ({waiting, wait_count, capturing, sample_index})
);

bind dpd_obs_capture dpd_tile_gate_checker u_check_ram_write_0 (
  .clk     (clk_obs),
  .rst_n   (obs_rst_n),
  .enable  (u_gate_ram_write_0.enable),
  .access  (u_ram_0.wen_in),
  .allowed (~obs_rst_n | (capturing & (sample_index[9:8] == 2'd0))),
  .value   (1'b0)
);

bind dpd_obs_capture dpd_tile_gate_checker u_check_ram_write_1 (
  .clk     (clk_obs),
  .rst_n   (obs_rst_n),
  .enable  (u_gate_ram_write_1.enable),
  .access  (u_ram_1.wen_in),
  .allowed (~obs_rst_n | (capturing & (sample_index[9:8] == 2'd1))),
  .value   (1'b0)
);

bind dpd_obs_capture dpd_tile_gate_checker u_check_ram_write_2 (
  .clk     (clk_obs),
  .rst_n   (obs_rst_n),
  .enable  (u_gate_ram_write_2.enable),
  .access  (u_ram_2.wen_in),
  .allowed (~obs_rst_n | (capturing & (sample_index[9:8] == 2'd2))),
  .value   (1'b0)
);

bind dpd_obs_capture dpd_tile_gate_checker u_check_ram_write_3 (
  .clk     (clk_obs),
  .rst_n   (obs_rst_n),
  .enable  (u_gate_ram_write_3.enable),
  .access  (u_ram_3.wen_in),
  .allowed (~obs_rst_n | (capturing & (sample_index[9:8] == 2'd3))),
  .value   (1'b0)
);

bind dpd_obs_capture dpd_tile_gate_checker #(.WIDTH(64)) u_check_ram_read_0 (
  .clk     (clk_dsp),
  .rst_n   (dsp_rst_n),
  .enable  (u_gate_ram_read_0.enable),
  .access  (u_ram_0.ren_in),
  .allowed (~dsp_rst_n | (read_pending & (read_macro == 2'd0))),
  .value   (u_ram_0.rdata_out)
);

bind dpd_obs_capture dpd_tile_gate_checker #(.WIDTH(64)) u_check_ram_read_1 (
  .clk     (clk_dsp),
  .rst_n   (dsp_rst_n),
  .enable  (u_gate_ram_read_1.enable),
  .access  (u_ram_1.ren_in),
  .allowed (~dsp_rst_n | (read_pending & (read_macro == 2'd1))),
  .value   (u_ram_1.rdata_out)
);

bind dpd_obs_capture dpd_tile_gate_checker #(.WIDTH(64)) u_check_ram_read_2 (
  .clk     (clk_dsp),
  .rst_n   (dsp_rst_n),
  .enable  (u_gate_ram_read_2.enable),
  .access  (u_ram_2.ren_in),
  .allowed (~dsp_rst_n | (read_pending & (read_macro == 2'd2))),
  .value   (u_ram_2.rdata_out)
);

bind dpd_obs_capture dpd_tile_gate_checker #(.WIDTH(64)) u_check_ram_read_3 (
  .clk     (clk_dsp),
  .rst_n   (dsp_rst_n),
  .enable  (u_gate_ram_read_3.enable),
  .access  (u_ram_3.ren_in),
  .allowed (~dsp_rst_n | (read_pending & (read_macro == 2'd3))),
  .value   (u_ram_3.rdata_out)
);

// CONVERTER FIFO
bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_0 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_0.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd0),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd0),
  .value   (memory[0])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_1 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_1.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd1),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd1),
  .value   (memory[1])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_2 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_2.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd2),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd2),
  .value   (memory[2])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_3 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_3.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd3),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd3),
  .value   (memory[3])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_4 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_4.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd4),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd4),
  .value   (memory[4])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_5 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_5.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd5),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd5),
  .value   (memory[5])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_6 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_6.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd6),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd6),
  .value   (memory[6])
);

bind dpd_converter_fifo dpd_tile_gate_checker #(.WIDTH(192)) u_check_fifo_word_7 (
  .clk     (clk_dsp),
  .rst_n   (write_rst_n),
  .enable  (u_gate_fifo_word_7.enable),
  .access  (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd7),
  .allowed (write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd7),
  .value   (memory[7])
);

// REGISTER BANK
bind dpd_registers dpd_tile_gate_checker #(.WIDTH(47)) u_check_held_access (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_held_access.enable),
  .access  (state == IDLE && request_sync),
  .allowed (state == IDLE && request_sync),
  .value   ({access_high, access_address, access_write, access_wdata})
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(32)) u_check_response (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_response.enable),
  .access  (state == DECODE || state == WAIT_SLICE || state == WAIT_CAPTURE),
  .allowed (state == DECODE || state == WAIT_SLICE || state == WAIT_CAPTURE),
  .value   (response_rdata)
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(19)) u_check_capture_control (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_capture_control.enable),
  .access  (!rst_n || (register_write && index == CAPTURE_CONTROL)),
  .allowed (!rst_n || (register_write && index == CAPTURE_CONTROL)),
  .value   ({capture_chain, capture_delay})
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(12)) u_check_next_set_0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_next_set_0.enable),
  .access  (!rst_n || (register_write && next_set && index[1:0] == 2'd0)),
  .allowed (!rst_n || (register_write && next_set && index[1:0] == 2'd0)),
  .value   ({next_config[0], next_coef[0]})
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(12)) u_check_next_set_1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_next_set_1.enable),
  .access  (!rst_n || (register_write && next_set && index[1:0] == 2'd1)),
  .allowed (!rst_n || (register_write && next_set && index[1:0] == 2'd1)),
  .value   ({next_config[1], next_coef[1]})
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(12)) u_check_next_set_2 (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_next_set_2.enable),
  .access  (!rst_n || (register_write && next_set && index[1:0] == 2'd2)),
  .allowed (!rst_n || (register_write && next_set && index[1:0] == 2'd2)),
  .value   ({next_config[2], next_coef[2]})
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(12)) u_check_next_set_3 (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_next_set_3.enable),
  .access  (!rst_n || (register_write && next_set && index[1:0] == 2'd3)),
  .allowed (!rst_n || (register_write && next_set && index[1:0] == 2'd3)),
  .value   ({next_config[3], next_coef[3]})
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(16)) u_check_swap_count (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_swap_count.enable),
  .access  (!rst_n || seq_swap),
  .allowed (!rst_n || seq_swap),
  .value   (swap_count)
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(32)) u_check_in_stamp (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_in_stamp.enable),
  .access  (!rst_n || symbol_start),
  .allowed (!rst_n || symbol_start),
  .value   (in_stamp)
);

bind dpd_registers dpd_tile_gate_checker #(.WIDTH(32)) u_check_out_stamp (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (u_gate_out_stamp.enable),
  .access  (!rst_n || fifo_write_symbol_start),
  .allowed (!rst_n || fifo_write_symbol_start),
  .value   (out_stamp)
);
