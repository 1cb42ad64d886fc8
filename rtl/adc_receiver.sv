// Converter capture, clock-crossing FIFO, sample count and admission for one channel.
module adc_receiver (
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [11:0] adc_data,
    input  logic        adc_core,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        rx_window,
    input  logic        cal_pulse,
    output logic        sample_valid,
    output logic        sample_first,
    output logic        sample_in_pulse,
    output logic [11:0] sample_data,
    output logic        sample_core,
    output logic [1:0]  sample_count,
    output logic        run_start,
    output logic        running,
    output logic        phase_lost,
    output logic        core_mismatch
);

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] to_binary(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        for (int i = 2; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // POINTERS AND HANDSHAKE
    logic [3:0] write_gray;       // clk_adc, no reset
    logic [3:0] read_gray;        // clk_core, no reset
    logic       write_ack;        // clk_adc
    logic       stop_request;     // clk_core, set by the core reset

    // PIN REGISTERS
    logic [11:0] pin_data;
    logic        pin_core;

    always_ff @(posedge clk_adc) begin
        pin_data <= adc_data;
        pin_core <= adc_core;
    end

    // WRITE SIDE
    logic        stop_seen;
    logic        write_enabled;
    logic [3:0]  read_gray_seen;
    logic [3:0]  write_count;
    logic        fifo_full;
    logic        write_now;
    logic [12:0] fifo_word [8];

    // Keep the reset value at 0. With 1, a converter reset alone would clear the write
    // pointer while the read side is still reading.
    sync_2ff u_stop_sync (
        .clk(clk_adc),
        .rst_n(rst_adc_n),
        .d(stop_request),
        .q(stop_seen)
    );

    sync_2ff #(
        .WIDTH(4)
    ) u_read_pointer_sync (
        .clk(clk_adc),
        .rst_n(rst_adc_n),
        .d(read_gray),
        .q(read_gray_seen)
    );

    assign write_count = to_binary(write_gray);
    assign fifo_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
    assign write_now = write_enabled && !fifo_full;

    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            write_ack <= 1'b0;
            write_enabled <= 1'b0;
        end else if (stop_seen) begin
            write_ack <= 1'b1;
            write_enabled <= 1'b0;
        end else if (write_ack) begin
            write_ack <= 1'b0;
            write_enabled <= 1'b1;
        end
    end

    // The pointer has no reset. It is cleared only while the read side holds its stop
    // request, so its synchronised copy never sees a jump.
    always_ff @(posedge clk_adc) begin
        if (stop_seen) begin
            write_gray <= '0;
        end else if (write_now) begin
            write_gray <= to_gray(write_count + 4'd1);
        end
    end

    always_ff @(posedge clk_adc) begin
        if (write_now) begin
            fifo_word[write_count[2:0]] <= {pin_core, pin_data};
        end
    end

    // READ SIDE RESTART
    logic adc_running;
    logic adc_running_last;
    logic ack_seen;
    logic reading;
    logic restart_done;

    sync_2ff u_adc_reset_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(rst_adc_n),
        .q(adc_running)
    );

    sync_2ff u_ack_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(write_ack),
        .q(ack_seen)
    );

    assign restart_done = stop_request && adc_running && ack_seen;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            stop_request <= 1'b1;
            reading <= 1'b0;
            adc_running_last <= 1'b0;
            phase_lost <= 1'b0;
        end else begin
            adc_running_last <= adc_running;
            phase_lost <= adc_running_last && !adc_running;
            if (!stop_request && !adc_running) begin
                stop_request <= 1'b1;
                reading <= 1'b0;
            end else if (restart_done) begin
                stop_request <= 1'b0;
            end else if (!stop_request && !ack_seen) begin
                reading <= 1'b1;
            end
        end
    end

    // FIFO READ
    logic [3:0]  write_gray_seen;
    logic [3:0]  read_count;
    logic        read_now;
    logic        fifo_valid;
    logic [11:0] fifo_data;
    logic        fifo_core;

    sync_2ff #(
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(write_gray),
        .q(write_gray_seen)
    );

    assign read_count = to_binary(read_gray);
    assign read_now = reading && (write_gray_seen != read_gray);

    always_ff @(posedge clk_core) begin
        if (restart_done) begin
            read_gray <= '0;
        end else if (read_now) begin
            read_gray <= to_gray(read_count + 4'd1);
        end
    end

    always_ff @(posedge clk_core) begin
        if (read_now) begin
            {fifo_core, fifo_data} <= fifo_word[read_count[2:0]];
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fifo_valid <= 1'b0;
        end else begin
            fifo_valid <= read_now;
        end
    end

    // SAMPLE COUNT AND ADMISSION
    // A sample read in the cycle that a restart begins is dropped with the count.
    logic       counted;
    logic [1:0] count;
    logic       count_valid;
    logic [1:0] next_count;
    logic       group_start;
    logic       admit;
    logic       in_pulse;
    logic       pulse_flag;

    assign counted = fifo_valid && reading && (count_valid || !fifo_core);
    assign count = count_valid ? next_count : 2'd0;
    assign group_start = count == 2'd0;
    assign admit = group_start ? (rx_window || cal_pulse) : running;
    assign in_pulse = group_start ? cal_pulse : pulse_flag;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            count_valid <= 1'b0;
            next_count <= 2'd0;
            running <= 1'b0;
            pulse_flag <= 1'b0;
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            sample_in_pulse <= 1'b0;
            sample_core <= 1'b0;
            sample_count <= 2'd0;
            core_mismatch <= 1'b0;
        end else begin
            sample_valid <= counted && admit;
            sample_first <= counted && admit && group_start && !running;
            core_mismatch <= counted && (fifo_core != count[0]);
            if (!reading) begin
                count_valid <= 1'b0;
                running <= 1'b0;
            end else if (counted) begin
                count_valid <= 1'b1;
                next_count <= count + 2'd1;
                if (group_start) begin
                    running <= admit;
                    pulse_flag <= in_pulse;
                end
                sample_in_pulse <= in_pulse;
                sample_core <= fifo_core;
                sample_count <= count;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (counted) begin
            sample_data <= fifo_data;
        end
    end

    assign run_start = sample_first;

    // CROSSING CHECKS
    assert property (@(posedge clk_core) disable iff (!rst_core_n)
        !stop_request && $past(!stop_request)
        |-> $countones(write_gray_seen ^ $past(write_gray_seen)) <= 1);

    assert property (@(posedge clk_core) disable iff (!rst_core_n)
        !stop_request && $past(!stop_request)
        |-> 4'(to_binary(write_gray_seen) - read_count) <= 4'd8);

    // The read side runs faster, so its pointer can step twice between converter edges.
    // Each step is still one bit in its own domain, and the copy only moves forward.
    assert property (@(posedge clk_core) disable iff (!rst_core_n)
        !stop_request && $past(!stop_request)
        |-> $countones(read_gray ^ $past(read_gray)) <= 1);

    assert property (@(posedge clk_adc) disable iff (!rst_adc_n)
        write_enabled && $past(write_enabled)
        |-> 4'(to_binary(read_gray_seen) - to_binary($past(read_gray_seen))) <= 4'd2);

    assert property (@(posedge clk_adc) disable iff (!rst_adc_n)
        write_enabled && $past(write_enabled)
        |-> 4'(write_count - to_binary(read_gray_seen)) <= 4'd8);

endmodule
