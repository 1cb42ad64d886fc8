// The channel with the mutant's wake matches the channel with the design's.
module wake_proof #(
    parameter integer CHANNEL = 0
) (
    input wire clk,
    input wire rst_n
);

    // REGISTER PORT WITH BOTH WAKES
    wire [1:0] pattern, pattern_write, shadow_pattern_write;

    register_port u_regs (
        .clk_reg(clk),
        .clk_core(clk),
        .rst_core_n(rst_n),
        .pattern(pattern),
        .pattern_write(pattern_write),
        .shadow_pattern_write(shadow_pattern_write)
    );

    // THE CHANNEL TWICE
    // trigger is high where any output, register or view of the two copies differs.
    wire        rx_window, cal_pulse, scan_en, reg_req, lms_req;
    wire        sample_valid, running, busy, trigger;
    wire        took, overflow, pattern_seen;
    wire [3:0]  count;
    wire [15:0] pattern_count;
    wire [3:0]  flight;
    wire        slot_run, tap_run, coef_bank;
    wire [1:0]  slot_phase, tap_phase, bank_csb0, bank_csb1;
    wire [6:0]  set_active;
    wire        s1_valid, s2_valid, s3_valid, s1_last, s2_last, s3_last, acc_valid;
    wire        port_setup, port_access, mark_clear, lms_done, reg_done, lms_dropped, reg_dropped;
    wire [1:0]  port_select;
    wire        compute_valid, compute_pass;

    wake_pair u_pair (
        .in_clk_core(clk),
        .in_rst_core_n(rst_n),
        .in_scan_en(scan_en),
        .in_rx_window(rx_window),
        .in_cal_pulse(cal_pulse),
        .in_reg_req(reg_req),
        .in_lms_req(lms_req),
        .in_pattern(pattern[CHANNEL]),
        .in_wake(pattern_write[CHANNEL]),
        .in_shadow_wake(shadow_pattern_write[CHANNEL]),
        .in_u_channel__u_receiver__sample_valid_free(sample_valid),
        .in_u_channel__u_receiver__running_free(running),
        .gold_busy(busy),
        .gold_u_channel__u_stream__took(took),
        .gold_u_channel__u_stream__count(count),
        .gold_u_channel__u_stream__overflow(overflow),
        .gold_u_channel__u_stream__pattern_seen(pattern_seen),
        .gold_u_channel__u_stream__pattern_count(pattern_count),
        .gold_u_channel__u_equalizer__flight(flight),
        .gold_u_channel__u_equalizer__slot_run(slot_run),
        .gold_u_channel__u_equalizer__slot_phase(slot_phase),
        .gold_u_channel__u_equalizer__tap_run(tap_run),
        .gold_u_channel__u_equalizer__tap_phase(tap_phase),
        .gold_u_channel__u_equalizer__g_one_unit__coef_bank(coef_bank),
        .gold_u_channel__u_equalizer__set_active(set_active),
        .gold_u_channel__u_equalizer__bank_csb0(bank_csb0),
        .gold_u_channel__u_equalizer__bank_csb1(bank_csb1),
        .gold_u_channel__u_equalizer__port_setup(port_setup),
        .gold_u_channel__u_equalizer__port_access(port_access),
        .gold_u_channel__u_equalizer__port_select(port_select),
        .gold_u_channel__u_equalizer__mark_clear(mark_clear),
        .gold_u_channel__u_equalizer__lms_done(lms_done),
        .gold_u_channel__u_equalizer__reg_done(reg_done),
        .gold_u_channel__u_equalizer__lms_dropped(lms_dropped),
        .gold_u_channel__u_equalizer__reg_dropped(reg_dropped),
        .gold_u_channel__u_equalizer__u_cmac0__s1_valid(s1_valid),
        .gold_u_channel__u_equalizer__u_cmac0__s2_valid(s2_valid),
        .gold_u_channel__u_equalizer__u_cmac0__s3_valid(s3_valid),
        .gold_u_channel__u_equalizer__u_cmac0__s1_last(s1_last),
        .gold_u_channel__u_equalizer__u_cmac0__s2_last(s2_last),
        .gold_u_channel__u_equalizer__u_cmac0__s3_last(s3_last),
        .gold_u_channel__u_equalizer__u_cmac0__acc_valid(acc_valid),
        .gold_u_channel__u_downconverter__u_hb2__compute_valid(compute_valid),
        .gold_u_channel__u_downconverter__u_hb2__compute_pass(compute_pass),
        .trigger(trigger)
    );

    // START IN RESET, BOTH FROM ONE STATE
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // edges that only the mutant's gate lets through
    wire open = rx_window | cal_pulse | busy | reg_req | lms_req | scan_en;
    wire extra = !(open | pattern_write[CHANNEL]) && shadow_pattern_write[CHANNEL];

    always @* begin
        if (!started) begin
            assume (!rst_n);
            assume (!trigger);
        end

        // proved by receiver_proof.sv
        assume (!sample_valid || running);

        if (started)
            assert (!trigger);

        if (started && rst_n) begin
            // the mutant wakes the channel at least where the design does
            assert (!pattern_write[CHANNEL] || shadow_pattern_write[CHANNEL]);

            // the banks see no access at an extra edge, so their read data stays shared
            assert (!extra || (bank_csb0 == 2'b11 && bank_csb1 == 2'b11));

            // the stream follows every change of its pattern bit
            assert (pattern_write[CHANNEL] || pattern_seen == pattern[CHANNEL]);
            assert (pattern_write[CHANNEL] || pattern[CHANNEL] || pattern_count == 16'd0);
            assert (count <= 4'd8);
            assert (!took || count != 4'd0);
            assert (!overflow || count == 4'd8);

            // a slot's taps and sum stay inside its flight
            assert (!slot_run || flight == 4'd10 - {2'b00, slot_phase});
            assert (!tap_run || flight >= 4'd9 - {2'b00, tap_phase});
            assert (!s1_valid || flight >= 4'd5);
            assert (!s2_valid || flight >= 4'd4);
            assert (!s3_valid || flight >= 4'd3);
            assert (!s1_last || flight >= 4'd5);
            assert (!s2_last || flight >= 4'd4);
            assert (!s3_last || flight >= 4'd3);
            assert (!acc_valid || flight >= 4'd2);
            assert (flight >= 4'd6 || tap_phase == slot_phase);
            assert (flight >= 4'd10 || coef_bank == set_active[6]);

            // bank port 0
            assert (!mark_clear || port_setup);
            assert (port_select == 2'b00 || port_access);
            assert (!lms_dropped || lms_done);
            assert (!reg_dropped || reg_done);

            // the second half-band's Q pass
            assert (!compute_pass || compute_valid);
        end
    end

endmodule
