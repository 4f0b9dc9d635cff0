// Activity counters bound into every register group of release 1.6

`define ACTIVITY_GROUP(target, clock_net, name, expression) \
  bind target pwlc_activity_group #(.WIDTH($bits(expression))) activity_``name (.clock(clock_net), .value(expression));

// window, samples and macro ports
bind pwlc pwlc_activity_window activity_window (.clock(core_clk));

bind pwlc_index pwlc_activity_rows activity_rows (.clock(core_clk), .valid(valid), .clamp_row(clamp_row));

bind pwlc_bank pwlc_activity_port activity_port (
  .clock     (core_clk),
  .a_men     ({u_odd.a_men, u_even.a_men}),
  .clamp_row (clamp_row),
  .b_men     ({u_odd.b_men, u_even.b_men}),
  .b_wen     ({u_odd.b_wen, u_even.b_wen}),
  .b_addr    ({u_odd.b_addr, u_even.b_addr}),
  .b_din     ({u_odd.b_din, u_even.b_din}),
  .held      ({u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[u_odd.b_addr],
               u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[u_even.b_addr]}),
  .is_upd    (is_upd),
  .run_upd   (run_upd),
  .step      (step),
  .upd_en    (upd_en_q),
  .upd_col   (upd_col_q),
  .upd_delta ({upd_delta_q[1], upd_delta_q[0]})
);

// lanes
`ACTIVITY_GROUP(pwlc_lane, fclk, capture, capture)
`ACTIVITY_GROUP(pwlc_lane, fclk, writing, writing)
`ACTIVITY_GROUP(pwlc_lane, fclk, write_ptr, write_ptr)
`ACTIVITY_GROUP(pwlc_lane, fclk, write_gray, write_gray)
`ACTIVITY_GROUP(pwlc_lane, fclk, entries, entries)
`ACTIVITY_GROUP(pwlc_lane, core_clk, read_ptr, read_ptr)
`ACTIVITY_GROUP(pwlc_lane, core_clk, sample, sample)

// synchronizers, on their own clocks
`ACTIVITY_GROUP(sync_2ff, clk, meta, meta)
`ACTIVITY_GROUP(sync_2ff, clk, q, q)
`ACTIVITY_GROUP(reset_sync, clk, stage1, stage1)
`ACTIVITY_GROUP(reset_sync, clk, stage2, stage2)

// index
`ACTIVITY_GROUP(pwlc_index, core_clk, addr_even, addr_even)
`ACTIVITY_GROUP(pwlc_index, core_clk, addr_odd, addr_odd)
`ACTIVITY_GROUP(pwlc_index, core_clk, lo_odd, lo_odd)
`ACTIVITY_GROUP(pwlc_index, core_clk, clamp_row, clamp_row)
`ACTIVITY_GROUP(pwlc_index, core_clk, row, row)
`ACTIVITY_GROUP(pwlc_index, core_clk, col, col)
`ACTIVITY_GROUP(pwlc_index, core_clk, fa, fa)
`ACTIVITY_GROUP(pwlc_index, core_clk, fs, fs)
`ACTIVITY_GROUP(pwlc_index, core_clk, x, x)
`ACTIVITY_GROUP(pwlc_index, core_clk, valid, valid)

// Only phase 0 keeps the sample before it. A bind reaches every instance of a
// module alike, so we count it on previous, its copy, and report phase 0 alone.
bind pwlc_index pwlc_activity_group #(.WIDTH(12), .PRESENT(PHASE == 0)) activity_last_sample (
  .clock (core_clk),
  .value (previous)
);

// bank
`ACTIVITY_GROUP(pwlc_bank, core_clk, a_addr_q, {a_addr_q[1], a_addr_q[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, a_fresh, a_fresh)
`ACTIVITY_GROUP(pwlc_bank, core_clk, read_word, {read_word[1], read_word[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, hit_3, hit_3)
`ACTIVITY_GROUP(pwlc_bank, core_clk, a_read_3, a_read_3)
`ACTIVITY_GROUP(pwlc_bank, core_clk, lo_odd_3, lo_odd_3)
`ACTIVITY_GROUP(pwlc_bank, core_clk, clamp_row_3, clamp_row_3)
`ACTIVITY_GROUP(pwlc_bank, core_clk, hit_4, hit_4)
`ACTIVITY_GROUP(pwlc_bank, core_clk, read_4, {read_4[1], read_4[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, lo_odd_4, lo_odd_4)
`ACTIVITY_GROUP(pwlc_bank, core_clk, clamp_row_4, clamp_row_4)
`ACTIVITY_GROUP(pwlc_bank, core_clk, base_o0, base_o0)
`ACTIVITY_GROUP(pwlc_bank, core_clk, base_g0, base_g0)
`ACTIVITY_GROUP(pwlc_bank, core_clk, diff_o0, diff_o0)
`ACTIVITY_GROUP(pwlc_bank, core_clk, diff_g0, diff_g0)
`ACTIVITY_GROUP(pwlc_bank, core_clk, base_o1, base_o1)
`ACTIVITY_GROUP(pwlc_bank, core_clk, base_g1, base_g1)
`ACTIVITY_GROUP(pwlc_bank, core_clk, diff_o1, diff_o1)
`ACTIVITY_GROUP(pwlc_bank, core_clk, diff_g1, diff_g1)
`ACTIVITY_GROUP(pwlc_bank, core_clk, upd_en_q, upd_en_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, upd_row_q, {upd_row_q[1], upd_row_q[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, upd_col_q, upd_col_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, upd_delta_q, {upd_delta_q[1], upd_delta_q[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_fill_q, host_fill_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_write_q, host_write_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_row_q, host_row_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_col_q, host_col_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_wdata_q, host_wdata_q)
`ACTIVITY_GROUP(pwlc_bank, core_clk, run, run)
`ACTIVITY_GROUP(pwlc_bank, core_clk, run_upd, run_upd)
`ACTIVITY_GROUP(pwlc_bank, core_clk, step, step)
`ACTIVITY_GROUP(pwlc_bank, core_clk, upd_pend, upd_pend)
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_pend, host_pend)
`ACTIVITY_GROUP(pwlc_bank, core_clk, pin_men, pin_men)
`ACTIVITY_GROUP(pwlc_bank, core_clk, pin_wen, pin_wen)
`ACTIVITY_GROUP(pwlc_bank, core_clk, pin_row, {pin_row[1], pin_row[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, pin_col, pin_col)
`ACTIVITY_GROUP(pwlc_bank, core_clk, pin_din, {pin_din[1], pin_din[0]})
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_rdata, host_rdata)
`ACTIVITY_GROUP(pwlc_bank, core_clk, host_ack, host_ack)

// interpolator
`ACTIVITY_GROUP(pwlc_interp, core_clk, fs_3, fs_3)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fs_4, fs_4)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fs_5, fs_5)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fa_3, fa_3)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fa_4, fa_4)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fa_5, fa_5)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fa_6, fa_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, fa_7, fa_7)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_3, x_3)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_4, x_4)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_5, x_5)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_6, x_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_7, x_7)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_8, x_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, x_9, x_9)
`ACTIVITY_GROUP(pwlc_interp, core_clk, slope_o0_6, slope_o0_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, slope_g0_6, slope_g0_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, slope_o1_6, slope_o1_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, slope_g1_6, slope_g1_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, base_o0_6, base_o0_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, base_g0_6, base_g0_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, base_o1_6, base_o1_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, base_g1_6, base_g1_6)
`ACTIVITY_GROUP(pwlc_interp, core_clk, lower_o_7, lower_o_7)
`ACTIVITY_GROUP(pwlc_interp, core_clk, lower_g_7, lower_g_7)
`ACTIVITY_GROUP(pwlc_interp, core_clk, rise_o_7, rise_o_7)
`ACTIVITY_GROUP(pwlc_interp, core_clk, rise_g_7, rise_g_7)
`ACTIVITY_GROUP(pwlc_interp, core_clk, amp_o_lo_8, amp_o_lo_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, amp_o_hi_8, amp_o_hi_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, amp_g_lo_8, amp_g_lo_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, amp_g_hi_8, amp_g_hi_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, lower_o_8, lower_o_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, lower_g_8, lower_g_8)
`ACTIVITY_GROUP(pwlc_interp, core_clk, value_o_9, value_o_9)
`ACTIVITY_GROUP(pwlc_interp, core_clk, value_g_9, value_g_9)
`ACTIVITY_GROUP(pwlc_interp, core_clk, raw_9, raw_9)
`ACTIVITY_GROUP(pwlc_interp, core_clk, offset_10, offset_10)
`ACTIVITY_GROUP(pwlc_interp, core_clk, gain_lo_10, gain_lo_10)
`ACTIVITY_GROUP(pwlc_interp, core_clk, gain_hi_10, gain_hi_10)
`ACTIVITY_GROUP(pwlc_interp, core_clk, rounded_11, rounded_11)
`ACTIVITY_GROUP(pwlc_interp, core_clk, raw_10, raw_10)
`ACTIVITY_GROUP(pwlc_interp, core_clk, raw_11, raw_11)
`ACTIVITY_GROUP(pwlc_interp, core_clk, y_raw, y_raw)
`ACTIVITY_GROUP(pwlc_interp, core_clk, valid_pipe, valid_pipe)
`ACTIVITY_GROUP(pwlc_interp, core_clk, y_valid, y_valid)
`ACTIVITY_GROUP(pwlc_interp, core_clk, y, y)

// alignment
`ACTIVITY_GROUP(pwlc_align, core_clk, state, state)
`ACTIVITY_GROUP(pwlc_align, core_clk, flush_count, flush_count)
`ACTIVITY_GROUP(pwlc_align, core_clk, align_retry, align_retry)
`ACTIVITY_GROUP(pwlc_align, core_clk, fail_lanes, fail_lanes)
`ACTIVITY_GROUP(pwlc_align, core_clk, overflow, overflow)
`ACTIVITY_GROUP(pwlc_align, core_clk, underflow, underflow)
`ACTIVITY_GROUP(pwlc_align, core_clk, sample_valid, sample_valid)
`ACTIVITY_GROUP(pwlc_align, core_clk, latency, latency)

// reset
`ACTIVITY_GROUP(pwlc_reset, core_clk, core_reset, core_reset)
`ACTIVITY_GROUP(pwlc_reset, core_clk, holding, holding)
`ACTIVITY_GROUP(pwlc_reset, core_clk, resetting, resetting)
`ACTIVITY_GROUP(pwlc_reset, core_clk, reset_count, reset_count)
`ACTIVITY_GROUP(pwlc_reset, core_clk, dp_reset, dp_reset)

// ring node, ring_clk side
`ACTIVITY_GROUP(pwlc_ring, ring_clk, in_data, in_data)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, in_valid, in_valid)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, position, position)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, selected, selected)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, write_frame, write_frame)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, reg_addr, reg_addr)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, data_high, data_high)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, data_low, data_low)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, ctrl_cal_en, ctrl_cal_en)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, ctrl_tbl_en, ctrl_tbl_en)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, ctrl_dp_reset, ctrl_dp_reset)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, ctrl_raw, ctrl_raw)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, mu_shift, mu_shift)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, kp_shift, kp_shift)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, freq, freq)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, ampl, ampl)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, settle, settle)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, tbl_wdata, tbl_wdata)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, refused, refused)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, tbl_phase, tbl_phase)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, tbl_row, tbl_row)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, tbl_col, tbl_col)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, request_toggle, request_toggle)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, increment, increment)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, request_op, request_op)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, request_phase, request_phase)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, request_row, request_row)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, request_col, request_col)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, request_wdata, request_wdata)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, dp_req, dp_req)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, out_data, out_data)
`ACTIVITY_GROUP(pwlc_ring, ring_clk, out_valid, out_valid)

// ring node, core_clk side
`ACTIVITY_GROUP(pwlc_ring, core_clk, request_seen, request_seen)
`ACTIVITY_GROUP(pwlc_ring, core_clk, last_seen, last_seen)
`ACTIVITY_GROUP(pwlc_ring, core_clk, ack_toggle, ack_toggle)
`ACTIVITY_GROUP(pwlc_ring, core_clk, awaiting, awaiting)
`ACTIVITY_GROUP(pwlc_ring, core_clk, host_req, host_req)
`ACTIVITY_GROUP(pwlc_ring, core_clk, result, result)

// updater
`ACTIVITY_GROUP(pwlc_updater, core_clk, cycle, cycle)
`ACTIVITY_GROUP(pwlc_updater, core_clk, running, running)
`ACTIVITY_GROUP(pwlc_updater, core_clk, queue_x, {queue_x[5], queue_x[4], queue_x[3], queue_x[2], queue_x[1]})
`ACTIVITY_GROUP(pwlc_updater, core_clk, queue_col, {queue_col[5], queue_col[4], queue_col[3], queue_col[2], queue_col[1]})
`ACTIVITY_GROUP(pwlc_updater, core_clk, queue_fs, {queue_fs[4], queue_fs[3], queue_fs[2], queue_fs[1]})
`ACTIVITY_GROUP(pwlc_updater, core_clk, taken, taken)
`ACTIVITY_GROUP(pwlc_updater, core_clk, update, update)
`ACTIVITY_GROUP(pwlc_updater, core_clk, remaining, remaining)
`ACTIVITY_GROUP(pwlc_updater, core_clk, settled, settled)
`ACTIVITY_GROUP(pwlc_updater, core_clk, base, base)
`ACTIVITY_GROUP(pwlc_updater, core_clk, phi, phi)
`ACTIVITY_GROUP(pwlc_updater, core_clk, theta, theta)
`ACTIVITY_GROUP(pwlc_updater, core_clk, weight_a, weight_a)
`ACTIVITY_GROUP(pwlc_updater, core_clk, weight_b, weight_b)
`ACTIVITY_GROUP(pwlc_updater, core_clk, tone_q, tone_q)
`ACTIVITY_GROUP(pwlc_updater, core_clk, mq, mq)
`ACTIVITY_GROUP(pwlc_updater, core_clk, corner_10, corner_10)
`ACTIVITY_GROUP(pwlc_updater, core_clk, loop_q, loop_q)
`ACTIVITY_GROUP(pwlc_updater, core_clk, e, e)
`ACTIVITY_GROUP(pwlc_updater, core_clk, et, et)
`ACTIVITY_GROUP(pwlc_updater, core_clk, chat, chat)
`ACTIVITY_GROUP(pwlc_updater, core_clk, random_state, random_state)
`ACTIVITY_GROUP(pwlc_updater, core_clk, corner_00, corner_00)
`ACTIVITY_GROUP(pwlc_updater, core_clk, corner, corner)
`ACTIVITY_GROUP(pwlc_updater, core_clk, offset_scaled, offset_scaled)
`ACTIVITY_GROUP(pwlc_updater, core_clk, gain_scaled, gain_scaled)
`ACTIVITY_GROUP(pwlc_updater, core_clk, offset_field, {offset_field[3], offset_field[2], offset_field[1], offset_field[0]})
`ACTIVITY_GROUP(pwlc_updater, core_clk, gain_field, {gain_field[3], gain_field[2], gain_field[1], gain_field[0]})
`ACTIVITY_GROUP(pwlc_updater, core_clk, upd_req, upd_req)
`ACTIVITY_GROUP(pwlc_updater, core_clk, upd_even_en, upd_even_en)
`ACTIVITY_GROUP(pwlc_updater, core_clk, upd_even_addr, upd_even_addr)
`ACTIVITY_GROUP(pwlc_updater, core_clk, upd_odd_addr, upd_odd_addr)
`ACTIVITY_GROUP(pwlc_updater, core_clk, upd_col, upd_col)

// tone model sine of the updater
`ACTIVITY_GROUP(pwlc_sine, clk, level_q, level_q)
`ACTIVITY_GROUP(pwlc_sine, clk, step_q, step_q)
`ACTIVITY_GROUP(pwlc_sine, clk, fraction_q, fraction_q)
`ACTIVITY_GROUP(pwlc_sine, clk, falling_q, falling_q)
`ACTIVITY_GROUP(pwlc_sine, clk, negative_q, negative_q)
`ACTIVITY_GROUP(pwlc_sine, clk, sine, sine)

`undef ACTIVITY_GROUP
