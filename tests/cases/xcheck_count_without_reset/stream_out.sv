// Output stream with an eight-sample FIFO ahead of the pin register.
module stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        y_valid,
    input  logic [31:0] y_data,
    output logic [31:0] out_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic        overflow,
    output logic        busy
);

    // out_ready drives only the output register's load enable and took.
    // The FIFO therefore retires the word it handed over one cycle late,
    // and until then offers the word after it.

    // FIFO
    logic [31:0] fifo [8];
    logic [2:0]  read_pointer;
    logic [3:0]  count;       // words held, including one not yet retired
    logic        took;        // output register took a word at the last edge
    logic [2:0]  next_pointer;
    logic [3:0]  waiting;
    logic        push;

    assign next_pointer = read_pointer + 3'(took);
    assign waiting = count - 4'(took);
    assign push = y_valid & (waiting != 4'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            overflow <= 1'b0;
        end else begin
            read_pointer <= next_pointer;
            overflow <= y_valid & ~push;
        end
    end

    // count without its reset
    always_ff @(posedge clk) begin
        count <= waiting + 4'(push);
    end

    // a retiring word's place can take the new one
    always_ff @(posedge clk) begin
        if (push) begin
            fifo[read_pointer + count[2:0]] <= y_data;
        end
    end

    // OUTPUT REGISTER
    logic load;
    logic offer;

    assign load = out_ready | ~out_valid;
    assign offer = (waiting != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            took <= 1'b0;
        end else begin
            if (load) begin
                out_valid <= offer;
            end
            took <= load & offer;
        end
    end

    always_ff @(posedge clk) begin
        if (load & offer) begin
            out_data <= fifo[next_pointer];
        end
    end

    assign busy = y_valid | (count != 4'd0) | out_valid;

    // ASSERTIONS
`ifndef SYNTHESIS
    valid_held: assert property (@(posedge clk) disable iff (!rst_n)
        out_valid && !out_ready |=> out_valid)
        else $error("out_valid fell without a transfer");

    data_held: assert property (@(posedge clk) disable iff (!rst_n)
        out_valid && !out_ready |=> $stable(out_data))
        else $error("out_data changed while waiting for out_ready");

    count_limit: assert property (@(posedge clk) disable iff (!rst_n)
        count <= 4'd8)
        else $error("FIFO count %0d above eight", count);
`endif

endmodule
