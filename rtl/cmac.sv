// Complex multiply-accumulate unit taking one tap a cycle.
module cmac (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tap_valid,
    input  logic        tap_first,
    input  logic        tap_last,
    input  logic [31:0] coef,
    input  logic [31:0] operand,
    input  logic        conj,
    output logic        acc_valid,
    output logic [35:0] acc_re,
    output logic [35:0] acc_im
);

    // acc_valid rises three cycles after the edge that samples tap_last,
    // whatever the number of taps. The sum holds until the next tap_first
    // tap reaches the accumulator, three cycles after that tap is sampled.

    // Three-input add as one carry-save row and one carry-propagate adder
    function automatic logic [35:0] add3(
        input logic [35:0] a,
        input logic [35:0] b,
        input logic [35:0] c,
        input logic        carry_in
    );
        logic [35:0] sum;
        logic [34:0] carry;
        sum = a ^ b ^ c;
        carry = (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]);
        return sum + {carry, carry_in};
    endfunction

    // INPUT REGISTERS
    logic               s1_valid;
    logic               s1_first;
    logic               s1_last;
    logic signed [15:0] coef_i;
    logic signed [15:0] coef_q;
    logic signed [15:0] data_i;
    logic signed [15:0] data_q;
    logic signed [15:0] operand_q_negated;

    // a negated -32768 saturates
    assign operand_q_negated = (operand[15:0] == 16'h8000) ? 16'sh7fff : -$signed(operand[15:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_last <= 1'b0;
        end else begin
            s1_valid <= tap_valid;
            s1_first <= tap_first;
            s1_last <= tap_valid & tap_last;
        end
    end

    // The coefficient register loads every cycle, without an enable, so
    // that nothing stands between a bank's dout1 and its D pins.
    always_ff @(posedge clk) begin
        coef_i <= coef[31:16];
        coef_q <= coef[15:0];
    end

    always_ff @(posedge clk) begin
        if (tap_valid) begin
            data_i <= operand[31:16];
            data_q <= conj ? operand_q_negated : operand[15:0];
        end
    end

    // PARTIAL PRODUCTS
    // Each 16x16 product is split on the operand's bytes: the low byte is
    // unsigned and the high byte carries the sign.
    logic               s2_valid;
    logic               s2_first;
    logic               s2_last;
    logic signed [23:0] ii_low;  // coef_i * data_i
    logic signed [23:0] ii_high;
    logic signed [23:0] qq_low;  // coef_q * data_q
    logic signed [23:0] qq_high;
    logic signed [23:0] iq_low;  // coef_i * data_q
    logic signed [23:0] iq_high;
    logic signed [23:0] qi_low;  // coef_q * data_i
    logic signed [23:0] qi_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_last <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_last <= s1_last;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            ii_low <= 24'(coef_i * $signed({1'b0, data_i[7:0]}));
            ii_high <= 24'(coef_i * $signed(data_i[15:8]));
            qq_low <= 24'(coef_q * $signed({1'b0, data_q[7:0]}));
            qq_high <= 24'(coef_q * $signed(data_q[15:8]));
            iq_low <= 24'(coef_i * $signed({1'b0, data_q[7:0]}));
            iq_high <= 24'(coef_i * $signed(data_q[15:8]));
            qi_low <= 24'(coef_q * $signed({1'b0, data_i[7:0]}));
            qi_high <= 24'(coef_q * $signed(data_i[15:8]));
        end
    end

    // PRODUCT ADDERS
    logic               s3_valid;
    logic               s3_first;
    logic               s3_last;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_last <= s2_last;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            product_ii <= {ii_high, 8'd0} + 32'(ii_low);
            product_qq <= {qq_high, 8'd0} + 32'(qq_low);
            product_iq <= {iq_high, 8'd0} + 32'(iq_low);
            product_qi <= {qi_high, 8'd0} + 32'(qi_low);
        end
    end

    // COMBINE AND ACCUMULATE
    logic [35:0] acc_base_re;
    logic [35:0] acc_base_im;

    assign acc_base_re = s3_first ? 36'd0 : acc_re;
    assign acc_base_im = s3_first ? 36'd0 : acc_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= s3_last;
        end
    end

    // re = ii - qq is formed as ii + ~qq + 1
    always_ff @(posedge clk) begin
        if (s3_valid) begin
            acc_re <= add3(acc_base_re, 36'(product_ii), ~36'(product_qq), 1'b1);
            acc_im <= add3(acc_base_im, 36'(product_iq), 36'(product_qi), 1'b0);
        end
    end

endmodule
