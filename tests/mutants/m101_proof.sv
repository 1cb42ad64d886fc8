module mutant_proof #(
    parameter int TAPS = 4
) (
    input logic clk,
    input logic rst_n
);

    // order of lms_engine's state_t
    localparam logic [3:0] IDLE = 4'd0, LOAD = 4'd1, PASS_START = 4'd2, FETCH = 4'd3, SWEEP = 4'd4, WAIT_SUM = 4'd5,
                           NEXT_SAMPLE = 4'd6, FLUSH = 4'd7, WRITE = 4'd8, FINISH = 4'd9, DRAIN = 4'd10;

    // SIGNALS OF THE ESTIMATOR AND OF BOTH UNITS
    wire [3:0]  state, sweep, flush_next;
    wire        sweep_feed, update_pending, feeding, shadow_feeding, tap_last, shadow_tap_last;
    wire        real_s1_valid, real_s1_first, real_s1_last, real_s2_valid;
    wire        real_s2_first, real_s2_last, real_s3_valid, real_s3_first;
    wire        real_s3_last, real_acc_valid;
    wire [15:0] real_coef_i, real_coef_q, real_data_i, real_data_q;
    wire [23:0] real_ii_low, real_ii_high, real_qq_low, real_qq_high;
    wire [23:0] real_iq_low, real_iq_high, real_qi_low, real_qi_high;
    wire [23:0] real_ii_low_free, real_ii_high_free, real_qq_low_free, real_qq_high_free;
    wire [23:0] real_iq_low_free, real_iq_high_free, real_qi_low_free, real_qi_high_free;
    wire [31:0] real_product_ii, real_product_qq, real_product_iq, real_product_qi;
    wire [35:0] real_acc_re, real_acc_im;
    wire        shadow_s1_valid, shadow_s1_first, shadow_s1_last, shadow_s2_valid;
    wire        shadow_s2_first, shadow_s2_last, shadow_s3_valid, shadow_s3_first;
    wire        shadow_s3_last, shadow_acc_valid;
    wire [15:0] shadow_coef_i, shadow_coef_q, shadow_data_i, shadow_data_q;
    wire [23:0] shadow_ii_low, shadow_ii_high, shadow_qq_low, shadow_qq_high;
    wire [23:0] shadow_iq_low, shadow_iq_high, shadow_qi_low, shadow_qi_high;
    wire [23:0] shadow_ii_low_free, shadow_ii_high_free, shadow_qq_low_free, shadow_qq_high_free;
    wire [23:0] shadow_iq_low_free, shadow_iq_high_free, shadow_qi_low_free, shadow_qi_high_free;
    wire [31:0] shadow_product_ii, shadow_product_qq, shadow_product_iq, shadow_product_qi;
    wire [35:0] shadow_acc_re, shadow_acc_im;

    cal_estimator u_cal (
        .clk(clk),
        .rst_n(rst_n),
        .u_cmac__s1_valid(real_s1_valid),
        .u_cmac__s1_first(real_s1_first),
        .u_cmac__s1_last(real_s1_last),
        .u_cmac__s2_valid(real_s2_valid),
        .u_cmac__s2_first(real_s2_first),
        .u_cmac__s2_last(real_s2_last),
        .u_cmac__s3_valid(real_s3_valid),
        .u_cmac__s3_first(real_s3_first),
        .u_cmac__s3_last(real_s3_last),
        .u_cmac__acc_valid(real_acc_valid),
        .u_cmac__coef_i(real_coef_i),
        .u_cmac__coef_q(real_coef_q),
        .u_cmac__data_i(real_data_i),
        .u_cmac__data_q(real_data_q),
        .u_cmac__ii_low(real_ii_low),
        .u_cmac__ii_high(real_ii_high),
        .u_cmac__qq_low(real_qq_low),
        .u_cmac__qq_high(real_qq_high),
        .u_cmac__iq_low(real_iq_low),
        .u_cmac__iq_high(real_iq_high),
        .u_cmac__qi_low(real_qi_low),
        .u_cmac__qi_high(real_qi_high),
        .u_cmac__ii_low_free(real_ii_low_free),
        .u_cmac__ii_high_free(real_ii_high_free),
        .u_cmac__qq_low_free(real_qq_low_free),
        .u_cmac__qq_high_free(real_qq_high_free),
        .u_cmac__iq_low_free(real_iq_low_free),
        .u_cmac__iq_high_free(real_iq_high_free),
        .u_cmac__qi_low_free(real_qi_low_free),
        .u_cmac__qi_high_free(real_qi_high_free),
        .u_cmac__product_ii(real_product_ii),
        .u_cmac__product_qq(real_product_qq),
        .u_cmac__product_iq(real_product_iq),
        .u_cmac__product_qi(real_product_qi),
        .u_cmac__acc_re(real_acc_re),
        .u_cmac__acc_im(real_acc_im),
        .u_lms__u_shadow__s1_valid(shadow_s1_valid),
        .u_lms__u_shadow__s1_first(shadow_s1_first),
        .u_lms__u_shadow__s1_last(shadow_s1_last),
        .u_lms__u_shadow__s2_valid(shadow_s2_valid),
        .u_lms__u_shadow__s2_first(shadow_s2_first),
        .u_lms__u_shadow__s2_last(shadow_s2_last),
        .u_lms__u_shadow__s3_valid(shadow_s3_valid),
        .u_lms__u_shadow__s3_first(shadow_s3_first),
        .u_lms__u_shadow__s3_last(shadow_s3_last),
        .u_lms__u_shadow__acc_valid(shadow_acc_valid),
        .u_lms__u_shadow__coef_i(shadow_coef_i),
        .u_lms__u_shadow__coef_q(shadow_coef_q),
        .u_lms__u_shadow__data_i(shadow_data_i),
        .u_lms__u_shadow__data_q(shadow_data_q),
        .u_lms__u_shadow__ii_low(shadow_ii_low),
        .u_lms__u_shadow__ii_high(shadow_ii_high),
        .u_lms__u_shadow__qq_low(shadow_qq_low),
        .u_lms__u_shadow__qq_high(shadow_qq_high),
        .u_lms__u_shadow__iq_low(shadow_iq_low),
        .u_lms__u_shadow__iq_high(shadow_iq_high),
        .u_lms__u_shadow__qi_low(shadow_qi_low),
        .u_lms__u_shadow__qi_high(shadow_qi_high),
        .u_lms__u_shadow__ii_low_free(shadow_ii_low_free),
        .u_lms__u_shadow__ii_high_free(shadow_ii_high_free),
        .u_lms__u_shadow__qq_low_free(shadow_qq_low_free),
        .u_lms__u_shadow__qq_high_free(shadow_qq_high_free),
        .u_lms__u_shadow__iq_low_free(shadow_iq_low_free),
        .u_lms__u_shadow__iq_high_free(shadow_iq_high_free),
        .u_lms__u_shadow__qi_low_free(shadow_qi_low_free),
        .u_lms__u_shadow__qi_high_free(shadow_qi_high_free),
        .u_lms__u_shadow__product_ii(shadow_product_ii),
        .u_lms__u_shadow__product_qq(shadow_product_qq),
        .u_lms__u_shadow__product_iq(shadow_product_iq),
        .u_lms__u_shadow__product_qi(shadow_product_qi),
        .u_lms__u_shadow__acc_re(shadow_acc_re),
        .u_lms__u_shadow__acc_im(shadow_acc_im),
        .u_lms__state(state),
        .u_lms__sweep(sweep),
        .u_lms__flush_next(flush_next),
        .u_lms__sweep_feed(sweep_feed),
        .u_lms__update_pending(update_pending),
        .u_lms__feeding(feeding),
        .u_lms__shadow_feeding(shadow_feeding),
        .u_lms__tap_last(tap_last),
        .u_lms__shadow_tap_last(shadow_tap_last)
    );

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // TAPS ONLY THE MUTANT FEEDS
    // garbageN marks the shadow unit's stage N holding such a tap, acc_dirty a shadow sum that took one and
    // no first tap since. Sums start dirty, since the units power up apart.
    wire garbage = shadow_feeding && !feeding;
    reg  garbage1 = 1'b0;
    reg  garbage2 = 1'b0;
    reg  garbage3 = 1'b0;
    reg  acc_dirty = 1'b1;

    always @(posedge clk) begin
        garbage1 <= garbage;
        garbage2 <= garbage1;
        garbage3 <= garbage2;
        if (garbage3 || !rst_n)
            acc_dirty <= 1'b1;
        else if (real_s3_valid && real_s3_first)
            acc_dirty <= 1'b0;
    end

    wire feed_sweep = state == SWEEP && sweep_feed;
    wire flush_sweep = state == SWEEP && !sweep_feed;
    wire real_busy = real_s1_valid || real_s2_valid || real_s3_valid;

    always @* begin
        if (!started)
            assume (!rst_n);

        // The products are free values, equal for equal operands, so the proof holds for any product function.
        assume (!(real_coef_i == shadow_coef_i && real_data_i == shadow_data_i)
                || real_ii_low_free == shadow_ii_low_free);
        assume (!(real_coef_i == shadow_coef_i && real_data_i == shadow_data_i)
                || real_ii_high_free == shadow_ii_high_free);
        assume (!(real_coef_q == shadow_coef_q && real_data_q == shadow_data_q)
                || real_qq_low_free == shadow_qq_low_free);
        assume (!(real_coef_q == shadow_coef_q && real_data_q == shadow_data_q)
                || real_qq_high_free == shadow_qq_high_free);
        assume (!(real_coef_i == shadow_coef_i && real_data_q == shadow_data_q)
                || real_iq_low_free == shadow_iq_low_free);
        assume (!(real_coef_i == shadow_coef_i && real_data_q == shadow_data_q)
                || real_iq_high_free == shadow_iq_high_free);
        assume (!(real_coef_q == shadow_coef_q && real_data_i == shadow_data_i)
                || real_qi_low_free == shadow_qi_low_free);
        assume (!(real_coef_q == shadow_coef_q && real_data_i == shadow_data_i)
                || real_qi_high_free == shadow_qi_high_free);

        if (started && rst_n) begin
            // the LMS reads the same of either unit
            assert (tap_last == shadow_tap_last);
            assert (real_acc_valid == shadow_acc_valid);
            assert (!(real_acc_valid && state == WAIT_SUM)
                    || (real_acc_re == shadow_acc_re && real_acc_im == shadow_acc_im));

            // sequence
            assert (state <= DRAIN);
            assert (flush_next == IDLE || flush_next == WRITE || flush_next == PASS_START);
            assert (!flush_sweep || sweep <= 4'(TAPS));
            assert (!feed_sweep || sweep <= 4'(TAPS + 2));
            assert (!(state == PASS_START || state == FETCH) || !update_pending);

            // real taps only during and after a feeding sweep, or drained after an abort
            assert (!(state == PASS_START || state == FETCH || state == NEXT_SAMPLE || state == FLUSH
                      || (state == SWEEP && (!sweep_feed || sweep <= 4'd3))) || !real_busy);
            assert (!real_s1_valid || (feed_sweep && sweep >= 4'd4) || state == WAIT_SUM || state == DRAIN);
            assert (!real_s2_valid || (feed_sweep && sweep >= 4'd5) || state == WAIT_SUM || state == DRAIN
                    || state == IDLE);
            assert (!real_s3_valid || (feed_sweep && sweep >= 4'd6) || state == WAIT_SUM || state == DRAIN
                    || state == IDLE || state == LOAD || state == FINISH);
            assert (!(real_s1_last || real_s2_last || real_s3_last || real_acc_valid)
                    || state == WAIT_SUM || state == DRAIN);
            assert (state != WAIT_SUM || real_s1_last + real_s2_last + real_s3_last + real_acc_valid == 1);
            assert (!(state == WAIT_SUM && real_acc_valid) || !real_busy);
            assert (!(state == WAIT_SUM && real_s3_last) || !(real_s1_valid || real_s2_valid));
            assert (!(state == WAIT_SUM && real_s2_last) || !real_s1_valid);

            // the units agree stage by stage but where a stage holds a mutant's tap
            assert (real_coef_i == shadow_coef_i && real_coef_q == shadow_coef_q);
            assert (real_s1_last == shadow_s1_last && real_s2_last == shadow_s2_last
                    && real_s3_last == shadow_s3_last);
            assert (garbage1 ? !real_s1_valid && !real_s1_first
                             : real_s1_valid == shadow_s1_valid && real_s1_first == shadow_s1_first);
            assert (garbage2 ? !real_s2_valid && !real_s2_first
                             : real_s2_valid == shadow_s2_valid && real_s2_first == shadow_s2_first);
            assert (garbage3 ? !real_s3_valid && !real_s3_first
                             : real_s3_valid == shadow_s3_valid && real_s3_first == shadow_s3_first);
            assert (!(!garbage1 && real_s1_valid)
                    || (real_data_i == shadow_data_i && real_data_q == shadow_data_q));
            assert (!(!garbage2 && real_s2_valid)
                    || (real_ii_low == shadow_ii_low && real_ii_high == shadow_ii_high &&
                        real_qq_low == shadow_qq_low && real_qq_high == shadow_qq_high &&
                        real_iq_low == shadow_iq_low && real_iq_high == shadow_iq_high &&
                        real_qi_low == shadow_qi_low && real_qi_high == shadow_qi_high));
            assert (!(!garbage3 && real_s3_valid)
                    || (real_product_ii == shadow_product_ii && real_product_qq == shadow_product_qq &&
                        real_product_iq == shadow_product_iq && real_product_qi == shadow_product_qi));

            // a first tap clears the shadow sum before any sum is read
            assert (acc_dirty || (real_acc_re == shadow_acc_re && real_acc_im == shadow_acc_im));
            assert (!acc_dirty || !(state == WAIT_SUM || (feed_sweep && sweep >= 4'd7)));
            assert (!(real_s3_valid && !real_s3_first) || !acc_dirty);
        end
    end

endmodule
