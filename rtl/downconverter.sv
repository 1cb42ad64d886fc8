// Per-core gain, fs/4 mixer and two half-band decimators from 80 MS/s real to 20 MS/s complex.
module downconverter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic        sample_in_pulse,
    input  logic [11:0] sample_data,
    input  logic        sample_core,
    input  logic [1:0]  sample_count,
    input  logic [15:0] gain_core0,
    input  logic [15:0] gain_core1,
    output logic        v_valid,
    output logic        v_first,
    output logic        v_in_pulse,
    output logic [31:0] v_data,
    output logic        busy
);

    // GAIN
    logic [15:0]        gain;
    logic signed [27:0] product;
    logic signed [16:0] scaled;
    logic               gain_valid;
    logic               gain_first;
    logic               gain_in_pulse;
    logic [1:0]         gain_count;
    logic signed [15:0] gained;

    assign gain = sample_core ? gain_core1 : gain_core0;
    assign product = $signed(sample_data) * $signed({1'b0, gain});
    assign scaled = 17'((product + 28'sd1024) >>> 11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
        end else begin
            gain_valid <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            gain_first <= sample_first;
            gain_in_pulse <= sample_in_pulse;
            gain_count <= sample_count;
            if (scaled > 32767) begin
                gained <= 16'sh7fff;
            end else if (scaled < -32768) begin
                gained <= 16'sh8000;
            end else begin
                gained <= scaled[15:0];
            end
        end
    end

    // MIXER
    // Counts 1 and 2 take the negated sample, and -32768 turns into 32767.
    logic signed [15:0] negated;
    logic signed [15:0] mixed;
    logic [31:0]        z_data;

    assign negated = (gained == 16'sh8000) ? 16'sh7fff : -gained;
    assign mixed = (gain_count == 2'd1 || gain_count == 2'd2) ? negated : gained;
    assign z_data = gain_count[0] ? {16'd0, mixed} : {mixed, 16'd0};

    // HB1
    logic        u_valid;
    logic        u_first;
    logic [1:0]  u_tag;   // {pulse, phase of u}
    logic [31:0] u_data;
    logic        hb1_busy;

    halfband_decimator #(
        .TAPS(11),
        .COEFFS('{318, -1905, 9784, 0, 0, 0, 0, 0, 0}),
        .ALTERNATING(1'b1),
        .TAG_WIDTH(2)
    ) u_hb1 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(gain_valid),
        .in_first(gain_first),
        .in_odd(gain_count[0]),
        .in_tag({gain_in_pulse, gain_count[1]}),
        .in_data(z_data),
        .out_valid(u_valid),
        .out_first(u_first),
        .out_tag(u_tag),
        .out_data(u_data),
        .busy(hb1_busy)
    );

    // HB2
    logic hb2_busy;

    halfband_decimator #(
        .TAPS(35),
        .COEFFS('{38, -90, 189, -352, 609, -1019, 1724, -3248, 10352}),
        .ALTERNATING(1'b0),
        .TAG_WIDTH(1)
    ) u_hb2 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(u_valid),
        .in_first(u_first),
        .in_odd(u_tag[0]),
        .in_tag(u_tag[1]),
        .in_data(u_data),
        .out_valid(v_valid),
        .out_first(v_first),
        .out_tag(v_in_pulse),
        .out_data(v_data),
        .busy(hb2_busy)
    );

    assign busy = gain_valid || hb1_busy || hb2_busy;

endmodule
