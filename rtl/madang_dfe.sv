// Two-channel receive digital front end with calibration estimator.
module madang_dfe #(
    parameter int TAPS = 4
) (
    input  logic         clk_adc0,
    input  logic         rst_adc0_n,
    input  logic [11:0]  adc0_data,
    input  logic         adc0_core,
    input  logic         clk_adc1,
    input  logic         rst_adc1_n,
    input  logic [11:0]  adc1_data,
    input  logic         adc1_core,
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         radar_rx_window,
    input  logic         radar_cal_pulse,
    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic [127:0] anc_in_data,
    input  logic         anc_in_valid,
    output logic [127:0] anc_out_data,
    output logic         anc_out_valid,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out,
    output logic [31:0]  out0_data,
    output logic         out0_valid,
    input  logic         out0_ready,
    output logic [31:0]  out1_data,
    output logic         out1_valid,
    input  logic         out1_ready
);

    // CLOCKS AND RESETS
    logic       clk_ch0;
    logic       clk_ch1;
    logic       clk_cal;
    logic       rst_core_sync_n;
    logic       rst_adc0_sync_n;
    logic       rst_adc1_sync_n;
    logic       rst_reg_sync_n;
    logic       rx_window;
    logic       cal_pulse;
    logic [1:0] ch_busy;
    logic [1:0] ch_access;
    logic       cal_busy;
    logic       cal_access;

    // CHANNEL CONFIGURATION AND STATUS
    logic [15:0]  gain [2][2];
    logic [6:0]   set_request [2];
    logic [127:0] set_marks [2];
    logic [6:0]   set_active [2];
    logic [1:0]   run_start;
    logic [1:0]   running;
    logic [1:0]   phase_lost;
    logic [1:0]   core_mismatch;
    logic [1:0]   overflow;
    logic [1:0]   mark_clear;
    logic [6:0]   mark_clear_set [2];

    // SAMPLES TO THE ESTIMATOR
    logic [1:0]   raw_valid;
    logic [1:0]   raw_in_pulse;
    logic [11:0]  raw_data [2];
    logic [1:0]   raw_core;
    logic [1:0]   hb_valid;
    logic [1:0]   hb_in_pulse;
    logic [31:0]  hb_data [2];

    // BANK PORT 0 REQUESTS
    logic [1:0]   bank_reg_req;
    logic         bank_reg_we;
    logic [8:0]   bank_reg_addr;
    logic [31:0]  bank_reg_wdata;
    logic [1:0]   bank_reg_done;
    logic [31:0]  bank_reg_rdata [2];
    logic [1:0]   bank_reg_dropped;
    logic [1:0]   bank_lms_req;
    logic         bank_lms_we;
    logic [8:0]   bank_lms_addr;
    logic [31:0]  bank_lms_wdata;
    logic [1:0]   bank_lms_done;
    logic [31:0]  bank_lms_rdata [2];
    logic [1:0]   bank_lms_dropped;

    // CALIBRATION MEMORY REQUESTS
    logic         cal_reg_req;
    logic         cal_reg_we;
    logic [1:0]   cal_reg_select;
    logic [8:0]   cal_reg_addr;
    logic [31:0]  cal_reg_wdata;
    logic         cal_reg_done;
    logic [31:0]  cal_reg_rdata;

    // ESTIMATOR CONTROL AND STATUS
    logic         lms_auto;
    logic [1:0]   lms_channels;
    logic [3:0]   lms_passes;
    logic [3:0]   mu_shift;
    logic [6:0]   lms_set [2];
    logic         lms_start;
    logic         lms_abort;
    logic         lms_command_taken;
    logic         lms_busy;
    logic         lms_done;
    logic         lms_aborted;
    logic         lms_collision;
    logic [1:0]   lms_mark;
    logic [6:0]   lms_mark_set [2];
    logic [9:0]   capture_count [2];
    logic [31:0]  mav_sum [2][2];
    logic [15:0]  mav_count [2][2];

    assign ch_access[0] = bank_reg_req[0] | bank_lms_req[0];
    assign ch_access[1] = bank_reg_req[1] | bank_lms_req[1];
    assign cal_access = cal_reg_req | lms_start | lms_abort;

    // chains are stitched in the layout
    assign scan_out = '0;

    clock_reset_control u_clkctl (
        .clk_core(clk_core),
        .clk_adc0(clk_adc0),
        .clk_adc1(clk_adc1),
        .clk_reg(clk_reg),
        .rst_core_n(rst_core_n),
        .rst_adc0_n(rst_adc0_n),
        .rst_adc1_n(rst_adc1_n),
        .rst_reg_n(rst_reg_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .radar_rx_window(radar_rx_window),
        .radar_cal_pulse(radar_cal_pulse),
        .ch_busy(ch_busy),
        .ch_access(ch_access),
        .cal_busy(cal_busy),
        .cal_access(cal_access),
        .clk_ch0(clk_ch0),
        .clk_ch1(clk_ch1),
        .clk_cal(clk_cal),
        .rst_core_sync_n(rst_core_sync_n),
        .rst_adc0_sync_n(rst_adc0_sync_n),
        .rst_adc1_sync_n(rst_adc1_sync_n),
        .rst_reg_sync_n(rst_reg_sync_n),
        .rx_window(rx_window),
        .cal_pulse(cal_pulse)
    );

    dfe_channel #(
        .TAPS(TAPS)
    ) u_ch0 (
        .clk_adc(clk_adc0),
        .rst_adc_n(rst_adc0_sync_n),
        .adc_data(adc0_data),
        .adc_core(adc0_core),
        .clk_core(clk_core),
        .clk_gated(clk_ch0),
        .rst_core_n(rst_core_sync_n),
        .rx_window(rx_window),
        .cal_pulse(cal_pulse),
        .gain_core0(gain[0][0]),
        .gain_core1(gain[0][1]),
        .set_request(set_request[0]),
        .set_marks(set_marks[0]),
        .set_active(set_active[0]),
        .mark_clear(mark_clear[0]),
        .mark_clear_set(mark_clear_set[0]),
        .run_start(run_start[0]),
        .running(running[0]),
        .phase_lost(phase_lost[0]),
        .core_mismatch(core_mismatch[0]),
        .overflow(overflow[0]),
        .raw_valid(raw_valid[0]),
        .raw_in_pulse(raw_in_pulse[0]),
        .raw_data(raw_data[0]),
        .raw_core(raw_core[0]),
        .hb_valid(hb_valid[0]),
        .hb_in_pulse(hb_in_pulse[0]),
        .hb_data(hb_data[0]),
        .reg_req(bank_reg_req[0]),
        .reg_we(bank_reg_we),
        .reg_addr(bank_reg_addr),
        .reg_wdata(bank_reg_wdata),
        .reg_done(bank_reg_done[0]),
        .reg_rdata(bank_reg_rdata[0]),
        .reg_dropped(bank_reg_dropped[0]),
        .lms_req(bank_lms_req[0]),
        .lms_we(bank_lms_we),
        .lms_addr(bank_lms_addr),
        .lms_wdata(bank_lms_wdata),
        .lms_done(bank_lms_done[0]),
        .lms_rdata(bank_lms_rdata[0]),
        .lms_dropped(bank_lms_dropped[0]),
        .busy(ch_busy[0]),
        .out_data(out0_data),
        .out_valid(out0_valid),
        .out_ready(out0_ready)
    );

    dfe_channel #(
        .TAPS(TAPS)
    ) u_ch1 (
        .clk_adc(clk_adc1),
        .rst_adc_n(rst_adc1_sync_n),
        .adc_data(adc1_data),
        .adc_core(adc1_core),
        .clk_core(clk_core),
        .clk_gated(clk_ch1),
        .rst_core_n(rst_core_sync_n),
        .rx_window(rx_window),
        .cal_pulse(cal_pulse),
        .gain_core0(gain[1][0]),
        .gain_core1(gain[1][1]),
        .set_request(set_request[1]),
        .set_marks(set_marks[1]),
        .set_active(set_active[1]),
        .mark_clear(mark_clear[1]),
        .mark_clear_set(mark_clear_set[1]),
        .run_start(run_start[1]),
        .running(running[1]),
        .phase_lost(phase_lost[1]),
        .core_mismatch(core_mismatch[1]),
        .overflow(overflow[1]),
        .raw_valid(raw_valid[1]),
        .raw_in_pulse(raw_in_pulse[1]),
        .raw_data(raw_data[1]),
        .raw_core(raw_core[1]),
        .hb_valid(hb_valid[1]),
        .hb_in_pulse(hb_in_pulse[1]),
        .hb_data(hb_data[1]),
        .reg_req(bank_reg_req[1]),
        .reg_we(bank_reg_we),
        .reg_addr(bank_reg_addr),
        .reg_wdata(bank_reg_wdata),
        .reg_done(bank_reg_done[1]),
        .reg_rdata(bank_reg_rdata[1]),
        .reg_dropped(bank_reg_dropped[1]),
        .lms_req(bank_lms_req[1]),
        .lms_we(bank_lms_we),
        .lms_addr(bank_lms_addr),
        .lms_wdata(bank_lms_wdata),
        .lms_done(bank_lms_done[1]),
        .lms_rdata(bank_lms_rdata[1]),
        .lms_dropped(bank_lms_dropped[1]),
        .busy(ch_busy[1]),
        .out_data(out1_data),
        .out_valid(out1_valid),
        .out_ready(out1_ready)
    );

    cal_estimator #(
        .TAPS(TAPS)
    ) u_cal (
        .clk(clk_cal),
        .rst_n(rst_core_sync_n),
        .cal_pulse(cal_pulse),
        .raw_valid(raw_valid),
        .raw_in_pulse(raw_in_pulse),
        .raw_data(raw_data),
        .raw_core(raw_core),
        .hb_valid(hb_valid),
        .hb_in_pulse(hb_in_pulse),
        .hb_data(hb_data),
        .lms_auto(lms_auto),
        .lms_channels(lms_channels),
        .lms_passes(lms_passes),
        .mu_shift(mu_shift),
        .lms_set(lms_set),
        .set_active(set_active),
        .lms_start(lms_start),
        .lms_abort(lms_abort),
        .lms_command_taken(lms_command_taken),
        .lms_busy(lms_busy),
        .lms_done(lms_done),
        .lms_aborted(lms_aborted),
        .lms_collision(lms_collision),
        .lms_mark(lms_mark),
        .lms_mark_set(lms_mark_set),
        .capture_count(capture_count),
        .mav_sum(mav_sum),
        .mav_count(mav_count),
        .bank_req(bank_lms_req),
        .bank_we(bank_lms_we),
        .bank_addr(bank_lms_addr),
        .bank_wdata(bank_lms_wdata),
        .bank_done(bank_lms_done),
        .bank_rdata(bank_lms_rdata),
        .bank_dropped(bank_lms_dropped),
        .reg_req(cal_reg_req),
        .reg_we(cal_reg_we),
        .reg_select(cal_reg_select),
        .reg_addr(cal_reg_addr),
        .reg_wdata(cal_reg_wdata),
        .reg_done(cal_reg_done),
        .reg_rdata(cal_reg_rdata),
        .busy(cal_busy)
    );

    register_port #(
        .TAPS(TAPS)
    ) u_regs (
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_sync_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk_core(clk_core),
        .rst_core_n(rst_core_sync_n),
        .gain(gain),
        .set_request(set_request),
        .set_marks(set_marks),
        .set_active(set_active),
        .mark_clear(mark_clear),
        .mark_clear_set(mark_clear_set),
        .run_start(run_start),
        .running(running),
        .phase_lost(phase_lost),
        .core_mismatch(core_mismatch),
        .overflow(overflow),
        .lms_auto(lms_auto),
        .lms_channels(lms_channels),
        .lms_passes(lms_passes),
        .mu_shift(mu_shift),
        .lms_set(lms_set),
        .lms_start(lms_start),
        .lms_abort(lms_abort),
        .lms_command_taken(lms_command_taken),
        .lms_busy(lms_busy),
        .lms_done(lms_done),
        .lms_aborted(lms_aborted),
        .lms_collision(lms_collision),
        .lms_mark(lms_mark),
        .lms_mark_set(lms_mark_set),
        .capture_count(capture_count),
        .mav_sum(mav_sum),
        .mav_count(mav_count),
        .bank_req(bank_reg_req),
        .bank_we(bank_reg_we),
        .bank_addr(bank_reg_addr),
        .bank_wdata(bank_reg_wdata),
        .bank_done(bank_reg_done),
        .bank_rdata(bank_reg_rdata),
        .bank_dropped(bank_reg_dropped),
        .cal_req(cal_reg_req),
        .cal_we(cal_reg_we),
        .cal_select(cal_reg_select),
        .cal_addr(cal_reg_addr),
        .cal_wdata(cal_reg_wdata),
        .cal_done(cal_reg_done),
        .cal_rdata(cal_reg_rdata)
    );

    anc_pipeline u_anc (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .in_data(anc_in_data),
        .in_valid(anc_in_valid),
        .out_data(anc_out_data),
        .out_valid(anc_out_valid)
    );

endmodule
