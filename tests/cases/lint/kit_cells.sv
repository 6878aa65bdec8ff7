// Port lists of the kit cells and memories that the RTL instantiates, as
// black boxes for `make lint`. Verilator cannot read the kit's cell models,
// whose primitives have no instance names, and lint checks the RTL only.
// The ports follow the instances in rtl/; the cells' behaviour is not here.

/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */

module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
endmodule

module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN,
    input logic [9:0] A_ADDR, input logic [63:0] A_DIN, input logic A_DLY,
    output logic [63:0] A_DOUT, input logic [63:0] A_BM,
    input logic A_BIST_CLK, input logic A_BIST_EN, input logic A_BIST_MEN,
    input logic A_BIST_WEN, input logic A_BIST_REN, input logic [9:0] A_BIST_ADDR,
    input logic [63:0] A_BIST_DIN, input logic [63:0] A_BIST_BM
);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN,
    input logic [7:0] A_ADDR, input logic [63:0] A_DIN, input logic A_DLY,
    output logic [63:0] A_DOUT, input logic [63:0] A_BM,
    input logic A_BIST_CLK, input logic A_BIST_EN, input logic A_BIST_MEN,
    input logic A_BIST_WEN, input logic A_BIST_REN, input logic [7:0] A_BIST_ADDR,
    input logic [63:0] A_BIST_DIN, input logic [63:0] A_BIST_BM
);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN,
    input logic [7:0] A_ADDR, input logic [47:0] A_DIN, input logic A_DLY,
    output logic [47:0] A_DOUT, input logic [47:0] A_BM,
    input logic A_BIST_CLK, input logic A_BIST_EN, input logic A_BIST_MEN,
    input logic A_BIST_WEN, input logic A_BIST_REN, input logic [7:0] A_BIST_ADDR,
    input logic [47:0] A_BIST_DIN, input logic [47:0] A_BIST_BM
);
endmodule
