// One channel behind its own clock gate, as the top gates it.
module wake_channel #(
    parameter int TAPS = 4
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         scan_en,
    input  logic         wake,
    input  logic         shadow_wake,   // read only in the mutant's copy
    input  logic         rx_window,
    input  logic         cal_pulse,
    input  logic [15:0]  gain_core0,
    input  logic [15:0]  gain_core1,
    input  logic [6:0]   set_request,
    input  logic [127:0] set_marks,
    output logic [6:0]   set_active,
    output logic         mark_clear,
    output logic [6:0]   mark_clear_set,
    output logic         run_start,
    output logic         running,
    output logic         phase_lost,
    output logic         core_mismatch,
    output logic         overflow,
    output logic         raw_valid,
    output logic         raw_in_pulse,
    output logic [11:0]  raw_data,
    output logic         raw_core,
    output logic         hb_valid,
    output logic         hb_in_pulse,
    output logic [31:0]  hb_data,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [8:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_done,
    output logic [31:0]  reg_rdata,
    output logic         reg_dropped,
    input  logic         lms_req,
    input  logic         lms_we,
    input  logic [8:0]   lms_addr,
    input  logic [31:0]  lms_wdata,
    output logic         lms_done,
    output logic [31:0]  lms_rdata,
    output logic         lms_dropped,
    output logic         busy,
    output logic [31:0]  out_data,
    output logic         out_valid,
    input  logic         out_ready,
    input  logic         pattern
);

    // GATE
    // ch_enable of clock_reset_control with ch_access of madang_dfe, whose
    // lines the proof script checks. The script swaps the names wake and
    // shadow_wake in the mutant's copy, so that copy's gate reads shadow_wake.
    logic enable;
    logic clk_gated;

    assign enable = rx_window | cal_pulse | busy | reg_req | lms_req | wake;

    clock_gate u_gate (
        .clk(clk_core),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(clk_gated)
    );

    // CHANNEL
    // The receiver is a box, so its converter side is left open.
    dfe_channel #(
        .TAPS(TAPS)
    ) u_channel (
        .clk_adc(1'b0),
        .rst_adc_n(1'b1),
        .adc_data(12'd0),
        .adc_core(1'b0),
        .clk_core(clk_core),
        .clk_gated(clk_gated),
        .rst_core_n(rst_core_n),
        .*
    );

endmodule
