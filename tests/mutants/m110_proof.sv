module mutant_proof #(
    parameter int TAPS = 4
) (
    input logic clk,
    input logic rst_n
);

    // order of lms_engine's state_t
    localparam logic [3:0] PASS_START = 4'd2, FETCH = 4'd3, SWEEP = 4'd4, WAIT_SUM = 4'd5, NEXT_SAMPLE = 4'd6,
                           FLUSH = 4'd7, DRAIN = 4'd10;

    // SIGNALS OF THE ESTIMATOR
    wire [3:0]  state, sweep;
    wire        sweep_feed, update_pending, rotate, after_sum;
    wire        sign_re, shadow_sign_re, sign_now;
    wire [17:0] step_re, step_im, shadow_step_re, shadow_step_im;
    wire        d_req, d_wait, d_done;
    wire [2:0]  lms_read, lms_read_done;
    wire        s1_valid, s2_valid, s3_valid, s1_last, s2_last, s3_last, acc_valid;

    cal_estimator u_cal (
        .clk(clk),
        .rst_n(rst_n),
        .u_lms__state(state),
        .u_lms__sweep(sweep),
        .u_lms__sweep_feed(sweep_feed),
        .u_lms__update_pending(update_pending),
        .u_lms__rotate(rotate),
        .u_lms__after_sum(after_sum),
        .u_lms__sign_re(sign_re),
        .u_lms__shadow_sign_re(shadow_sign_re),
        .u_lms__sign_now(sign_now),
        .u_lms__step_re(step_re),
        .u_lms__step_im(step_im),
        .u_lms__shadow_step_re(shadow_step_re),
        .u_lms__shadow_step_im(shadow_step_im),
        .u_lms__d_req(d_req),
        .u_lms__d_wait(d_wait),
        .u_lms__d_done(d_done),
        .lms_read(lms_read),
        .lms_read_done(lms_read_done),
        .u_cmac__s1_valid(s1_valid),
        .u_cmac__s2_valid(s2_valid),
        .u_cmac__s3_valid(s3_valid),
        .u_cmac__s1_last(s1_last),
        .u_cmac__s2_last(s2_last),
        .u_cmac__s3_last(s3_last),
        .u_cmac__acc_valid(acc_valid)
    );

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    wire feed_sweep = state == SWEEP && sweep_feed;
    wire flush_sweep = state == SWEEP && !sweep_feed;
    wire pipeline_busy = s1_valid || s2_valid || s3_valid;
    wire window = update_pending && (state == NEXT_SAMPLE || state == FLUSH || (state == SWEEP && sweep <= 4'd3));

    always @* begin
        if (!started)
            assume (!rst_n);
        if (started && rst_n) begin
            // a rotation takes the mutant's steps
            assert (!(rotate && update_pending) || (shadow_step_re == step_re && shadow_step_im == step_im));

            // from the sum to the last step that uses its sign, d_word and the sum stay, so the mutant's sign,
            // recomputed in every cycle, is the real one from the second cycle on
            assert (!window || sign_re == sign_now);
            assert (!(window && !after_sum) || shadow_sign_re == sign_re);

            // sequence
            assert (state <= DRAIN);
            assert (!flush_sweep || sweep <= 4'(TAPS));
            assert (!feed_sweep || sweep <= 4'(TAPS + 2));
            assert (!(state == PASS_START || state == FETCH) || !update_pending);

            // replica read of a sample in its sweep's cycles 1 to 3
            assert (!d_req || (feed_sweep && sweep == 4'd1) || state == DRAIN);
            assert (!d_done || d_wait);
            assert (d_wait == (lms_read[2] || lms_read_done[2]));
            assert (!(lms_read[2] && lms_read_done[2]));
            assert (!lms_read[2] || (feed_sweep && sweep == 4'd2) || state == DRAIN);
            assert (!lms_read_done[2] || (feed_sweep && sweep == 4'd3) || state == DRAIN);
            assert (!(state == NEXT_SAMPLE || state == FLUSH || (state == SWEEP && sweep == 4'd0))
                    || !(d_req || d_wait));

            // taps in the multiply-accumulate unit only during and after a feeding sweep
            assert (!(state == PASS_START || state == FETCH || state == NEXT_SAMPLE || state == FLUSH
                      || (state == SWEEP && (!sweep_feed || sweep <= 4'd3))) || !pipeline_busy);
            assert (!(s1_last || s2_last || s3_last || acc_valid) || state == WAIT_SUM || state == DRAIN);
            assert (state != WAIT_SUM || s1_last + s2_last + s3_last + acc_valid == 1);
            assert (!(state == WAIT_SUM && acc_valid) || !pipeline_busy);
            assert (!(state == WAIT_SUM && s3_last) || !(s1_valid || s2_valid));
            assert (!(state == WAIT_SUM && s2_last) || !s1_valid);
        end
    end

endmodule
