    // WAKE WITHOUT RESET
    // While rst_core_n is low the shadow takes any value, which covers a flop
    // that holds through the reset as well as one that keeps loading.
    logic [1:0] shadow_pattern_write;
    logic [1:0] shadow_in_reset;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            shadow_pattern_write <= shadow_in_reset;
        end else begin
            shadow_pattern_write <= {2{control_write}} & (access_wdata[13:12] ^ pattern);
        end
    end
