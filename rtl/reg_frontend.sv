// Four-phase register port front end on the host clock.
module reg_frontend (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        rst_core_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        request,
    output logic        held_write,
    output logic [7:0]  held_addr,
    output logic [31:0] held_wdata,
    input  logic        core_done,
    input  logic        core_busy,
    input  logic [31:0] core_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        SETTLE,
        WAIT_DONE,
        ACKNOWLEDGE
    } state_t;

    state_t     state;
    logic [1:0] settle_count;
    logic       core_out_of_reset;  // low from any core reset until two host edges after it ends
    logic       core_ready;
    logic       done_seen;
    logic       busy_seen;
    logic       cut;                // the core was reset under the running request

    // CORE RESET COPY
    // The first pair is cleared by the core reset itself, so even a reset
    // shorter than a host cycle is caught. The second pair takes that
    // stretched level into the host domain before any decision uses it.
    sync_2ff u_core_reset_hold (
        .clk(clk_reg),
        .rst_n(rst_core_n),
        .d(1'b1),
        .q(core_out_of_reset)
    );

    sync_2ff u_core_ready_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(core_out_of_reset),
        .q(core_ready)
    );

    // HANDSHAKE FROM THE CORE
    sync_2ff u_done_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(core_done),
        .q(done_seen)
    );

    // Busy comes out of a host reset as set, so a request is held back until
    // the core is seen idle after any access that it had already started.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_busy_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(core_busy),
        .q(busy_seen)
    );

    // HELD FIELDS
    always_ff @(posedge clk_reg) begin
        if (state == IDLE && reg_req && core_ready && !busy_seen) begin
            held_write <= reg_write;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // HANDSHAKE STATE
    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            state <= IDLE;
            settle_count <= '0;
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            cut <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    settle_count <= '0;
                    if (reg_req && core_ready && !busy_seen) begin
                        state <= SETTLE;
                    end
                end

                // A core reset that began before the request was taken shows
                // up here within three host cycles. The request then waits
                // for the reset to end, because a level raised in its tail
                // would be performed by the core but acknowledged as cut.
                SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (!core_ready) begin
                        state <= IDLE;
                    end else if (settle_count == 2'd2) begin
                        request <= 1'b1;
                        cut <= 1'b0;
                        state <= WAIT_DONE;
                    end
                end

                WAIT_DONE: begin
                    if (!core_ready) begin
                        cut <= 1'b1;
                    end else if (cut || done_seen) begin
                        request <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_rdata <= cut ? '0 : core_rdata;
                        state <= ACKNOWLEDGE;
                    end
                end

                default: begin
                    if (!reg_req) begin
                        reg_ack <= 1'b0;
                        state <= IDLE;
                    end else begin
                        reg_ack <= core_ready;
                        if (!core_ready) begin
                            reg_rdata <= '0;
                        end
                    end
                end
            endcase
        end
    end

    // HANDSHAKE RULES
    ack_needs_request : assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
        $rose(reg_ack) |-> $past(reg_req));

    ack_low_in_core_reset : assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
        !core_ready |=> !reg_ack);

    fields_held : assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
        request |=> $stable({held_write, held_addr, held_wdata}));

endmodule
