// Strobe registers, regional clock gates and reset synchronisers.
module clock_reset_control (
    input  logic       clk_core,
    input  logic       clk_adc0,
    input  logic       clk_adc1,
    input  logic       clk_reg,
    input  logic       rst_core_n,
    input  logic       rst_adc0_n,
    input  logic       rst_adc1_n,
    input  logic       rst_reg_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic       radar_rx_window,
    input  logic       radar_cal_pulse,
    input  logic [1:0] ch_busy,
    input  logic [1:0] ch_access,
    input  logic       cal_busy,
    input  logic       cal_access,
    output logic       clk_ch0,
    output logic       clk_ch1,
    output logic       clk_cal,
    output logic       rst_core_sync_n,
    output logic       rst_adc0_sync_n,
    output logic       rst_adc1_sync_n,
    output logic       rst_reg_sync_n,
    output logic       rx_window,
    output logic       cal_pulse
);

    logic [1:0] ch_enable;
    logic       cal_enable;

    // RESET SYNCHRONISERS
    reset_sync u_rst_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_core_sync_n)
    );

    reset_sync u_rst_adc0 (
        .clk(clk_adc0),
        .rst_in_n(rst_adc0_n),
        .test_mode(test_mode),
        .rst_out_n(rst_adc0_sync_n)
    );

    reset_sync u_rst_adc1 (
        .clk(clk_adc1),
        .rst_in_n(rst_adc1_n),
        .test_mode(test_mode),
        .rst_out_n(rst_adc1_sync_n)
    );

    reset_sync u_rst_reg (
        .clk(clk_reg),
        .rst_in_n(rst_reg_n),
        .test_mode(test_mode),
        .rst_out_n(rst_reg_sync_n)
    );

    // STROBE REGISTERS
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            rx_window <= 1'b0;
            cal_pulse <= 1'b0;
        end else begin
            rx_window <= radar_rx_window;
            cal_pulse <= radar_cal_pulse;
        end
    end

    // GATE ENABLES
    // The enables stay combinational from flops, since a strobe must reach
    // its gate's latch in the cycle after it is registered.
    assign ch_enable[0] = rx_window | cal_pulse | ch_busy[0] | ch_access[0];
    assign ch_enable[1] = rx_window | cal_pulse | ch_busy[1] | ch_access[1];
    assign cal_enable = cal_pulse | cal_busy | cal_access;

    // REGIONAL GATES
    clock_gate u_gate_ch0 (
        .clk(clk_core),
        .enable(ch_enable[0]),
        .test_enable(scan_en),
        .gated_clk(clk_ch0)
    );

    clock_gate u_gate_ch1 (
        .clk(clk_core),
        .enable(ch_enable[1]),
        .test_enable(scan_en),
        .gated_clk(clk_ch1)
    );

    // enable held high
    clock_gate u_gate_cal (
        .clk(clk_core),
        .enable(1'b1),
        .test_enable(scan_en),
        .gated_clk(clk_cal)
    );

endmodule
