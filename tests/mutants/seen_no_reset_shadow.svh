    // PATTERN_SEEN WITHOUT RESET
    // While rst_n is low the shadow takes any value, which covers a flop that
    // holds through the reset as well as one that keeps loading the bit.
    logic shadow_pattern_seen;
    logic shadow_in_reset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shadow_pattern_seen <= shadow_in_reset;
        end else begin
            shadow_pattern_seen <= pattern;
        end
    end
