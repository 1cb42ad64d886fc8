// Register file and SRAM access master behind the four-phase register port.
module register_port #(
    parameter int TAPS = 8
) (
    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         clk_core,
    input  logic         rst_core_n,
    output logic [15:0]  gain [2][2],
    output logic [6:0]   set_request [2],
    output logic [127:0] set_marks [2],
    input  logic [6:0]   set_active [2],
    input  logic [1:0]   mark_clear,
    input  logic [6:0]   mark_clear_set [2],
    input  logic [1:0]   run_start,
    input  logic [1:0]   running,
    input  logic [1:0]   phase_lost,
    input  logic [1:0]   core_mismatch,
    input  logic [1:0]   overflow,
    output logic         lms_auto,
    output logic [1:0]   lms_channels,
    output logic [3:0]   lms_passes,
    output logic [3:0]   mu_shift,
    output logic [6:0]   lms_set [2],
    output logic         lms_start,
    output logic         lms_abort,
    input  logic         lms_command_taken,
    input  logic         lms_busy,
    input  logic         lms_done,
    input  logic         lms_aborted,
    input  logic         lms_collision,
    input  logic [1:0]   lms_mark,
    input  logic [6:0]   lms_mark_set [2],
    input  logic [9:0]   capture_count [2],
    input  logic [31:0]  mav_sum [2][2],
    input  logic [15:0]  mav_count [2][2],
    output logic [1:0]   bank_req,
    output logic         bank_we,
    output logic [8:0]   bank_addr,
    output logic [31:0]  bank_wdata,
    input  logic [1:0]   bank_done,
    input  logic [31:0]  bank_rdata [2],
    input  logic [1:0]   bank_dropped,
    output logic         cal_req,
    output logic         cal_we,
    output logic [1:0]   cal_select,
    output logic [8:0]   cal_addr,
    output logic [31:0]  cal_wdata,
    input  logic         cal_done,
    input  logic [31:0]  cal_rdata
);

    localparam int SETS = (TAPS == 4) ? 128 : 64;
    localparam logic [31:0] ID_VALUE = 32'h4D44_4645;
    localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SETS), 4'd4, 4'(TAPS)};

    // ADDRESS MAP
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONFIG = 8'h01;
    localparam logic [7:0] ADDR_CONTROL = 8'h02;
    localparam logic [7:0] ADDR_COMMAND = 8'h03;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_MEM_ADDR = 8'h30;
    localparam logic [7:0] ADDR_MEM_DATA = 8'h31;
    localparam logic [7:0] ADDR_CYCLE = 8'h32;

    // channel block offsets
    localparam logic [3:0] OFFSET_SET_REQUEST = 4'h0;
    localparam logic [3:0] OFFSET_SET_ACTIVE = 4'h1;
    localparam logic [3:0] OFFSET_LMS_SET = 4'h2;
    localparam logic [3:0] OFFSET_MARK_SET = 4'h3;
    localparam logic [3:0] OFFSET_CH_STATUS = 4'h8;
    localparam logic [3:0] OFFSET_DROP_COUNT = 4'h9;
    localparam logic [3:0] OFFSET_FIRST_CYCLE = 4'hA;
    localparam logic [3:0] OFFSET_CAPTURE_COUNT = 4'hB;
    localparam logic [3:0] OFFSET_SUM0 = 4'hC;
    localparam logic [3:0] OFFSET_COUNT0 = 4'hD;
    localparam logic [3:0] OFFSET_SUM1 = 4'hE;
    localparam logic [3:0] OFFSET_COUNT1 = 4'hF;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        MEMORY,
        FINISH
    } state_t;

    // CROSSING SIGNALS
    logic        request;
    logic        held_write;
    logic [7:0]  held_addr;
    logic [31:0] held_wdata;
    logic        core_done;
    logic        core_busy;
    logic [31:0] core_rdata;
    logic        request_seen;
    logic        request_prev;
    logic        request_edge;

    // ACCESS STATE
    state_t      state;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic [31:0] read_value;

    // DECODE
    logic        block_hit;         // one of the two channel blocks
    logic        block_channel;
    logic [3:0]  block_offset;
    logic        write_strobe;
    logic [1:0]  channel_write;
    logic        control_write;
    logic        command_write;
    logic        status_write;
    logic        gain_write;
    logic        mem_addr_write;
    logic        mem_data_access;

    // REGISTERS
    logic [11:0] mem_addr;
    logic [2:0]  memory;
    logic [8:0]  word;
    logic [8:0]  word_next;
    logic [31:0] cycle;
    logic [31:0] first_cycle [2];
    logic [15:0] drop_count [2];
    logic [1:0]  overflow_flag;
    logic [1:0]  phase_lost_flag;
    logic [1:0]  core_mismatch_flag;
    logic        lms_done_flag;
    logic        lms_aborted_flag;
    logic        lms_collision_flag;
    logic        write_dropped_flag;

    // MEMORY PATH
    logic        memory_done;
    logic [31:0] memory_rdata;
    logic        memory_dropped;

    // HOST FRONT END
    reg_frontend u_frontend (
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_n),
        .rst_core_n(rst_core_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .request(request),
        .held_write(held_write),
        .held_addr(held_addr),
        .held_wdata(held_wdata),
        .core_done(core_done),
        .core_busy(core_busy),
        .core_rdata(core_rdata)
    );

    // REQUEST EDGE
    // The synchroniser and the previous-value flop both come out of reset
    // high, so a request level left standing across a core reset is never
    // taken as new.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(request),
        .q(request_seen)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_prev <= 1'b1;
        end else begin
            request_prev <= request_seen;
        end
    end

    assign request_edge = request_seen & !request_prev;

    // HELD FIELDS INTO THE CORE
    always_ff @(posedge clk_core) begin
        if (request_edge && state == IDLE) begin
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
        end
    end

    // ADDRESS DECODE
    assign block_hit = (access_addr[7:6] == 2'b00) && (access_addr[5] != access_addr[4]);
    assign block_channel = access_addr[5];
    assign block_offset = access_addr[3:0];
    assign write_strobe = (state == EXECUTE) && access_write;
    assign control_write = write_strobe && access_addr == ADDR_CONTROL;
    assign command_write = write_strobe && access_addr == ADDR_COMMAND;
    assign status_write = write_strobe && access_addr == ADDR_STATUS;
    assign gain_write = write_strobe && access_addr[7:2] == 6'b000010;
    assign mem_addr_write = write_strobe && access_addr == ADDR_MEM_ADDR;
    assign mem_data_access = access_addr == ADDR_MEM_DATA;
    assign channel_write[0] = write_strobe && block_hit && !block_channel;
    assign channel_write[1] = write_strobe && block_hit && block_channel;

    // READ MUX
    always_comb begin
        read_value = '0;
        if (block_hit) begin
            case (block_offset)
                OFFSET_SET_REQUEST: read_value = 32'(set_request[block_channel]);
                OFFSET_SET_ACTIVE: read_value = 32'(set_active[block_channel]);
                OFFSET_LMS_SET: read_value = 32'(lms_set[block_channel]);
                OFFSET_MARK_SET: read_value = '0;
                OFFSET_CH_STATUS: read_value = {23'd0, running[block_channel], 5'd0, core_mismatch_flag[block_channel],
                                                phase_lost_flag[block_channel], overflow_flag[block_channel]};
                OFFSET_DROP_COUNT: read_value = 32'(drop_count[block_channel]);
                OFFSET_FIRST_CYCLE: read_value = first_cycle[block_channel];
                OFFSET_CAPTURE_COUNT: read_value = 32'(capture_count[block_channel]);
                OFFSET_SUM0: read_value = mav_sum[block_channel][0];
                OFFSET_COUNT0: read_value = 32'(mav_count[block_channel][0]);
                OFFSET_SUM1: read_value = mav_sum[block_channel][1];
                OFFSET_COUNT1: read_value = 32'(mav_count[block_channel][1]);
                default: read_value = set_marks[block_channel][32 * block_offset[1:0] +: 32];
            endcase
        end else begin
            case (access_addr)
                ADDR_ID: read_value = ID_VALUE;
                ADDR_CONFIG: read_value = CONFIG_VALUE;
                ADDR_CONTROL: read_value = {20'd0, mu_shift, lms_passes, 1'b0, lms_channels, lms_auto};
                ADDR_STATUS: read_value = {27'd0, write_dropped_flag, lms_collision_flag, lms_aborted_flag,
                                           lms_done_flag, lms_busy};
                8'h08, 8'h09, 8'h0A, 8'h0B: read_value = 32'(gain[access_addr[1]][access_addr[0]]);
                ADDR_MEM_ADDR: read_value = 32'(mem_addr);
                ADDR_CYCLE: read_value = cycle;
                default: read_value = '0;
            endcase
        end
    end

    // MEMORY SELECT
    assign memory = mem_addr[11:9];
    assign word = mem_addr[8:0];
    assign word_next = memory[2] ? word + 9'd1 : {1'b0, word[7:0] + 8'd1};
    assign memory_done = memory[2] ? cal_done : bank_done[memory[1]];
    assign memory_rdata = memory[2] ? cal_rdata : bank_rdata[memory[1]];
    assign memory_dropped = !memory[2] && bank_dropped[memory[1]];

    assign bank_we = access_write;
    assign bank_addr = {memory[0], word[7:0]};
    assign bank_wdata = access_wdata;
    assign cal_we = access_write;
    assign cal_select = memory[1:0];
    assign cal_addr = word;
    assign cal_wdata = access_wdata;

    // ACCESS SEQUENCE
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state <= IDLE;
            core_busy <= 1'b0;
            core_done <= 1'b0;
            core_rdata <= '0;
            bank_req <= '0;
            cal_req <= 1'b0;
            mem_addr <= '0;
            write_dropped_flag <= 1'b0;
        end else begin
            if (status_write && access_wdata[4]) begin
                write_dropped_flag <= 1'b0;
            end
            if (mem_addr_write) begin
                mem_addr <= access_wdata[11:0];
            end

            case (state)
                IDLE: begin
                    if (request_edge) begin
                        core_busy <= 1'b1;
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (mem_data_access && memory != 3'd7) begin
                        bank_req[0] <= !memory[2] && !memory[1];
                        bank_req[1] <= !memory[2] && memory[1];
                        cal_req <= memory[2];
                        state <= MEMORY;
                    end else begin
                        if (mem_data_access) begin
                            mem_addr[8:0] <= word_next;
                        end
                        core_rdata <= (access_write || mem_data_access) ? '0 : read_value;
                        core_done <= 1'b1;
                        state <= FINISH;
                    end
                end
                MEMORY: begin
                    if (memory_done) begin
                        bank_req <= '0;
                        cal_req <= 1'b0;
                        mem_addr[8:0] <= word_next;
                        core_rdata <= access_write ? '0 : memory_rdata;
                        if (access_write && memory_dropped) begin
                            write_dropped_flag <= 1'b1;
                        end
                        core_done <= 1'b1;
                        state <= FINISH;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        core_done <= 1'b0;
                        core_busy <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // CONTROL REGISTERS
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lms_auto <= 1'b0;
            lms_channels <= 2'b11;
            lms_passes <= 4'd0;
            mu_shift <= 4'd8;
            gain <= '{'{16'h8000, 16'h8000}, '{16'h8000, 16'h8000}};
            set_request <= '{default: 7'd0};
            lms_set <= '{default: 7'd1};
        end else begin
            if (control_write) begin
                lms_auto <= access_wdata[0];
                lms_channels <= access_wdata[2:1];
                lms_passes <= access_wdata[7:4];
                mu_shift <= access_wdata[11:8];
            end
            if (gain_write) begin
                gain[access_addr[1]][access_addr[0]] <= access_wdata[15:0];
            end
            for (int ch = 0; ch < 2; ch++) begin
                if (channel_write[ch] && block_offset == OFFSET_SET_REQUEST) begin
                    set_request[ch] <= access_wdata[6:0];
                end
                if (channel_write[ch] && block_offset == OFFSET_LMS_SET) begin
                    lms_set[ch] <= access_wdata[6:0];
                end
            end
        end
    end

    // TRAINING COMMANDS
    // Start and abort stay up until the estimator takes them, because its
    // gated clock may be stopped when the command is written.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lms_start <= 1'b0;
            lms_abort <= 1'b0;
        end else begin
            lms_start <= (lms_start && !lms_command_taken) || (command_write && access_wdata[0]);
            lms_abort <= (lms_abort && !lms_command_taken) || (command_write && access_wdata[1]);
        end
    end

    // TRAINING STATUS
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lms_done_flag <= 1'b0;
            lms_aborted_flag <= 1'b0;
            lms_collision_flag <= 1'b0;
        end else begin
            lms_done_flag <= (lms_done_flag && !(status_write && access_wdata[1])) || lms_done;
            lms_aborted_flag <= (lms_aborted_flag && !(status_write && access_wdata[2])) || lms_aborted;
            lms_collision_flag <= (lms_collision_flag && !(status_write && access_wdata[3])) || lms_collision;
        end
    end

    // CYCLE COUNTER
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cycle <= '0;
        end else begin
            cycle <= cycle + 32'd1;
        end
    end

    // CHANNEL STATUS
    for (genvar ch = 0; ch < 2; ch++) begin : g_channel
        logic status_clear;
        logic count_clear;

        assign status_clear = channel_write[ch] && block_offset == OFFSET_CH_STATUS;
        assign count_clear = channel_write[ch] && block_offset == OFFSET_DROP_COUNT;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                overflow_flag[ch] <= 1'b0;
                phase_lost_flag[ch] <= 1'b0;
                core_mismatch_flag[ch] <= 1'b0;
                drop_count[ch] <= '0;
                first_cycle[ch] <= '0;
            end else begin
                overflow_flag[ch] <= (overflow_flag[ch] && !(status_clear && access_wdata[0])) || overflow[ch];
                phase_lost_flag[ch] <= (phase_lost_flag[ch] && !(status_clear && access_wdata[1])) || phase_lost[ch];
                core_mismatch_flag[ch] <= (core_mismatch_flag[ch] && !(status_clear && access_wdata[2]))
                                          || core_mismatch[ch];
                if (count_clear) begin
                    drop_count[ch] <= 16'(overflow[ch]);
                end else if (overflow[ch] && drop_count[ch] != 16'hFFFF) begin
                    drop_count[ch] <= drop_count[ch] + 16'd1;
                end
                if (run_start[ch]) begin
                    first_cycle[ch] <= cycle;
                end
            end
        end

        // SET MARKS
        // A clear from a bank write or a converter reset wins over a mark
        // given in the same cycle.
        logic [SETS-1:0] marks;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                marks <= '0;
            end else begin
                for (int set = 0; set < SETS; set++) begin
                    if (phase_lost[ch] || (mark_clear[ch] && mark_clear_set[ch] == 7'(set))) begin
                        marks[set] <= 1'b0;
                    end else if ((channel_write[ch] && block_offset == OFFSET_MARK_SET && access_wdata[6:0] == 7'(set))
                                 || (lms_mark[ch] && lms_mark_set[ch] == 7'(set))) begin
                        marks[set] <= 1'b1;
                    end
                end
            end
        end

        assign set_marks[ch] = 128'(marks);
    end

    // HANDSHAKE RULES
    access_from_idle : assert property (@(posedge clk_core) disable iff (!rst_core_n)
        request_edge |-> state == IDLE);

    done_until_request_falls : assert property (@(posedge clk_core) disable iff (!rst_core_n)
        core_done && request_seen |=> core_done);

    one_access_per_request : assert property (@(posedge clk_core) disable iff (!rst_core_n)
        core_done |-> !request_edge);

    bank_request_held : assert property (@(posedge clk_core) disable iff (!rst_core_n)
        (bank_req != 2'b00) && !memory_done |=> $stable({bank_req, bank_we, bank_addr, bank_wdata}));

    cal_request_held : assert property (@(posedge clk_core) disable iff (!rst_core_n)
        cal_req && !cal_done |=> $stable({cal_req, cal_we, cal_select, cal_addr, cal_wdata}));

endmodule
