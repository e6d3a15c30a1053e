// Behavioural models of the kit's other clock gates, built on the sdlclkp_1 model

module sky130_fd_sc_hd__sdlclkp_2 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    sky130_fd_sc_hd__sdlclkp_1 gate (.CLK, .GATE, .SCE, .GCLK);

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    sky130_fd_sc_hd__sdlclkp_1 gate (.CLK, .GATE, .SCE, .GCLK);

endmodule

module sky130_fd_sc_hd__dlclkp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);

    sky130_fd_sc_hd__sdlclkp_1 gate (.CLK, .GATE, .SCE(1'b0), .GCLK);

endmodule

module sky130_fd_sc_hd__dlclkp_2 (
    input  CLK,
    input  GATE,
    output GCLK
);

    sky130_fd_sc_hd__sdlclkp_1 gate (.CLK, .GATE, .SCE(1'b0), .GCLK);

endmodule

module sky130_fd_sc_hd__dlclkp_4 (
    input  CLK,
    input  GATE,
    output GCLK
);

    sky130_fd_sc_hd__sdlclkp_1 gate (.CLK, .GATE, .SCE(1'b0), .GCLK);

endmodule
