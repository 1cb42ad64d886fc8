    // WAKE NEVER RAISED
    // Not equivalent: an idle channel misses the change of its pattern bit.
    // The proof must fail on it.
    logic [1:0] shadow_pattern_write;

    assign shadow_pattern_write = 2'b00;
