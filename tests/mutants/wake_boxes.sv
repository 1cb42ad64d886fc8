// The receiver, the 256-word macro and the host front end at their ports, each output a free input.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] dout0_free;
    logic [31:0] dout1_free;

    assign dout0 = dout0_free;
    assign dout1 = dout1_free;

endmodule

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

    logic sample_valid_free;
    logic sample_first_free;
    logic sample_in_pulse_free;
    logic [11:0] sample_data_free;
    logic sample_core_free;
    logic [1:0] sample_count_free;
    logic run_start_free;
    logic running_free;
    logic phase_lost_free;
    logic core_mismatch_free;

    assign sample_valid = sample_valid_free;
    assign sample_first = sample_first_free;
    assign sample_in_pulse = sample_in_pulse_free;
    assign sample_data = sample_data_free;
    assign sample_core = sample_core_free;
    assign sample_count = sample_count_free;
    assign run_start = run_start_free;
    assign running = running_free;
    assign phase_lost = phase_lost_free;
    assign core_mismatch = core_mismatch_free;

endmodule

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

    logic reg_ack_free;
    logic [31:0] reg_rdata_free;
    logic request_free;
    logic held_write_free;
    logic [7:0] held_addr_free;
    logic [31:0] held_wdata_free;

    assign reg_ack = reg_ack_free;
    assign reg_rdata = reg_rdata_free;
    assign request = request_free;
    assign held_write = held_write_free;
    assign held_addr = held_addr_free;
    assign held_wdata = held_wdata_free;

endmodule
