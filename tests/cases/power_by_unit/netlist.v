module spr_slice (clk_core,
    clk_ring,
    data_in,
    data_out);
 input clk_core;
 input clk_ring;
 input data_in;
 output data_out;

 wire clock_tree_net_1;

 sg13g2_buf_8 clock_tree_1 (.A(clk_core),
    .X(clock_tree_net_1));
 sg13g2_sdfrbpq_1 \u_filter.sum[0]$_DFF_PN0_  (.Q(data_out),
    .CLK(clock_tree_net_1),
    .RESET_B(data_in),
    .SCD(data_in),
    .D(data_in),
    .SCE(data_in));
endmodule
