`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_4 (
    output wire GCLK,
    input  wire SCE,
    input  wire GATE,
    input  wire CLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
