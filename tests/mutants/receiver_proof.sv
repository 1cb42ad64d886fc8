// The receiver raises sample_valid only while running is high.
module receiver_proof (
    input wire clk_adc,
    input wire clk_core,
    input wire rst_adc_n,
    input wire rst_core_n
);

    wire sample_valid, running;

    adc_receiver u_receiver (
        .clk_adc(clk_adc),
        .rst_adc_n(rst_adc_n),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .sample_valid(sample_valid),
        .running(running)
    );

    initial assume (!rst_core_n);

    always @*
        assert (!sample_valid || running);

endmodule
