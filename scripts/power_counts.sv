// Clock-edge counters of the workload's load conditions, bound into B1's RTL.
module power_count #(parameter string NAME = "", parameter int FLOPS = 0) (
  input logic clk,
  input logic load
);
  longint unsigned cycles = 0;
  longint unsigned loads = 0;
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (load === 1'b1) loads <= loads + 1;
  end
  final $display("POWER_COUNT %m %s %0d %0d %0d", NAME, FLOPS, cycles, loads);
endmodule

// CLOCKS
bind dpd_tile power_count #("clk_dsp", 0) u_count_clk_dsp (.clk(clk_dsp), .load(1'b1));
bind dpd_tile power_count #("clk_obs", 0) u_count_clk_obs (.clk(clk_obs), .load(1'b1));
bind dpd_tile power_count #("rst_dsp", 0) u_count_rst_dsp (.clk(clk_dsp), .load(!rst_dsp_n));
bind dpd_slice power_count #("slice_clk", 0) u_count_slice_clk (.clk(clk), .load(1'b1));
bind dpd_slice power_count #("slice_reset", 0) u_count_slice_reset (.clk(clk), .load(!reset_n));

// MACRO ACCESSES
bind dpd_ram_256x64 power_count #("ram_access", 0) u_count_access (.clk(clk), .load(ce_in));
bind dpd_ram_256x128 power_count #("ram_access", 0) u_count_access (.clk(clk), .load(ce_in));
bind dpd_regfile_128x64 power_count #("write_access", 0) u_count_write (.clk(wclk), .load(wen_in));
bind dpd_regfile_128x64 power_count #("read_access", 0) u_count_read (.clk(rclk), .load(ren_in));
bind dpd_slice_store power_count #("config_request", 0) u_count_config_request (.clk(clk), .load(load_pending | (access_pending & ~access_space)));
bind dpd_slice_store power_count #("coef_request", 0) u_count_coef_request (.clk(clk), .load(load_pending | (access_pending & access_space)));
bind dpd_tx_capture power_count #("ram_0_request", 0) u_count_ram_0_request (.clk(clk), .load((write_pending & ~write_macro) | (read_pending & ~read_macro)));
bind dpd_tx_capture power_count #("ram_1_request", 0) u_count_ram_1_request (.clk(clk), .load((write_pending & write_macro) | (read_pending & read_macro)));

// SLICE STORE
bind dpd_slice_store power_count #("config_lane", 32) u_count_config_lane (.clk(clk), .load(buffer_write && !cfg_space));
bind dpd_slice_store power_count #("coef_lane_0", 32) u_count_coef_lane_0 (.clk(clk), .load(buffer_write && cfg_space && cfg_addr[1:0] == 2'd0));
bind dpd_slice_store power_count #("coef_lane_1", 32) u_count_coef_lane_1 (.clk(clk), .load(buffer_write && cfg_space && cfg_addr[1:0] == 2'd1));
bind dpd_slice_store power_count #("coef_lane_2", 32) u_count_coef_lane_2 (.clk(clk), .load(buffer_write && cfg_space && cfg_addr[1:0] == 2'd2));
bind dpd_slice_store power_count #("held_access", 44) u_count_held_access (.clk(clk), .load(access_arrive));
bind dpd_slice_store power_count #("load_base", 14) u_count_load_base (.clk(clk), .load(seq_load));
bind dpd_slice_store power_count #("shadow_config_0", 64) u_count_shadow_config_0 (.clk(clk), .load(return_select[0] && !swap_travel));
bind dpd_slice_store power_count #("shadow_config_1", 64) u_count_shadow_config_1 (.clk(clk), .load(return_select[1] && !swap_travel));
bind dpd_slice_store power_count #("shadow_config_2", 64) u_count_shadow_config_2 (.clk(clk), .load(return_select[2] && !swap_travel));
bind dpd_slice_store power_count #("shadow_config_3", 64) u_count_shadow_config_3 (.clk(clk), .load(return_select[3] && !swap_travel));
bind dpd_slice_store power_count #("shadow_config_4", 64) u_count_shadow_config_4 (.clk(clk), .load(return_select[4] && !swap_travel));
bind dpd_slice_store power_count #("shadow_coef_0", 128) u_count_shadow_coef_0 (.clk(clk), .load(return_select[0] && !swap_travel));
bind dpd_slice_store power_count #("shadow_coef_1", 128) u_count_shadow_coef_1 (.clk(clk), .load(return_select[1] && !swap_travel));
bind dpd_slice_store power_count #("shadow_coef_2", 128) u_count_shadow_coef_2 (.clk(clk), .load(return_select[2] && !swap_travel));
bind dpd_slice_store power_count #("shadow_coef_3", 128) u_count_shadow_coef_3 (.clk(clk), .load(return_select[3] && !swap_travel));

// ACTIVE COPIES
bind dpd_beamformer power_count #("active_weights", 160) u_count_active (.clk(clk), .load(!rst_n || weight_swap));
bind dpd_coupling power_count #("active_coupling", 96) u_count_active (.clk(clk), .load(!rst_n || coef_swap));
bind dpd_corrector power_count #("active_terms", 192) u_count_active (.clk(clk), .load(!rst_n || coef_swap));
bind dpd_precoder power_count #("active_column", 160) u_count_active (.clk(clk), .load(!rst_n || column_swap));

// SLICE DATA PATH
bind dpd_beamformer power_count #("beam", 32) u_count_beam (.clk(clk), .load(beam_load));
bind dpd_corrector power_count #("corrected", 32) u_count_corrected (.clk(clk), .load(corrected_load));
bind dpd_coupling power_count #("beam_operand", 32) u_count_beam_operand (.clk(clk), .load(select_term[0]));
bind dpd_basis power_count #("beam_hold", 32) u_count_beam_hold (.clk(clk), .load(hold_load));
bind dpd_basis power_count #("cube", 32) u_count_cube (.clk(clk), .load(cube_load));
bind dpd_basis power_count #("basis_line", 192) u_count_basis_line (.clk(clk), .load(line_shift));

// CONVERTER FIFO
bind dpd_converter_fifo power_count #("fifo_word_0", 192) u_count_word_0 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd0));
bind dpd_converter_fifo power_count #("fifo_word_1", 192) u_count_word_1 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd1));
bind dpd_converter_fifo power_count #("fifo_word_2", 192) u_count_word_2 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd2));
bind dpd_converter_fifo power_count #("fifo_word_3", 192) u_count_word_3 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd3));
bind dpd_converter_fifo power_count #("fifo_word_4", 192) u_count_word_4 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd4));
bind dpd_converter_fifo power_count #("fifo_word_5", 192) u_count_word_5 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd5));
bind dpd_converter_fifo power_count #("fifo_word_6", 192) u_count_word_6 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd6));
bind dpd_converter_fifo power_count #("fifo_word_7", 192) u_count_word_7 (.clk(clk_dsp), .load(write_rst_n && write_valid && !full && write_pointer[2:0] == 3'd7));

// REGISTER BANK
bind dpd_registers power_count #("held_request", 47) u_count_held_request (.clk(clk), .load(state == IDLE && request_sync));
bind dpd_registers power_count #("capture_control", 19) u_count_capture_control (.clk(clk), .load(!rst_n || (register_write && index == CAPTURE_CONTROL)));
bind dpd_registers power_count #("next_set_0", 12) u_count_next_set_0 (.clk(clk), .load(!rst_n || (register_write && next_set && index[1:0] == 2'd0)));
bind dpd_registers power_count #("next_set_1", 12) u_count_next_set_1 (.clk(clk), .load(!rst_n || (register_write && next_set && index[1:0] == 2'd1)));
bind dpd_registers power_count #("next_set_2", 12) u_count_next_set_2 (.clk(clk), .load(!rst_n || (register_write && next_set && index[1:0] == 2'd2)));
bind dpd_registers power_count #("next_set_3", 12) u_count_next_set_3 (.clk(clk), .load(!rst_n || (register_write && next_set && index[1:0] == 2'd3)));
bind dpd_registers power_count #("in_stamp", 32) u_count_in_stamp (.clk(clk), .load(!rst_n || symbol_start));
bind dpd_registers power_count #("out_stamp", 32) u_count_out_stamp (.clk(clk), .load(!rst_n || fifo_write_symbol_start));
bind dpd_registers power_count #("swap_count", 16) u_count_swap_count (.clk(clk), .load(!rst_n || seq_swap));

// CAPTURES
bind dpd_tx_capture power_count #("tx_chain", 3) u_count_chain (.clk(clk), .load(capture_trigger));
bind dpd_tx_capture power_count #("tx_even_sample", 24) u_count_even_sample (.clk(clk), .load(take_sample && !sample_index[0]));
bind dpd_tx_capture power_count #("tx_write_pair", 58) u_count_write_pair (.clk(clk), .load(take_sample && sample_index[0]));
bind dpd_obs_capture power_count #("obs_delay", 16) u_count_delay (.clk(clk_dsp), .load(capture_trigger));
