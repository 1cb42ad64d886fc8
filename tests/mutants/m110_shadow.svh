    // MUTANT 110
    // The sign register as the mutant loads it, in every cycle but the sum's, and the steps made from it.
    logic        shadow_sign_re;
    logic [17:0] shadow_step_re;
    logic [17:0] shadow_step_im;
    logic        after_sum = 1'b0;
    logic        sign_now;

    assign sign_now = $signed(d_word[31:16]) >= round_sum(acc_re);

    always_ff @(posedge clk) begin
        after_sum <= acc_valid && state == WAIT_SUM;
        if (!(acc_valid && state == WAIT_SUM)) begin
            shadow_sign_re <= sign_now;
        end
        if (step_word >= 3'(DIRECT)) begin
            shadow_step_re <= sign_step(step_sample[31:16], shadow_sign_re, step_sample[15:0], !sign_im);
            shadow_step_im <= sign_step(step_sample[31:16], sign_im, step_sample[15:0], shadow_sign_re);
        end else begin
            shadow_step_re <= sign_step(step_sample[31:16], shadow_sign_re, step_sample[15:0], sign_im);
            shadow_step_im <= sign_step(step_sample[31:16], sign_im, step_sample[15:0], !shadow_sign_re);
        end
    end
