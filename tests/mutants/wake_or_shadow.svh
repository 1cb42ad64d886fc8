    // WAKE ON THE WRITTEN OR THE HELD BIT
    logic [1:0] shadow_pattern_write;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            shadow_pattern_write <= 2'b00;
        end else begin
            shadow_pattern_write <= {2{control_write}} & (access_wdata[13:12] | pattern);
        end
    end
