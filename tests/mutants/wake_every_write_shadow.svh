    // WAKE ON EVERY CONTROL WRITE
    logic [1:0] shadow_pattern_write;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            shadow_pattern_write <= 2'b00;
        end else begin
            shadow_pattern_write <= {2{control_write}};
        end
    end
