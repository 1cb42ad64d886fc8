    // MUTANT 101
    // A second multiply-accumulate unit fed as the mutant feeds its own, flush sweeps included.
    logic        shadow_feeding;
    logic        shadow_tap_last;
    logic        shadow_acc_valid;
    logic [35:0] shadow_acc_re;
    logic [35:0] shadow_acc_im;

    assign shadow_feeding = state == SWEEP && sweep >= 4'd3 && sweep <= 4'(SWEEP_FEED_END);
    assign shadow_tap_last = shadow_feeding && feed_word == 3'(TAPS - 1);

    cmac u_shadow (
        .clk(clk),
        .rst_n(rst_n),
        .tap_valid(shadow_feeding),
        .tap_first(shadow_feeding && feed_word == 3'd0),
        .tap_last(shadow_tap_last),
        .coef(coef),
        .operand(operand),
        .conj(conj),
        .acc_valid(shadow_acc_valid),
        .acc_re(shadow_acc_re),
        .acc_im(shadow_acc_im)
    );
