// Widely linear equalizer with its coefficient banks and their port 0 arbiter.
module wl_equalizer #(
    parameter int TAPS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         v_valid,
    input  logic         v_first,
    input  logic [31:0]  v_data,
    input  logic [6:0]   set_request,
    input  logic [127:0] set_marks,
    output logic [6:0]   set_active,
    output logic         mark_clear,
    output logic [6:0]   mark_clear_set,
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
    output logic         y_valid,
    output logic [31:0]  y_data,
    output logic         busy
);

    localparam int UNITS = (TAPS + 3) / 4;
    localparam int DIRECT = TAPS - 2;
    localparam int CENTRE = (DIRECT / 2 > 1) ? DIRECT / 2 - 1 : 0;
    localparam int HISTORY = ((DIRECT - 1 > CENTRE + 1) ? DIRECT - 1 : CENTRE + 1) + 1;
    localparam int SETS = (TAPS <= 4) ? 128 : 64;

    // Slot start to the fall of y_valid: delay-line shift, four words into
    // the cmac input register, three cmac stages, output, one to clear.
    localparam int FLIGHT = 10;

    if (TAPS < 4 || TAPS > 8) begin : g_taps_check
        $error("wl_equalizer supports TAPS from 4 to 8");
    end

    // Delay of word t in the delay line
    function automatic int tap_delay(input int word);
        if (word >= TAPS) begin
            return 0;
        end
        if (word < DIRECT) begin
            return word;
        end
        return CENTRE + word - DIRECT;
    endfunction

    // Set that holds a bank word
    function automatic logic [6:0] set_of(input logic [8:0] addr);
        return (TAPS <= 4) ? {addr[8], addr[7:2]} : {1'b0, addr[7:2]};
    endfunction

    // Saturate a rounded sum that is still scaled by 2**14
    function automatic logic [15:0] saturate(input logic [35:0] total);
        logic signed [21:0] rounded;
        rounded = total[35:14];
        if (rounded > 22'sd32767) begin
            return 16'h7fff;
        end
        if (rounded < -22'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    // INPUT REGISTER AND SLOT
    logic        in_full;
    logic        in_first;
    logic [31:0] in_data;
    logic        slot_start;
    logic        slot_run;
    logic [1:0]  slot_phase;
    logic        shift;
    logic [3:0]  flight;

    // The sample enters the delay line in the slot's first cycle, one edge
    // after the start, so that the last word of the previous slot still
    // reads the old line at the edge where the next slot starts.
    assign slot_start = in_full & (~slot_run | (slot_phase == 2'd3));
    assign shift = slot_run & (slot_phase == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_full <= 1'b0;
            slot_run <= 1'b0;
            slot_phase <= 2'd0;
            flight <= 4'd0;
        end else begin
            in_full <= v_valid | (in_full & ~shift);
            if (slot_start) begin
                slot_run <= 1'b1;
                slot_phase <= 2'd0;
            end else if (slot_run) begin
                slot_run <= (slot_phase != 2'd3);
                slot_phase <= slot_phase + 2'd1;
            end
            if (slot_start) begin
                flight <= 4'(FLIGHT);
            end else if (flight != 4'd0) begin
                flight <= flight - 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (v_valid) begin
            in_data <= v_data;
            in_first <= v_first;
        end
    end

    // DELAY LINE
    logic [31:0] history [HISTORY];

    always_ff @(posedge clk) begin
        if (shift) begin
            history[0] <= in_data;
            for (int k = 1; k < HISTORY; k++) begin
                history[k] <= in_first ? 32'd0 : history[k-1];
            end
        end
    end

    // COEFFICIENT SET
    logic       request_ready;
    logic [6:0] set_active_next;

    assign request_ready = set_marks[set_request] & (int'(set_request) < SETS);
    assign set_active_next = (slot_start & in_first & request_ready) ? set_request : set_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_active <= 7'd0;
        end else begin
            set_active <= set_active_next;
        end
    end

    // BANKS
    logic        bank_csb0 [2];
    logic        bank_web0;
    logic [7:0]  bank_addr0;
    logic [31:0] bank_din0;
    logic [31:0] bank_dout0 [2];
    logic        bank_csb1 [2];
    logic [7:0]  bank_addr1;
    logic [31:0] bank_dout1 [2];

    sram_256x32 u_bank0 (
        .clk0(clk),
        .csb0(bank_csb0[0]),
        .web0(bank_web0),
        .addr0(bank_addr0),
        .din0(bank_din0),
        .dout0(bank_dout0[0]),
        .clk1(clk),
        .csb1(bank_csb1[0]),
        .addr1(bank_addr1),
        .dout1(bank_dout1[0])
    );

    sram_256x32 u_bank1 (
        .clk0(clk),
        .csb0(bank_csb0[1]),
        .web0(bank_web0),
        .addr0(bank_addr0),
        .din0(bank_din0),
        .dout0(bank_dout0[1]),
        .clk1(clk),
        .csb1(bank_csb1[1]),
        .addr1(bank_addr1),
        .dout1(bank_dout1[1])
    );

    // COEFFICIENT READS
    logic [31:0] coef [UNITS];

    assign bank_addr1 = {set_active[5:0], slot_phase};

    if (UNITS == 1) begin : g_one_unit
        // The set's top bit picks the bank. coef_bank follows the read by a
        // cycle and steers dout1, which puts one mux on the half-cycle path.
        logic coef_bank;

        assign bank_csb1[0] = ~(slot_run & ~set_active[6]);
        assign bank_csb1[1] = ~(slot_run & set_active[6]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                coef_bank <= 1'b0;
            end else begin
                coef_bank <= set_active[6];
            end
        end

        assign coef[0] = coef_bank ? bank_dout1[1] : bank_dout1[0];
    end else begin : g_two_units
        assign bank_csb1[0] = ~slot_run;
        assign bank_csb1[1] = ~(slot_run & (4'(slot_phase) + 4'd4 < 4'(TAPS)));
        assign coef[0] = bank_dout1[0];
        assign coef[1] = bank_dout1[1];
    end

    // TAP WORDS
    // Each word reaches the cmac input register one cycle after its read,
    // with the coefficient from dout1.
    logic       tap_run;
    logic [1:0] tap_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_run <= 1'b0;
            tap_phase <= 2'd0;
        end else begin
            tap_run <= slot_run;
            tap_phase <= slot_phase;
        end
    end

    logic        tap_valid [UNITS];
    logic        tap_first [UNITS];
    logic        tap_last [UNITS];
    logic        tap_conj [UNITS];
    logic [31:0] tap_operand [UNITS];

    for (genvar u = 0; u < UNITS; u++) begin : g_tap
        localparam int LAST_PHASE = (TAPS - 1 - 4 * u > 3) ? 3 : TAPS - 1 - 4 * u;

        assign tap_valid[u] = tap_run & (4'(tap_phase) + 4'(4 * u) < 4'(TAPS));
        assign tap_first[u] = (tap_phase == 2'd0);
        assign tap_last[u] = (tap_phase == 2'(LAST_PHASE));

        always_comb begin
            tap_operand[u] = history[tap_delay(4 * u)];
            tap_conj[u] = (4 * u >= DIRECT);
            for (int j = 1; j < 4; j++) begin
                if (tap_phase == 2'(j)) begin
                    tap_operand[u] = history[tap_delay(4 * u + j)];
                    tap_conj[u] = (4 * u + j >= DIRECT);
                end
            end
        end
    end

    // MULTIPLY-ACCUMULATE UNITS
    logic        acc_valid [2];
    logic [35:0] acc_re [2];
    logic [35:0] acc_im [2];

    cmac u_cmac0 (
        .clk(clk),
        .rst_n(rst_n),
        .tap_valid(tap_valid[0]),
        .tap_first(tap_first[0]),
        .tap_last(tap_last[0]),
        .coef(coef[0]),
        .operand(tap_operand[0]),
        .conj(tap_conj[0]),
        .acc_valid(acc_valid[0]),
        .acc_re(acc_re[0]),
        .acc_im(acc_im[0])
    );

    if (UNITS == 2) begin : g_unit1
        cmac u_cmac1 (
            .clk(clk),
            .rst_n(rst_n),
            .tap_valid(tap_valid[1]),
            .tap_first(tap_first[1]),
            .tap_last(tap_last[1]),
            .coef(coef[1]),
            .operand(tap_operand[1]),
            .conj(tap_conj[1]),
            .acc_valid(acc_valid[1]),
            .acc_re(acc_re[1]),
            .acc_im(acc_im[1])
        );
    end else begin : g_no_unit1
        assign acc_valid[1] = 1'b0;
        assign acc_re[1] = 36'd0;
        assign acc_im[1] = 36'd0;
    end

    // SUM, ROUND AND SATURATE
    // Unit 1 finishes first when TAPS is 5 to 7, and its sum holds until
    // unit 0 finishes, because both start their next slot together.
    logic [35:0] total_re;
    logic [35:0] total_im;

    assign total_re = acc_re[0] + acc_re[1] + 36'd8192;
    assign total_im = acc_im[0] + acc_im[1] + 36'd8192;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= acc_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        if (acc_valid[0]) begin
            y_data <= {saturate(total_re), saturate(total_im)};
        end
    end

    // PORT 0 ARBITER
    // An access takes four cycles: setup (mark clear), access (bank pins),
    // wait and done. The drop is decided against the set that port 1 reads
    // in the access cycle. A request is not taken in the done cycle, since
    // the master lowers it only at the end of that cycle. Address and data
    // come straight from the master, which holds them until done.
    logic        port_accept;
    logic        port_busy;
    logic        port_setup;
    logic        port_access;
    logic        port_wait;
    logic        port_lms;
    logic        port_we;
    logic        port_drop;
    logic [8:0]  port_addr;
    logic [1:0]  port_select;
    logic        write_dropped;
    logic [31:0] read_data;

    assign port_busy = port_setup | port_access | port_wait | lms_done | reg_done;
    assign port_accept = ~port_busy & (lms_req | reg_req);
    assign port_addr = port_lms ? lms_addr : reg_addr;
    assign write_dropped = port_we & (set_of(port_addr) == set_active_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_setup <= 1'b0;
            port_access <= 1'b0;
            port_wait <= 1'b0;
            port_lms <= 1'b0;
            port_we <= 1'b0;
            port_drop <= 1'b0;
            port_select <= 2'b00;
            mark_clear <= 1'b0;
            mark_clear_set <= 7'd0;
            lms_done <= 1'b0;
            reg_done <= 1'b0;
            lms_dropped <= 1'b0;
            reg_dropped <= 1'b0;
        end else begin
            port_setup <= port_accept;
            port_access <= port_setup;
            port_wait <= port_access;
            if (port_accept) begin
                port_lms <= lms_req;
                port_we <= lms_req ? lms_we : reg_we;
                mark_clear_set <= set_of(lms_req ? lms_addr : reg_addr);
            end
            mark_clear <= port_accept & (lms_req ? lms_we : reg_we);
            if (port_setup) begin
                port_drop <= write_dropped;
            end
            port_select[0] <= port_setup & ~port_addr[8] & ~write_dropped;
            port_select[1] <= port_setup & port_addr[8] & ~write_dropped;
            lms_done <= port_wait & port_lms;
            reg_done <= port_wait & ~port_lms;
            lms_dropped <= port_wait & port_lms & port_drop;
            reg_dropped <= port_wait & ~port_lms & port_drop;
        end
    end

    always_ff @(posedge clk) begin
        if (port_wait) begin
            read_data <= port_we ? 32'd0 : bank_dout0[port_addr[8]];
        end
    end

    assign bank_csb0[0] = ~port_select[0];
    assign bank_csb0[1] = ~port_select[1];
    assign bank_web0 = ~port_we;
    assign bank_addr0 = port_addr[7:0];
    assign bank_din0 = port_lms ? lms_wdata : reg_wdata;
    assign lms_rdata = read_data;
    assign reg_rdata = read_data;

    // BUSY
    assign busy = v_valid | in_full | slot_run | (flight != 4'd0) | y_valid | port_busy;

    // ASSERTIONS
`ifndef SYNTHESIS
    logic [2:0] since_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_start <= 3'd4;
        end else if (slot_start) begin
            since_start <= 3'd1;
        end else if (since_start != 3'd4) begin
            since_start <= since_start + 3'd1;
        end
    end

    slot_spacing: assert property (@(posedge clk) disable iff (!rst_n)
        slot_start |-> since_start == 3'd4)
        else $error("slot started %0d cycles after the previous one", since_start);

    input_overrun: assert property (@(posedge clk) disable iff (!rst_n)
        !(v_valid && in_full && !shift))
        else $error("input sample overwritten before its slot");

    for (genvar b = 0; b < 2; b++) begin : g_bank_check
        same_word: assert property (@(posedge clk) disable iff (!rst_n)
            !(!bank_csb0[b] && !bank_web0 && !bank_csb1[b] && bank_addr0 == bank_addr1))
            else $error("bank %0d port 0 writes word %0d while port 1 reads it", b, bank_addr0);
    end
`endif

endmodule
