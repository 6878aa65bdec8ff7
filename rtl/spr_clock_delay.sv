// Root matching cell, standing in for the divider flop on undivided clocks
module spr_clock_delay (
    input  logic clock_in,
    output logic clock_out
);

    sg13g2_buf_2 u_cell (
        .A(clock_in),
        .X(clock_out)
    );

endmodule
