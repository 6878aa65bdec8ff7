// Behavioural models of the two kit cells behind the clock wrappers
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

  assign X = S ? A1 : A0;

endmodule
