// A run bit cleared by rst_n at once, one register ahead of a memory request
module memory_reset_bad (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run_write,
    input  logic        start,
    input  logic [7:0]  address,
    output logic [47:0] read_data
);

    logic run;
    logic request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (run_write) begin
            run <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        request <= run & start;
    end

    spr_sram_256x48 u_ram (
        .clk(clk),
        .scan_en(1'b0),
        .request(request),
        .write(1'b0),
        .address(address),
        .write_data(48'd0),
        .read_data(read_data)
    );

endmodule
