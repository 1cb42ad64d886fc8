// Half-band decimator by two in polyphase form with a symmetric coefficient tree.
module halfband_decimator #(
    parameter int TAPS = 11,  // 4k - 1
    // Non-zero even taps from the end to the centre, padded with zeros. The table has a
    // fixed length because Verilator sizes an array parameter from its default.
    parameter logic signed [15:0] COEFFS [9] = '{318, -1905, 9784, 0, 0, 0, 0, 0, 0},
    parameter bit ALTERNATING = 1'b0,  // even-phase input is real only, odd-phase input imaginary only
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic                 in_first,   // comes with an even-phase sample
    input  logic                 in_odd,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [31:0]          in_data,
    output logic                 out_valid,
    output logic                 out_first,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [31:0]          out_data,
    output logic                 busy
);

    localparam int PAIRS = (TAPS + 1) / 4;
    localparam int ODD_DEPTH = 2 * PAIRS;
    localparam int CENTRE_DELAY = (TAPS - 3) / 4;
    localparam int CENTRE = 16384;
    localparam int ROUND = 16384;
    localparam int WORD_WIDTH = ALTERNATING ? 16 : 32;

    function automatic int tree_gain();
        int total;
        total = ALTERNATING ? 0 : CENTRE;
        for (int j = 0; j < PAIRS; j++) begin
            total += 2 * ((COEFFS[j] < 0) ? -int'(COEFFS[j]) : int'(COEFFS[j]));
        end
        return total;
    endfunction

    // Wide enough for the largest sum of full-scale inputs and the rounding term.
    localparam int SUM_WIDTH = $clog2(tree_gain() + 1) + 16;
    localparam int ROUNDED_WIDTH = SUM_WIDTH - 15;

    typedef logic signed [SUM_WIDTH-1:0] sum_t;

    function automatic logic signed [15:0] sat16(input logic signed [ROUNDED_WIDTH-1:0] value);
        if (value > 32767) begin
            return 16'sh7fff;
        end
        if (value < -32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // HISTORIES
    logic [WORD_WIDTH-1:0] odd_line [ODD_DEPTH];
    logic [WORD_WIDTH-1:0] even_line [CENTRE_DELAY+1];

    logic [WORD_WIDTH-1:0] odd_word;
    logic [WORD_WIDTH-1:0] even_word;

    assign odd_word = ALTERNATING ? WORD_WIDTH'(in_data[15:0]) : WORD_WIDTH'(in_data);
    assign even_word = ALTERNATING ? WORD_WIDTH'(in_data[31:16]) : WORD_WIDTH'(in_data);

    always_ff @(posedge clk) begin
        if (in_valid && !in_odd) begin
            even_line[0] <= even_word;
            for (int i = 1; i <= CENTRE_DELAY; i++) begin
                even_line[i] <= in_first ? '0 : even_line[i-1];
            end
        end
        if (in_valid && in_odd) begin
            odd_line[0] <= odd_word;
            for (int i = 1; i < ODD_DEPTH; i++) begin
                odd_line[i] <= odd_line[i-1];
            end
        end else if (in_valid && in_first) begin
            for (int i = 0; i < ODD_DEPTH; i++) begin
                odd_line[i] <= '0;
            end
        end
    end

    // PASS CONTROL
    logic                 first_pending;
    logic                 compute_valid;
    logic                 compute_pass;   // 0 for I, 1 for Q
    logic                 compute_first;
    logic [TAG_WIDTH-1:0] compute_tag;
    logic                 stage_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            compute_valid <= 1'b0;
        end else begin
            if (in_valid && in_odd) begin
                first_pending <= 1'b0;
            end else if (in_valid && in_first) begin
                first_pending <= 1'b1;
            end
            compute_valid <= (in_valid && in_odd) || (compute_valid && !compute_pass && !ALTERNATING);
        end
    end

    if (ALTERNATING) begin : g_one_pass
        assign compute_pass = 1'b0;
        assign stage_pass = 1'b0;
    end else begin : g_two_passes
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                compute_pass <= 1'b0;
            end else begin
                compute_pass <= compute_valid && !compute_pass;
            end
        end

        always_ff @(posedge clk) begin
            if (compute_valid) begin
                stage_pass <= compute_pass;
            end
        end
    end

    // Odd samples are at least two cycles apart (four without ALTERNATING), so these
    // hold until the edge that writes the output and need no copy further down.
    always_ff @(posedge clk) begin
        if (in_valid && in_odd) begin
            compute_first <= first_pending;
            compute_tag <= in_tag;
        end
    end

    // PRE-ADDERS
    // Read in the cycle after an odd sample lands, before the next even sample moves
    // the centre line.
    logic signed [16:0] pair_sum [PAIRS];
    logic signed [15:0] centre_operand;
    logic               stage_valid;

    function automatic logic signed [15:0] part(input logic [WORD_WIDTH-1:0] word, input logic pass);
        return pass ? word[15:0] : word[WORD_WIDTH-1 -: 16];
    endfunction

    always_ff @(posedge clk) begin
        if (compute_valid) begin
            for (int j = 0; j < PAIRS; j++) begin
                pair_sum[j] <= 17'(part(odd_line[j], compute_pass))
                             + 17'(part(odd_line[ODD_DEPTH-1-j], compute_pass));
            end
            centre_operand <= part(even_line[CENTRE_DELAY], compute_pass);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= compute_valid;
        end
    end

    // COEFFICIENT TREE
    sum_t               tree_sum;
    logic signed [15:0] tree_result;

    always_comb begin
        tree_sum = sum_t'(ROUND);
        if (!ALTERNATING) begin
            tree_sum += sum_t'(CENTRE) * sum_t'(centre_operand);
        end
        for (int j = 0; j < PAIRS; j++) begin
            tree_sum += sum_t'(COEFFS[j]) * sum_t'(pair_sum[j]);
        end
        tree_result = sat16(tree_sum[SUM_WIDTH-1:15]);
    end

    // OUTPUT
    logic stage_last;

    assign stage_last = stage_valid && (stage_pass || ALTERNATING);

    if (ALTERNATING) begin : g_centre_only
        // the real part sees the centre tap alone
        logic signed [15:0] centre_result;

        assign centre_result = 16'((CENTRE * centre_operand + ROUND) >>> 15);

        always_ff @(posedge clk) begin
            if (stage_valid) begin
                out_data <= {centre_result, tree_result};
            end
        end
    end else begin : g_by_part
        always_ff @(posedge clk) begin
            if (stage_valid && stage_pass) begin
                out_data[15:0] <= tree_result;
            end
            if (stage_valid && !stage_pass) begin
                out_data[31:16] <= tree_result;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_tag <= '0;
        end else begin
            out_valid <= stage_last;
            if (stage_last) begin
                out_first <= compute_first;
                out_tag <= compute_tag;
            end
        end
    end

    assign busy = compute_valid || stage_valid || out_valid;

endmodule
