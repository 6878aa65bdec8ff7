// Window and mesh memory: falling-edge input registers, read data registered at the pins
module spr_sram_1024x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        request,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic [9:0]  address_q;
    logic [63:0] write_data_q;
    logic [63:0] macro_out;

    // Launched on the falling edge, half a period ahead of the macro clock,
    // because the macro needs about 1 ns of input hold at the slow corner.
    always_ff @(negedge clk) begin
        enable_q <= request;
        write_q <= request & write;
        read_q <= request & ~write;
        address_q <= address;
        write_data_q <= write_data;
    end

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(read_q),
        .A_ADDR(address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_out),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Read data register, clocked only in the cycle after a read. The macro
    // changes its output only on a read, so the register holds the same value
    // as a free-running one.
    logic read_done;
    logic read_clock;

    always_ff @(posedge clk) begin
        read_done <= read_q;
    end

    spr_clock_gate u_read_gate (
        .clock_in    (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .clock_out   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= macro_out;
    end

endmodule
