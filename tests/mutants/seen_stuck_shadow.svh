    // PATTERN_SEEN STUCK AT 1
    // Not equivalent: the first pattern sample after the bit is set carries
    // count 1. The proof must fail on it.
    logic shadow_pattern_seen;

    assign shadow_pattern_seen = 1'b1;
