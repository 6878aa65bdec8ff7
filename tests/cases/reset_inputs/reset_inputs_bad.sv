// A count cleared by rst_n itself, next to a proper reset synchronizer
module reset_inputs_bad (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ring_rst_n,
    input  logic       scan_mode,
    input  logic       enable,
    output logic [3:0] count,
    output logic       rst_n_sync
);

    logic synchronized;

    spr_reset_synchronizer u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_out(synchronized)
    );

    assign rst_n_sync = scan_mode ? rst_n : synchronized;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else if (enable) begin
            count <= count + 4'd1;
        end
    end

endmodule
