// Sign-error LMS training of the equalizer taps on a captured pulse.
module lms_engine #(
    parameter int TAPS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         abort,
    input  logic [1:0]   channels,
    input  logic [3:0]   passes,            // PASSES minus one
    input  logic [3:0]   mu_shift,
    input  logic [6:0]   source_set [2],
    input  logic [6:0]   target_set [2],
    input  logic [9:0]   capture_count [2],
    output logic         busy,
    output logic         done,
    output logic         aborted,
    output logic         collision,
    output logic [1:0]   mark,
    output logic [6:0]   mark_set [2],
    output logic [1:0]   bank_req,
    output logic         bank_we,
    output logic [8:0]   bank_addr,
    output logic [31:0]  bank_wdata,
    input  logic [1:0]   bank_done,
    input  logic [31:0]  bank_rdata [2],
    input  logic [1:0]   bank_dropped,
    output logic         sample_channel,
    output logic         x_req,
    output logic [8:0]   x_addr,
    input  logic         x_grant,
    input  logic         x_done,
    input  logic [31:0]  x_data,
    output logic         d_req,
    output logic [8:0]   d_addr,
    input  logic         d_grant,
    input  logic         d_done,
    input  logic [31:0]  d_data,
    output logic         tap_valid,
    output logic         tap_first,
    output logic         tap_last,
    output logic [31:0]  coef,
    output logic [31:0]  operand,
    output logic         conj,
    input  logic         acc_valid,
    input  logic [35:0]  acc_re,
    input  logic [35:0]  acc_im
);

    localparam int DIRECT = TAPS - 2;
    localparam int CENTRE = (DIRECT / 2 - 1 > 0) ? DIRECT / 2 - 1 : 0;
    localparam int SWEEP_FEED_END = TAPS + 2;       // last cycle that presents a tap
    localparam int SWEEP_UPDATE_END = TAPS;         // last cycle that rotates the ring

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        PASS_START,
        FETCH,
        SWEEP,
        WAIT_SUM,
        NEXT_SAMPLE,
        FLUSH,
        WRITE,
        FINISH,
        DRAIN
    } state_t;

    // delay of the operand of each word
    function automatic int delay_of(input int word);
        if (word < DIRECT) begin
            return word;
        end
        return (word == DIRECT) ? CENTRE : CENTRE + 1;
    endfunction

    // sat16(rnd(value, 8)) of a working tap part
    function automatic logic [15:0] round_tap(input logic [23:0] value);
        logic [16:0] rounded;
        rounded = 17'(({value[23], value} + 25'd128) >>> 8);
        if (rounded[16] != rounded[15]) begin
            return rounded[16] ? 16'h8000 : 16'h7FFF;
        end
        return rounded[15:0];
    endfunction

    // sat16(rnd(value, 14)) of an accumulated sum
    function automatic logic signed [15:0] round_sum(input logic [35:0] value);
        logic [22:0] rounded;
        rounded = 23'(({value[35], value} + 37'd8192) >>> 14);
        if (rounded[22:15] != {8{rounded[15]}}) begin
            return rounded[22] ? 16'sh8000 : 16'sh7FFF;
        end
        return rounded[15:0];
    endfunction

    // plus or minus the real part plus or minus the imaginary part
    function automatic logic [17:0] sign_step(input logic [15:0] first, input logic first_positive,
                                              input logic [15:0] second, input logic second_positive);
        logic [17:0] first_term;
        logic [17:0] second_term;
        first_term = {{2{first[15]}}, first} ^ {18{!first_positive}};
        second_term = {{2{second[15]}}, second} ^ {18{!second_positive}};
        return first_term + second_term + 18'(!first_positive) + 18'(!second_positive);
    endfunction

    // sat24(value + ((step * 2**7) >> mu_shift))
    function automatic logic [23:0] update_tap(input logic [23:0] value, input logic [17:0] step,
                                               input logic [3:0] shift);
        logic signed [24:0] increment;
        logic [25:0] sum;
        increment = $signed({step, 7'd0}) >>> shift;
        sum = {{2{value[23]}}, value} + {increment[24], increment};
        if (sum[25:23] != {3{sum[23]}}) begin
            return sum[25] ? 24'h800000 : 24'h7FFFFF;
        end
        return sum[23:0];
    endfunction

    state_t      state;
    state_t      flush_next;
    logic        channel;
    logic [1:0]  channels_run;
    logic [3:0]  passes_run;
    logic [3:0]  shift_run;
    logic [6:0]  source_run [2];
    logic [6:0]  target_run [2];
    logic [3:0]  pass;
    logic [8:0]  sample;
    logic [9:0]  count;
    logic [2:0]  word;
    logic        collided;

    // WORKING SET AND HISTORY
    logic [47:0] ring [TAPS];              // {I, Q} of each working tap, word 0 at the head
    logic [31:0] history [DIRECT + 1];     // newest captured sample first
    logic        ring_shift;
    logic [47:0] ring_tail;
    logic [31:0] loaded_word;

    // SWEEP PIPELINE
    logic [3:0]  sweep;
    logic        sweep_feed;
    logic        update_pending;
    logic        sign_re;                  // e >= 0 for the last sample
    logic        sign_im;
    logic [17:0] step_re;
    logic [17:0] step_im;
    logic [2:0]  step_word;
    logic [31:0] step_sample;
    logic        rotate;
    logic [2:0]  feed_word;
    logic        feeding;

    // SAMPLE READS
    logic        x_wait;
    logic        x_ready;
    logic        d_wait;
    logic [31:0] d_word;
    logic        sum_pending;
    logic        write_armed;

    assign count = capture_count[channel];
    assign busy = state != IDLE;
    assign sample_channel = channel;
    assign d_addr = sample;

    // TAP STEP
    // The step for word t uses v[n - d(t)] of the previous sample, which
    // sits one place further down the history once the next sample is in.
    assign step_word = sweep[2:0];

    always_comb begin
        step_sample = history[1];
        for (int t = 0; t < TAPS; t++) begin
            if (step_word == 3'(t)) begin
                step_sample = history[delay_of(t) + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_word >= 3'(DIRECT)) begin
            step_re <= sign_step(step_sample[31:16], sign_re, step_sample[15:0], !sign_im);
            step_im <= sign_step(step_sample[31:16], sign_im, step_sample[15:0], sign_re);
        end else begin
            step_re <= sign_step(step_sample[31:16], sign_re, step_sample[15:0], sign_im);
            step_im <= sign_step(step_sample[31:16], sign_im, step_sample[15:0], !sign_re);
        end
    end

    // RING OF WORKING TAPS
    assign rotate = state == SWEEP && sweep >= 4'd1 && sweep <= 4'(SWEEP_UPDATE_END);
    assign loaded_word = bank_rdata[channel];

    always_comb begin
        ring_shift = 1'b0;
        ring_tail = ring[0];
        if (state == LOAD && bank_done[channel]) begin
            ring_shift = 1'b1;
            ring_tail = {loaded_word[31:16], 8'd0, loaded_word[15:0], 8'd0};
        end else if (rotate) begin
            ring_shift = 1'b1;
            if (update_pending) begin
                ring_tail = {update_tap(ring[0][47:24], step_re, shift_run),
                             update_tap(ring[0][23:0], step_im, shift_run)};
            end
        end else if (state == WRITE && bank_req == 2'b00 && !write_armed) begin
            ring_shift = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_shift) begin
            for (int t = 0; t < TAPS - 1; t++) begin
                ring[t] <= ring[t + 1];
            end
            ring[TAPS - 1] <= ring_tail;
        end
    end

    // Coefficient of the word that last reached the tail, for the
    // multiply-accumulate unit and for the write-back alike.
    always_ff @(posedge clk) begin
        coef <= {round_tap(ring[TAPS - 1][47:24]), round_tap(ring[TAPS - 1][23:0])};
    end

    assign bank_wdata = coef;

    // TAP FEED
    assign feed_word = 3'(sweep - 4'd3);
    assign feeding = state == SWEEP && sweep_feed && sweep >= 4'd3 && sweep <= 4'(SWEEP_FEED_END);
    assign tap_valid = feeding;
    assign tap_first = feeding && feed_word == 3'd0;
    assign tap_last = feeding && feed_word == 3'(TAPS - 1);
    assign conj = feed_word >= 3'(DIRECT);

    always_comb begin
        operand = history[0];
        for (int t = 0; t < TAPS; t++) begin
            if (feed_word == 3'(t)) begin
                operand = history[delay_of(t)];
            end
        end
    end

    // HISTORY
    always_ff @(posedge clk) begin
        if (state == PASS_START) begin
            for (int k = 0; k <= DIRECT; k++) begin
                history[k] <= '0;
            end
        end else if (x_done || state == FLUSH) begin
            history[0] <= x_done ? x_data : '0;
            for (int k = 1; k <= DIRECT; k++) begin
                history[k] <= history[k - 1];
            end
        end
    end

    // ERROR SIGNS
    always_ff @(posedge clk) begin
        if (d_done) begin
            d_word <= d_data;
        end
        if (acc_valid && state == WAIT_SUM) begin
            sign_re <= $signed(d_word[31:16]) >= round_sum(acc_re);
            sign_im <= $signed(d_word[15:0]) >= round_sum(acc_im);
        end
    end

    // TRAINING SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            flush_next <= IDLE;
            channel <= 1'b0;
            channels_run <= '0;
            passes_run <= '0;
            shift_run <= '0;
            source_run <= '{default: 7'd0};
            target_run <= '{default: 7'd0};
            pass <= '0;
            sample <= '0;
            word <= '0;
            collided <= 1'b0;
            sweep <= '0;
            sweep_feed <= 1'b0;
            update_pending <= 1'b0;
            x_req <= 1'b0;
            x_addr <= '0;
            x_wait <= 1'b0;
            x_ready <= 1'b0;
            d_req <= 1'b0;
            d_wait <= 1'b0;
            sum_pending <= 1'b0;
            write_armed <= 1'b0;
            bank_req <= '0;
            bank_we <= 1'b0;
            bank_addr <= '0;
            done <= 1'b0;
            aborted <= 1'b0;
            collision <= 1'b0;
            mark <= '0;
            mark_set <= '{default: 7'd0};
        end else begin
            done <= 1'b0;
            aborted <= 1'b0;
            collision <= 1'b0;
            mark <= '0;

            // read bookkeeping
            if (x_req && x_grant) begin
                x_req <= 1'b0;
                x_wait <= 1'b1;
            end
            if (x_done) begin
                x_wait <= 1'b0;
                x_ready <= 1'b1;
            end
            if (d_req && d_grant) begin
                d_req <= 1'b0;
                d_wait <= 1'b1;
            end
            if (d_done) begin
                d_wait <= 1'b0;
            end
            if (tap_last) begin
                sum_pending <= 1'b1;
            end else if (acc_valid) begin
                sum_pending <= 1'b0;
            end

            if (abort && state != IDLE && state != DRAIN) begin
                aborted <= 1'b1;
                x_req <= 1'b0;
                d_req <= 1'b0;
                state <= DRAIN;
            end else begin
                case (state)
                    IDLE: begin
                        if (start && !abort) begin
                            channels_run <= channels;
                            passes_run <= passes;
                            shift_run <= mu_shift;
                            source_run <= source_set;
                            target_run <= target_set;
                            collided <= 1'b0;
                            channel <= !channels[0];
                            word <= '0;
                            state <= (channels == 2'b00) ? FINISH : LOAD;
                        end
                    end

                    // working set from the source set, one word per access
                    LOAD: begin
                        if (bank_done[channel]) begin
                            bank_req <= '0;
                            word <= word + 3'd1;
                            if (word == 3'(TAPS - 1)) begin
                                pass <= '0;
                                update_pending <= 1'b0;
                                state <= PASS_START;
                            end
                        end else if (bank_req == 2'b00) begin
                            bank_req[channel] <= 1'b1;
                            bank_we <= 1'b0;
                            bank_addr <= bank_location(source_run[channel], word);
                        end
                    end

                    PASS_START: begin
                        sample <= '0;
                        x_ready <= 1'b0;
                        if (count == 10'd0) begin
                            state <= WRITE;
                            word <= '0;
                        end else begin
                            x_req <= 1'b1;
                            x_addr <= '0;
                            state <= FETCH;
                        end
                    end

                    FETCH: begin
                        if (x_ready) begin
                            sweep <= '0;
                            sweep_feed <= 1'b1;
                            state <= SWEEP;
                        end
                    end

                    SWEEP: begin
                        sweep <= sweep + 4'd1;
                        if (sweep == 4'd0 && sweep_feed) begin
                            x_ready <= 1'b0;
                            d_req <= 1'b1;
                        end
                        if (!sweep_feed && sweep == 4'(SWEEP_UPDATE_END)) begin
                            update_pending <= 1'b0;
                            word <= '0;
                            state <= flush_next;
                        end
                        if (sweep_feed && sweep == 4'(SWEEP_FEED_END)) begin
                            if (10'(sample) + 10'd1 < count) begin
                                x_req <= 1'b1;
                                x_addr <= sample + 9'd1;
                            end
                            state <= WAIT_SUM;
                        end
                    end

                    WAIT_SUM: begin
                        if (acc_valid) begin
                            update_pending <= 1'b1;
                            if (10'(sample) + 10'd1 < count) begin
                                sample <= sample + 9'd1;
                                state <= NEXT_SAMPLE;
                            end else begin
                                flush_next <= (pass == passes_run) ? WRITE : PASS_START;
                                pass <= pass + 4'd1;
                                state <= FLUSH;
                            end
                        end
                    end

                    NEXT_SAMPLE: begin
                        if (x_ready) begin
                            sweep <= '0;
                            sweep_feed <= 1'b1;
                            state <= SWEEP;
                        end
                    end

                    // a zero goes into the history so the last sample's
                    // steps are taken from the same places as in a sweep
                    FLUSH: begin
                        sweep <= '0;
                        sweep_feed <= 1'b0;
                        state <= SWEEP;
                    end

                    // each word is rotated to the tail, rounded, then written
                    WRITE: begin
                        if (bank_done[channel]) begin
                            bank_req <= '0;
                            write_armed <= 1'b0;
                            word <= word + 3'd1;
                            if (bank_dropped[channel]) begin
                                collided <= 1'b1;
                                collision <= 1'b1;
                            end
                            if (word == 3'(TAPS - 1)) begin
                                if (!channel && channels_run[1]) begin
                                    channel <= 1'b1;
                                    word <= '0;
                                    state <= LOAD;
                                end else begin
                                    state <= FINISH;
                                end
                            end
                        end else if (bank_req == 2'b00) begin
                            if (write_armed) begin
                                bank_req[channel] <= 1'b1;
                                bank_we <= 1'b1;
                                bank_addr <= bank_location(target_run[channel], word);
                            end else begin
                                write_armed <= 1'b1;
                            end
                        end
                    end

                    // both targets are marked only when every write landed
                    FINISH: begin
                        done <= 1'b1;
                        mark <= collided ? 2'b00 : channels_run;
                        mark_set[0] <= set_index(target_run[0]);
                        mark_set[1] <= set_index(target_run[1]);
                        state <= IDLE;
                    end

                    // the bank request is dropped at once
                    default: begin
                        bank_req <= '0;
                        if (!(bank_req != 2'b00 && !bank_done[channel]) && !x_wait && !d_wait && !sum_pending) begin
                            write_armed <= 1'b0;
                            state <= IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // BANK LOCATION
    // With four taps a set fills one bank word range and bit 6 picks the
    // bank. Otherwise words 4 and up of every set sit in bank 1.
    function automatic logic [6:0] set_index(input logic [6:0] set);
        return (TAPS == 4) ? set : {1'b0, set[5:0]};
    endfunction

    function automatic logic [8:0] bank_location(input logic [6:0] set, input logic [2:0] tap);
        logic bank;
        bank = (TAPS == 4) ? set[6] : tap[2];
        return {bank, set[5:0], tap[1:0]};
    endfunction

endmodule
