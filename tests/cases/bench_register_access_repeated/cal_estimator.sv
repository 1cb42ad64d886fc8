// Calibration estimator with pulse capture, mean absolute value and LMS training.
module cal_estimator #(
    parameter int TAPS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cal_pulse,
    input  logic [1:0]   raw_valid,
    input  logic [1:0]   raw_in_pulse,
    input  logic [11:0]  raw_data [2],
    input  logic [1:0]   raw_core,
    input  logic [1:0]   hb_valid,
    input  logic [1:0]   hb_in_pulse,
    input  logic [31:0]  hb_data [2],
    input  logic         lms_auto,
    input  logic [1:0]   lms_channels,
    input  logic [3:0]   lms_passes,
    input  logic [3:0]   mu_shift,
    input  logic [6:0]   lms_set [2],
    input  logic [6:0]   set_active [2],
    input  logic         lms_start,
    input  logic         lms_abort,
    output logic         lms_command_taken,
    output logic         lms_busy,
    output logic         lms_done,
    output logic         lms_aborted,
    output logic         lms_collision,
    output logic [1:0]   lms_mark,
    output logic [6:0]   lms_mark_set [2],
    output logic [9:0]   capture_count [2],
    output logic [31:0]  mav_sum [2][2],
    output logic [15:0]  mav_count [2][2],
    output logic [1:0]   bank_req,
    output logic         bank_we,
    output logic [8:0]   bank_addr,
    output logic [31:0]  bank_wdata,
    input  logic [1:0]   bank_done,
    input  logic [31:0]  bank_rdata [2],
    input  logic [1:0]   bank_dropped,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [1:0]   reg_select,
    input  logic [8:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_done,
    output logic [31:0]  reg_rdata,
    output logic         busy
);

    // The capture stays open this many cycles after the pulse and after its
    // last sample, which must cover the channel's latency from admission to
    // HB2 output.
    localparam logic [5:0] CAPTURE_TAIL = 6'd63;

    // PULSE EDGES
    logic       pulse_prev;
    logic       pulse_rise;
    logic [1:0] raw_event;
    logic [1:0] hb_event;
    logic [5:0] tail;
    logic       capture_open;
    logic       capture_end;

    // MEAN ABSOLUTE VALUE
    logic [1:0]  mav_valid;
    logic [1:0]  mav_core;
    logic [11:0] mav_magnitude [2];

    // PORT 0 OF THE THREE MEMORIES (capture 0, capture 1, replica)
    logic [2:0]  capture_grant;
    logic [2:0]  lms_grant;
    logic [2:0]  reg_grant;
    logic [2:0]  lms_want;
    logic [2:0]  lms_read;             // LMS read given to the memory at the last edge
    logic [2:0]  lms_read_done;
    logic        reg_issued;
    logic        reg_access;           // register access given to a memory at the last edge
    logic [2:0]  csb0;
    logic [2:0]  web0;
    logic [8:0]  addr0 [3];
    logic [31:0] din0 [3];
    logic [31:0] dout0 [3];
    logic [31:0] read_word [3];
    logic [31:0] unused_dout1 [3];

    // LMS ENGINE AND MULTIPLY-ACCUMULATE UNIT
    logic        sample_channel;
    logic        x_req;
    logic [8:0]  x_addr;
    logic        x_grant;
    logic        x_done;
    logic        d_req;
    logic [8:0]  d_addr;
    logic        d_grant;
    logic        d_done;
    logic        tap_valid;
    logic        tap_first;
    logic        tap_last;
    logic [31:0] coef;
    logic [31:0] operand;
    logic        conj;
    logic        acc_valid;
    logic [35:0] acc_re;
    logic [35:0] acc_im;

    // CAPTURE WINDOW
    assign pulse_rise = cal_pulse && !pulse_prev;
    assign raw_event = raw_valid & raw_in_pulse;
    assign hb_event = hb_valid & hb_in_pulse;
    assign capture_open = cal_pulse || raw_event != 2'b00 || hb_event != 2'b00;
    assign capture_end = tail == 6'd1 && !capture_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_prev <= 1'b0;
            tail <= '0;
        end else begin
            pulse_prev <= cal_pulse;
            if (capture_open) begin
                tail <= CAPTURE_TAIL;
            end else if (tail != 6'd0) begin
                tail <= tail - 6'd1;
            end
        end
    end

    for (genvar ch = 0; ch < 2; ch++) begin : g_channel

        // MAGNITUDE STAGE
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mav_valid[ch] <= 1'b0;
            end else begin
                mav_valid[ch] <= raw_event[ch] && !pulse_rise;
            end
        end

        always_ff @(posedge clk) begin
            if (raw_event[ch]) begin
                mav_core[ch] <= raw_core[ch];
                mav_magnitude[ch] <= raw_data[ch][11] ? 12'(-raw_data[ch]) : raw_data[ch];
            end
        end

        // SUMS AND COUNTS
        // One adder serves both cores, since a channel gives one sample a cycle.
        logic [32:0] sum_next;
        logic [15:0] count_now;

        assign sum_next = {1'b0, mav_sum[ch][mav_core[ch]]} + 33'(mav_magnitude[ch]);
        assign count_now = mav_count[ch][mav_core[ch]];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mav_sum[ch] <= '{32'd0, 32'd0};
                mav_count[ch] <= '{16'd0, 16'd0};
            end else if (pulse_rise) begin
                mav_sum[ch] <= '{32'd0, 32'd0};
                mav_count[ch] <= '{16'd0, 16'd0};
            end else if (mav_valid[ch]) begin
                mav_sum[ch][mav_core[ch]] <= sum_next[31:0] | {32{sum_next[32]}};
                mav_count[ch][mav_core[ch]] <= count_now + 16'(count_now != 16'hFFFF);
            end
        end

        // CAPTURE BUFFER WRITES
        // A capture write takes its port in the cycle that the HB2 output
        // arrives, straight from the channel's output register.
        assign capture_grant[ch] = hb_event[ch] && !capture_count[ch][9] && !pulse_rise;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_count[ch] <= '0;
            end else if (pulse_rise) begin
                capture_count[ch] <= '0;
            end else if (capture_grant[ch]) begin
                capture_count[ch] <= capture_count[ch] + 10'd1;
            end
        end
    end

    // PORT 0 PRIORITY
    // Capture first, then the LMS, then the register port. Every access is
    // given in one cycle, so a lower master waits at most while a higher
    // one keeps asking.
    assign lms_want[0] = x_req && !sample_channel;
    assign lms_want[1] = x_req && sample_channel;
    assign lms_want[2] = d_req;
    assign x_grant = lms_grant[0] || lms_grant[1];
    assign d_grant = lms_grant[2];

    assign capture_grant[2] = 1'b0;

    for (genvar m = 0; m < 3; m++) begin : g_port
        assign lms_grant[m] = lms_want[m] && !capture_grant[m];
        // granted again until done
        assign reg_grant[m] = reg_req && reg_select == 2'(m) && !lms_want[m] && !capture_grant[m];

        assign csb0[m] = !(capture_grant[m] || lms_grant[m] || reg_grant[m]);
        assign web0[m] = !(capture_grant[m] || (reg_grant[m] && reg_we));

        if (m < 2) begin : g_capture_pins
            assign addr0[m] = capture_grant[m] ? capture_count[m][8:0] : (lms_grant[m] ? x_addr : reg_addr);
            assign din0[m] = capture_grant[m] ? hb_data[m] : reg_wdata;
        end else begin : g_replica_pins
            assign addr0[m] = lms_grant[m] ? d_addr : reg_addr;
            assign din0[m] = reg_wdata;
        end

        // read data is valid after the falling edge, so it is taken with no
        // logic in front of the register
        always_ff @(posedge clk) begin
            read_word[m] <= dout0[m];
        end
    end

    // READ RETURN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_read <= '0;
            lms_read_done <= '0;
            reg_issued <= 1'b0;
            reg_access <= 1'b0;
            reg_done <= 1'b0;
        end else begin
            lms_read <= lms_grant;
            lms_read_done <= lms_read;
            reg_access <= reg_grant != 3'b000;
            reg_done <= reg_access;
            if (reg_grant != 3'b000) begin
                reg_issued <= 1'b1;
            end else if (reg_done) begin
                reg_issued <= 1'b0;
            end
        end
    end

    assign x_done = lms_read_done[0] || lms_read_done[1];
    assign d_done = lms_read_done[2];
    assign reg_rdata = reg_select[1] ? read_word[2] : read_word[{1'b0, reg_select[0]}];

    // MEMORIES
    sram_512x32 u_capture0 (
        .clk0(clk),
        .csb0(csb0[0]),
        .web0(web0[0]),
        .addr0(addr0[0]),
        .din0(din0[0]),
        .dout0(dout0[0]),
        .clk1(clk),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(unused_dout1[0])
    );

    sram_512x32 u_capture1 (
        .clk0(clk),
        .csb0(csb0[1]),
        .web0(web0[1]),
        .addr0(addr0[1]),
        .din0(din0[1]),
        .dout0(dout0[1]),
        .clk1(clk),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(unused_dout1[1])
    );

    sram_512x32 u_replica (
        .clk0(clk),
        .csb0(csb0[2]),
        .web0(web0[2]),
        .addr0(addr0[2]),
        .din0(din0[2]),
        .dout0(dout0[2]),
        .clk1(clk),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(unused_dout1[2])
    );

    // TRAINING
    // The start and abort levels are taken at the first edge that this
    // clock gives, which the calibration gate passes while they are high.
    assign lms_command_taken = lms_start || lms_abort;

    lms_engine #(
        .TAPS(TAPS)
    ) u_lms (
        .clk(clk),
        .rst_n(rst_n),
        .start(lms_start || (lms_auto && capture_end)),
        .abort(lms_abort || pulse_rise),
        .channels(lms_channels),
        .passes(lms_passes),
        .mu_shift(mu_shift),
        .source_set(set_active),
        .target_set(lms_set),
        .capture_count(capture_count),
        .busy(lms_busy),
        .done(lms_done),
        .aborted(lms_aborted),
        .collision(lms_collision),
        .mark(lms_mark),
        .mark_set(lms_mark_set),
        .bank_req(bank_req),
        .bank_we(bank_we),
        .bank_addr(bank_addr),
        .bank_wdata(bank_wdata),
        .bank_done(bank_done),
        .bank_rdata(bank_rdata),
        .bank_dropped(bank_dropped),
        .sample_channel(sample_channel),
        .x_req(x_req),
        .x_addr(x_addr),
        .x_grant(x_grant),
        .x_done(x_done),
        .x_data(lms_read_done[0] ? read_word[0] : read_word[1]),
        .d_req(d_req),
        .d_addr(d_addr),
        .d_grant(d_grant),
        .d_done(d_done),
        .d_data(read_word[2]),
        .tap_valid(tap_valid),
        .tap_first(tap_first),
        .tap_last(tap_last),
        .coef(coef),
        .operand(operand),
        .conj(conj),
        .acc_valid(acc_valid),
        .acc_re(acc_re),
        .acc_im(acc_im)
    );

    cmac u_cmac (
        .clk(clk),
        .rst_n(rst_n),
        .tap_valid(tap_valid),
        .tap_first(tap_first),
        .tap_last(tap_last),
        .coef(coef),
        .operand(operand),
        .conj(conj),
        .acc_valid(acc_valid),
        .acc_re(acc_re),
        .acc_im(acc_im)
    );

    // CLOCK REQUEST
    // Every one-cycle output and every access in flight keeps the gate open
    // for the edge that ends it.
    assign busy = tail != 6'd0 || mav_valid != 2'b00 || lms_read != 3'b000
                  || lms_read_done != 3'b000 || reg_issued || reg_access || reg_done || lms_busy || lms_done
                  || lms_aborted || lms_collision || lms_mark != 2'b00;

endmodule
