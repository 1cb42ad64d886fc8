// Counts the clock edges at which each large register group loads, for the power record.
module load_counter (
    input logic clk,
    input logic load
);

    longint unsigned edges;
    longint unsigned loads;

    initial begin
        edges = 0;
        loads = 0;
    end

    always @(posedge clk) begin
        edges <= edges + 1;
        if (load === 1'b1) begin
            loads <= loads + 1;
        end
    end

    final $display("LOAD %m %0d %0d", loads, edges);

endmodule

// CLOCKS
// Each gated clock counts its own edges, so an edge of a closed gate is never counted.
bind clock_reset_control load_counter load_clk_core (.clk(clk_core), .load(1'b1));
bind clock_reset_control load_counter load_clk_ch0 (.clk(clk_ch0), .load(1'b1));
bind clock_reset_control load_counter load_clk_ch1 (.clk(clk_ch1), .load(1'b1));
bind clock_reset_control load_counter load_clk_cal (.clk(clk_cal), .load(1'b1));
bind clock_reset_control load_counter load_clk_adc0 (.clk(clk_adc0), .load(1'b1));
bind clock_reset_control load_counter load_clk_adc1 (.clk(clk_adc1), .load(1'b1));
bind clock_reset_control load_counter load_clk_reg (.clk(clk_reg), .load(1'b1));

// RECEIVER
bind adc_receiver load_counter load_fifo_word (.clk(clk_adc), .load(write_now));

// DOWNCONVERTER AND HALF-BANDS
bind downconverter load_counter load_gained (.clk(clk), .load(sample_valid));
bind halfband_decimator load_counter load_even_line (.clk(clk), .load(in_valid && !in_odd));
bind halfband_decimator load_counter load_odd_line (.clk(clk), .load(in_valid && (in_odd || in_first)));
bind halfband_decimator load_counter load_pair_sum (.clk(clk), .load(compute_valid));
bind halfband_decimator load_counter load_centre_operand (.clk(clk), .load(compute_valid));
bind halfband_decimator load_counter load_out_data (.clk(clk), .load(stage_valid));

// EQUALIZER
bind wl_equalizer load_counter load_in_data (.clk(clk), .load(v_valid));
bind wl_equalizer load_counter load_history (.clk(clk), .load(shift));
bind wl_equalizer load_counter load_read_data (.clk(clk), .load(port_wait));
bind wl_equalizer load_counter load_y_data (.clk(clk), .load(acc_valid[0]));

// MULTIPLY-ACCUMULATE UNITS
// The coefficient registers take no enable, so they load at every edge of their clock.
bind cmac load_counter load_coef_i (.clk(clk), .load(1'b1));
bind cmac load_counter load_coef_q (.clk(clk), .load(1'b1));
bind cmac load_counter load_data_i (.clk(clk), .load(tap_valid));
bind cmac load_counter load_data_q (.clk(clk), .load(tap_valid));
bind cmac load_counter load_ii_low (.clk(clk), .load(s1_valid));
bind cmac load_counter load_ii_high (.clk(clk), .load(s1_valid));
bind cmac load_counter load_qq_low (.clk(clk), .load(s1_valid));
bind cmac load_counter load_qq_high (.clk(clk), .load(s1_valid));
bind cmac load_counter load_iq_low (.clk(clk), .load(s1_valid));
bind cmac load_counter load_iq_high (.clk(clk), .load(s1_valid));
bind cmac load_counter load_qi_low (.clk(clk), .load(s1_valid));
bind cmac load_counter load_qi_high (.clk(clk), .load(s1_valid));
bind cmac load_counter load_product_ii (.clk(clk), .load(s2_valid));
bind cmac load_counter load_product_qq (.clk(clk), .load(s2_valid));
bind cmac load_counter load_product_iq (.clk(clk), .load(s2_valid));
bind cmac load_counter load_product_qi (.clk(clk), .load(s2_valid));
bind cmac load_counter load_acc_re (.clk(clk), .load(s3_valid));
bind cmac load_counter load_acc_im (.clk(clk), .load(s3_valid));

// STREAM
bind stream_out load_counter load_fifo (.clk(clk), .load(push));
bind stream_out load_counter load_out_data (.clk(clk), .load(load & offer));
bind stream_out load_counter load_pattern_count (.clk(clk), .load(1'b1));

// ANCILLARY BUS
bind anc_pipeline load_counter load_stage_data (.clk(clk), .load(1'b1));
bind anc_pipeline load_counter load_out_data (.clk(clk), .load(1'b1));

// CALIBRATION
bind cal_estimator load_counter load_capture_count (.clk(clk), .load(pulse_rise || (|capture_grant)));
bind cal_estimator load_counter load_mav_count (.clk(clk), .load(pulse_rise || (|mav_valid)));
bind cal_estimator load_counter load_mav_sum (.clk(clk), .load(pulse_rise || (|mav_valid)));
bind cal_estimator load_counter load_mav_magnitude (.clk(clk), .load(|raw_event));
bind cal_estimator load_counter load_read_word (.clk(clk), .load(1'b1));
bind lms_engine load_counter load_ring (.clk(clk), .load(ring_shift));
bind lms_engine load_counter load_coef (.clk(clk), .load(1'b1));
bind lms_engine load_counter load_step_re (.clk(clk), .load(1'b1));
bind lms_engine load_counter load_step_im (.clk(clk), .load(1'b1));
bind lms_engine load_counter load_history (.clk(clk), .load(state == PASS_START || x_done || state == FLUSH));
bind lms_engine load_counter load_d_word (.clk(clk), .load(d_done));

// REGISTER PORT
bind register_port load_counter load_cycle (.clk(clk_core), .load(1'b1));
bind register_port load_counter load_access_wdata (.clk(clk_core), .load(request_edge && state == IDLE));
bind register_port load_counter load_core_rdata (.clk(clk_core),
    .load(state == EXECUTE && !(mem_data_access && memory != 3'd7) || state == MEMORY && memory_done));
bind register_port load_counter load_gain (.clk(clk_core), .load(gain_write));
bind register_port load_counter load_first_cycle (.clk(clk_core), .load(|run_start));
bind register_port load_counter load_drop_count (.clk(clk_core),
    .load((|overflow) || (|channel_write && block_offset == OFFSET_DROP_COUNT)));
bind register_port load_counter load_marks (.clk(clk_core),
    .load((|phase_lost) || (|mark_clear) || (|lms_mark) || (|channel_write && block_offset == OFFSET_MARK_SET)));
bind reg_frontend load_counter load_held_wdata (.clk(clk_reg), .load(state == IDLE && reg_req && core_ready && !busy_seen));
