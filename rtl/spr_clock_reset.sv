// Clock roots, dividers, scan bypass and reset synchronizers
module spr_clock_reset (
    input  logic clk_core,
    input  logic clk_ring,
    input  logic rst_n,
    input  logic ring_rst_n,
    input  logic div_sync,
    input  logic scan_mode,
    output logic clk_core_int,
    output logic clk_half_int,
    output logic clk_quarter_int,
    output logic clk_ring_int,
    output logic core_rst_n,
    output logic half_rst_n,
    output logic quarter_rst_n,
    output logic ring_rst_n_int,
    output logic memory_rst_n
);

    logic core_delayed;
    logic half_divided;
    logic quarter_divided;
    logic ring_delayed;
    logic core_synchronized;
    logic half_synchronized;
    logic quarter_synchronized;
    logic ring_synchronized;
    logic memory_synchronized;

    // clk_core root
    spr_clock_delay u_core_delay (
        .clock_in(clk_core),
        .clock_out(core_delayed)
    );

    spr_clock_mux u_core_mux (
        .functional_clock(core_delayed),
        .shift_clock(clk_core),
        .select_shift(scan_mode),
        .clock_out(clk_core_int)
    );

    // Divider flops on the root, the flop stage of clk_half and clk_quarter
    spr_divider_phase u_divider (
        .clk(clk_core),
        .div_sync(div_sync),
        .half_high(half_divided),
        .quarter_high(quarter_divided),
        .half_edge_next(),
        .quarter_edge_next()
    );

    spr_clock_mux u_half_mux (
        .functional_clock(half_divided),
        .shift_clock(clk_core),
        .select_shift(scan_mode),
        .clock_out(clk_half_int)
    );

    spr_clock_mux u_quarter_mux (
        .functional_clock(quarter_divided),
        .shift_clock(clk_core),
        .select_shift(scan_mode),
        .clock_out(clk_quarter_int)
    );

    // clk_ring root, shifting on clk_core
    spr_clock_delay u_ring_delay (
        .clock_in(clk_ring),
        .clock_out(ring_delayed)
    );

    spr_clock_mux u_ring_mux (
        .functional_clock(ring_delayed),
        .shift_clock(clk_core),
        .select_shift(scan_mode),
        .clock_out(clk_ring_int)
    );

    // Domain resets
    spr_reset_synchronizer u_core_reset (
        .clk(clk_core_int),
        .rst_n(rst_n),
        .rst_n_out(core_synchronized)
    );

    spr_reset_synchronizer u_half_reset (
        .clk(clk_half_int),
        .rst_n(rst_n),
        .rst_n_out(half_synchronized)
    );

    spr_reset_synchronizer u_quarter_reset (
        .clk(clk_quarter_int),
        .rst_n(rst_n),
        .rst_n_out(quarter_synchronized)
    );

    spr_reset_synchronizer u_ring_reset (
        .clk(clk_ring_int),
        .rst_n(ring_rst_n),
        .rst_n_out(ring_synchronized)
    );

    // Memory-side reset, asserted and released on clk_core so that a
    // falling rst_n never moves a macro input inside its setup window
    spr_synchronizer u_memory_reset (
        .clk(clk_core_int),
        .rst_n(1'b1),
        .data_in(rst_n),
        .data_out(memory_synchronized)
    );

    // Scan bypass
    assign core_rst_n = scan_mode ? rst_n : core_synchronized;
    assign half_rst_n = scan_mode ? rst_n : half_synchronized;
    assign quarter_rst_n = scan_mode ? rst_n : quarter_synchronized;
    assign ring_rst_n_int = scan_mode ? ring_rst_n : ring_synchronized;
    assign memory_rst_n = scan_mode ? rst_n : memory_synchronized;

endmodule
