// One receive channel from the converter pins to the output stream.
module dfe_channel #(
    parameter int TAPS = 8
) (
    input  logic         clk_adc,
    input  logic         rst_adc_n,
    input  logic [11:0]  adc_data,
    input  logic         adc_core,
    input  logic         clk_core,
    input  logic         clk_gated,
    input  logic         rst_core_n,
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
    input  logic         out_ready
);

    // RECEIVER
    logic        sample_valid;
    logic        sample_first;
    logic        sample_in_pulse;
    logic [11:0] sample_data;
    logic        sample_core;
    logic [1:0]  sample_count;

    adc_receiver u_receiver (
        .clk_adc(clk_adc),
        .rst_adc_n(rst_adc_n),
        .adc_data(adc_data),
        .adc_core(adc_core),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .rx_window(rx_window),
        .cal_pulse(cal_pulse),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .sample_in_pulse(sample_in_pulse),
        .sample_data(sample_data),
        .sample_core(sample_core),
        .sample_count(sample_count),
        .run_start(run_start),
        .running(running),
        .phase_lost(phase_lost),
        .core_mismatch(core_mismatch)
    );

    assign raw_valid = sample_valid;
    assign raw_in_pulse = sample_in_pulse;
    assign raw_data = sample_data;
    assign raw_core = sample_core;

    // DOWNCONVERTER
    logic        v_valid;
    logic        v_first;
    logic        v_in_pulse;
    logic [31:0] v_data;
    logic        downconverter_busy;

    downconverter u_downconverter (
        .clk(clk_gated),
        .rst_n(rst_core_n),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .sample_in_pulse(sample_in_pulse),
        .sample_data(sample_data),
        .sample_core(sample_core),
        .sample_count(sample_count),
        .gain_core0(gain_core0),
        .gain_core1(gain_core1),
        .v_valid(v_valid),
        .v_first(v_first),
        .v_in_pulse(v_in_pulse),
        .v_data(v_data),
        .busy(downconverter_busy)
    );

    assign hb_valid = v_valid;
    assign hb_in_pulse = v_in_pulse;
    assign hb_data = v_data;

    // EQUALIZER
    logic        y_valid;
    logic [31:0] y_data;
    logic        equalizer_busy;

    wl_equalizer #(
        .TAPS(TAPS)
    ) u_equalizer (
        .clk(clk_gated),
        .rst_n(rst_core_n),
        .v_valid(v_valid),
        .v_first(v_first),
        .v_data(v_data),
        .set_request(set_request),
        .set_marks(set_marks),
        .set_active(set_active),
        .mark_clear(mark_clear),
        .mark_clear_set(mark_clear_set),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_done(reg_done),
        .reg_rdata(reg_rdata),
        .reg_dropped(reg_dropped),
        .lms_req(lms_req),
        .lms_we(lms_we),
        .lms_addr(lms_addr),
        .lms_wdata(lms_wdata),
        .lms_done(lms_done),
        .lms_rdata(lms_rdata),
        .lms_dropped(lms_dropped),
        .y_valid(y_valid),
        .y_data(y_data),
        .busy(equalizer_busy)
    );

    // OUTPUT STREAM
    logic stream_busy;

    stream_out u_stream (
        .clk(clk_gated),
        .rst_n(rst_core_n),
        .y_valid(y_valid),
        .y_data(y_data),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .overflow(overflow),
        .busy(stream_busy)
    );

    assign busy = running | downconverter_busy | equalizer_busy | stream_busy;

endmodule
