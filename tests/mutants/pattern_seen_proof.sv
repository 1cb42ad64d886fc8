// The pattern count of stream_out reads pattern_seen only together with took.
module pattern_seen_proof (
    input wire clk,
    input wire rst_n
);

    wire took, pattern_seen, shadow_pattern_seen;

    stream_out u_stream (
        .clk(clk),
        .rst_n(rst_n),
        .took(took),
        .pattern_seen(pattern_seen),
        .shadow_pattern_seen(shadow_pattern_seen)
    );

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);

        // the count, the next word and the RTL's pattern assertions read took && pattern_seen
        if (started)
            assert ((took && shadow_pattern_seen) == (took && pattern_seen));
    end

endmodule
