    // PROOF VIEWS
    // The coefficient register and the first flags load at every edge but are
    // read only with their stage's valid, so the wake proof compares them only
    // then. The operands stay as the readers that the free products leave.
    logic [15:0] view_coef_i;
    logic [15:0] view_coef_q;
    logic [15:0] view_data_i;
    logic [15:0] view_data_q;
    logic        view_s1_first;
    logic        view_s2_first;
    logic        view_s3_first;

    assign view_coef_i = s1_valid ? coef_i : 16'd0;
    assign view_coef_q = s1_valid ? coef_q : 16'd0;
    assign view_data_i = s1_valid ? data_i : 16'd0;
    assign view_data_q = s1_valid ? data_q : 16'd0;
    assign view_s1_first = s1_valid & s1_first;
    assign view_s2_first = s2_valid & s2_first;
    assign view_s3_first = s3_valid & s3_first;
