// Clock bypass mux, kept as one kit cell so that its pins can carry clock definitions
module spr_clock_mux (
    input  logic functional_clock,
    input  logic shift_clock,
    input  logic select_shift,
    output logic clock_out
);

    sg13g2_mux2_2 u_cell (
        .A0(functional_clock),
        .A1(shift_clock),
        .S(select_shift),
        .X(clock_out)
    );

endmodule
